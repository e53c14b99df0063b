#!/usr/bin/env python3
"""Cones of the changed and new registers of a resynthesized top."""
import argparse
import json
import os
import random
import subprocess
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))

import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL|itp_table|fakeram)")
TRANSPARENT = re.compile(r"^(BUF|HB)\d*x")
CLOCK_PINS = {"CLK"}


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def function(master):
    """The cell's function without drive strength and flavour."""
    match = re.match(r"^(.*?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def register_name(name):
    """A register's RTL name, without the suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def pin_direction(directions, master, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    table = directions.get(master)
    if table is None:
        raise SystemExit(f"cones: no LEF for cell {master}")
    for key in (pin, base):
        if key in table:
            return table[key]
    raise SystemExit(f"cones: no pin {pin} on cell {master}")


def liberty_functions(paths):
    """Output pin functions of every combinational cell, by cell and pin."""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Graph:
    """Literals of an and-inverter graph with wide AND and XOR nodes, hashed so
    that a function built two ways by resizing and inversion gets one literal."""

    def __init__(self):
        self.keys = [("false",)]
        self.table = {("false",): 0}

    def node(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return 2 * self.table[key]

    def leaf(self, key):
        return self.node(("leaf",) + key)

    def conjunction(self, literals):
        flat = set()
        work = list(literals)
        while work:
            literal = work.pop()
            if literal == 0:
                return 0
            if literal == 1:
                continue
            key = self.keys[literal >> 1]
            if not literal & 1 and key[0] == "and":
                work.extend(key[1])
                continue
            flat.add(literal)
        if any(literal ^ 1 in flat for literal in flat):
            return 0
        if not flat:
            return 1
        if len(flat) == 1:
            return flat.pop()
        return self.node(("and", tuple(sorted(flat))))

    def disjunction(self, literals):
        return self.conjunction([literal ^ 1 for literal in literals]) ^ 1

    def parity(self, literals):
        odd = set()
        flip = 0
        work = list(literals)
        while work:
            literal = work.pop()
            flip ^= literal & 1
            literal &= ~1
            if literal == 0:
                continue
            key = self.keys[literal >> 1]
            if key[0] == "xor":
                work.extend(key[1])
                continue
            odd ^= {literal}
        if not odd:
            return flip
        if len(odd) == 1:
            return odd.pop() ^ flip
        return self.node(("xor", tuple(sorted(odd)))) ^ flip

    def negate(self, literal):
        return literal ^ 1

    def constant(self, value):
        return value


class Simulation:
    """Random words through the same functions, to find nets that compute one
    function with another structure."""

    def __init__(self, width, seed):
        self.mask = (1 << width) - 1
        self.width = width
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.random.getrandbits(self.width)
        return self.leaves[key]

    def conjunction(self, values):
        result = self.mask
        for value in values:
            result &= value
        return result

    def disjunction(self, values):
        result = 0
        for value in values:
            result |= value
        return result

    def parity(self, values):
        result = 0
        for value in values:
            result ^= value
        return result

    def negate(self, value):
        return value ^ self.mask

    def constant(self, value):
        return self.mask if value else 0


class Prover:
    """Proves two literals of the graph equal with an SMT solver, one query a
    run. An unknown answer counts as different, so that the change then
    copies more logic rather than less."""

    def __init__(self, graph, command):
        self.graph = graph
        self.command = command
        self.queries = 0
        self.proved = 0
        self.answers = {}

    def term(self, literal):
        node = literal >> 1
        name = "true" if node == 0 else f"n{node}"
        return f"(not {name})" if (literal & 1) ^ (node == 0) else name

    def definitions(self, literals):
        lines = []
        defined = set()
        work = [literal >> 1 for literal in literals]
        while work:
            node = work[-1]
            if node == 0 or node in defined:
                work.pop()
                continue
            key = self.graph.keys[node]
            children = [child >> 1 for child in key[1]] if key[0] in ("and", "xor") else []
            missing = [child for child in children if child != 0 and child not in defined]
            if missing:
                work.extend(missing)
                continue
            work.pop()
            defined.add(node)
            if key[0] == "leaf":
                lines.append(f"(declare-const n{node} Bool)")
            else:
                operator = "and" if key[0] == "and" else "xor"
                lines.append(f"(define-fun n{node} () Bool ({operator} {' '.join(self.term(c) for c in key[1])}))")
        return lines

    def equal(self, first, second):
        if first == second:
            return True
        text = self.definitions([first, second])
        text.append(f"(assert (not (= {self.term(first)} {self.term(second)})))")
        text.append("(check-sat)")
        run = subprocess.run(self.command, input="\n".join(text) + "\n", capture_output=True, text=True)
        answer = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no answer"
        self.queries += 1
        self.answers[answer] = self.answers.get(answer, 0) + 1
        if answer == "unsat":
            self.proved += 1
            return True
        if answer not in ("sat", "unknown", "timeout"):
            raise SystemExit(f"cones: the solver answered {answer!r}: {run.stderr.strip()[:200]}")
        return False


def evaluate(text, values, graph):
    """A Liberty function over input literals."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^()&|']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        terms = [parity()]
        while peek() in ("+", "|"):
            take()
            terms.append(parity())
        return terms[0] if len(terms) == 1 else graph.disjunction(terms)

    def parity():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else graph.parity(terms)

    def conjunction():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else graph.conjunction(terms)

    def unary():
        token = take()
        if token == "!":
            value = graph.negate(unary())
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = graph.constant(int(token))
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = graph.negate(value)
        return value

    result = disjunction()
    if position[0] != len(tokens):
        raise SystemExit(f"cones: unread function {text}")
    return result


class Design:
    """A flat netlist with each net's driver and a structural signature for every net."""

    def __init__(self, path, directions, functions):
        self.functions = functions
        modules = netlist.read([path])
        tops = [module for module in modules.values() if module.ports]
        self.module = tops[-1]
        alias = {}
        for target, source in self.module.assigns:
            alias[target] = source
        self.alias = alias
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for master, name, pins in self.module.instances:
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin_direction(directions, master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.results = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def sign(self, net, graph):
        """Literal of a net's function over registers, ports and blocks."""
        net = self.resolve(net)
        known = self.results.setdefault(id(graph), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            if current.startswith("1'b"):
                known[current] = graph.constant(int(current[-1]))
                stack.pop()
                continue
            if current not in self.driver:
                known[current] = graph.leaf(("port", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if SEQUENTIAL.match(master) or master not in self.functions:
                known[current] = graph.leaf(("register", register_name(name), pin))
                stack.pop()
                continue
            inputs = {p: self.resolve(n) for p, n in pins.items()
                      if pin_direction(self.directions, master, p) != "output"}
            waiting = [n for n in inputs.values() if n not in known]
            if waiting:
                stack.extend(waiting)
                continue
            if pin not in self.functions[master]:
                raise SystemExit(f"cones: no function for {master}/{pin}")
            values = {p: known[n] for p, n in inputs.items()}
            known[current] = evaluate(self.functions[master][pin], values, graph)
            stack.pop()
        return known[net]


def database_name(name):
    """An instance name as the database holds it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_reference(value):
    kind = value[0]
    if kind in ("cell", "register"):
        return [kind] + [database_name(item) if index % 2 == 0 else item for index, item in enumerate(value[1:])]
    if kind == "port":
        return [kind, value[1]] + [database_name(item) if index % 2 == 0 else item
                                   for index, item in enumerate(value[2:])]
    if kind == "clock":
        return ["clock"] + tcl_reference(value[1:])
    return list(value)


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, list) else "{" + str(item) + "}" for item in items) + "}"


def write_tcl(result, path):
    lines = ["set eco_cells {"]
    for cell in result["cells"]:
        pins = [[pin] + tcl_reference(value) for pin, value in cell["pins"].items()]
        lines.append("  " + tcl_list([cell["name"], cell["master"], pins, database_name(cell["anchor"])]))
    lines.append("}")
    lines.append("set eco_registers {")
    for register in result["registers"]:
        pins = [[pin] + tcl_reference(value) for pin, value in register["pins"].items()]
        lines.append("  " + tcl_list([database_name(register["name"]), register["master"],
                                      [database_name(name) for name in register["siblings"]], pins]))
    lines.append("}")
    lines.append("set eco_changes {")
    for change in result["changes"]:
        if "port" in change:
            lines.append("  " + tcl_list(["port", change["port"], "", tcl_reference(change["net"])]))
        else:
            lines.append("  " + tcl_list(["pin", database_name(change["old_name"]), change["pin"],
                                          tcl_reference(change["net"])]))
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist of the routed database")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the same as Tcl lists, for the database stage")
    parser.add_argument("--inserted", action="append", default=[], help="an output port that layout drives")
    parser.add_argument("--solver", default="z3 -in -T:10", help="an SMT-LIB solver reading its standard input")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)
    old = Design(args.old, directions, functions)
    new = Design(args.new, directions, functions)
    table = Graph()
    words = Simulation(16384, 1)
    for net in list(old.driver) + list(old.loads):
        old.sign(net, table)
        old.sign(net, words)

    # Every old net by its literal and by its simulated words, its root
    # driver first: a buffer's output computes its input's function and is
    # never the one referred to. A net of the change connects to an old net
    # that computes the same function, found structurally or, where
    # synthesis factored it another way, by simulation; the final netlist is
    # proved equal to the new synthesis at sign-off.
    by_signature = {}
    by_words = {}
    repeaters = {}
    for net, (name, pin) in sorted(old.driver.items()):
        master = old.instances[name][0]
        if TRANSPARENT.match(function(master)):
            repeaters.setdefault(old.sign(net, table), []).append((name, pin))
            continue
        by_signature.setdefault(old.sign(net, table), ("cell", name, pin))
        by_words.setdefault(old.sign(net, words), ("cell", name, pin))
    for port, direction in old.module.direction.items():
        if direction == "input":
            for bit in old.module.bits(port):
                by_signature.setdefault(old.sign(bit, table), ("port", bit))
                by_words.setdefault(old.sign(bit, words), ("port", bit))

    prover = Prover(table, args.solver.split())

    def same(new_net, old_net):
        if new.sign(new_net, table) == old.sign(old_net, table):
            return True
        if new.sign(new_net, words) != old.sign(old_net, words):
            return False
        return prover.equal(new.sign(new_net, table), old.sign(old_net, table))

    def proved_match(signature, value, inverted):
        """The old net that a new net's function equals, or its complement."""
        if inverted:
            signature ^= 1
            value = words.negate(value)
        if signature in by_signature:
            return by_signature[signature]
        candidate = by_words.get(value)
        if candidate is None:
            return None
        old_net = old.instances[candidate[1]][1][candidate[2]] if candidate[0] == "cell" else candidate[1]
        if prover.equal(signature, old.sign(old_net, table)):
            return candidate
        return None

    def with_repeaters(match):
        """An old net and the buffered copies of it that repair made, so that
        the database stage can take the one nearest the new load."""
        name_or_port = match[1]
        literal = (old.sign(old.instances[name_or_port][1][match[2]], table) if match[0] == "cell"
                   else old.sign(name_or_port, table))
        result = list(match)
        for name, pin in repeaters.get(literal, []):
            result += [name, pin]
        return result

    old_registers = {register_name(name): name for name, (master, _) in old.instances.items()
                     if SEQUENTIAL.match(master)}

    new_cells = []
    new_nets = {}
    counter = [0]
    anchor = [""]

    def reference(net):
        """What an input of the change connects to: an old net, a constant or a new cell."""
        net = new.resolve(net)
        signature = new.sign(net, table)
        if net.startswith("1'b"):
            return ["const", net[-1]]
        if net in new_nets:
            return ["new", new_nets[net]]
        value = new.sign(net, words)
        if signature in (0, 1):
            return ["const", str(signature)]
        match = proved_match(signature, value, False)
        if match:
            return with_repeaters(match)
        inverse = proved_match(signature, value, True)
        if inverse:
            counter[0] += 1
            cell_name = f"{args.prefix}{counter[0]}"
            new_nets[net] = f"{cell_name}/Y"
            new_cells.append({"name": cell_name, "master": "INVx1_ASAP7_75t_R", "source": "", "anchor": anchor[0],
                              "pins": {"A": with_repeaters(inverse)}})
            return ["new", new_nets[net]]
        if net not in new.driver:
            raise SystemExit(f"cones: new input port {net}")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if SEQUENTIAL.match(master):
            return ["register", register_name(name), pin]
        kind = function(master)
        inputs = {p: n for p, n in pins.items() if pin_direction(directions, master, p) != "output"}
        if TRANSPARENT.match(kind) and len(inputs) == 1:
            return reference(next(iter(inputs.values())))
        counter[0] += 1
        cell_name = f"{args.prefix}{counter[0]}"
        outputs = {p: n for p, n in pins.items() if pin_direction(directions, master, p) == "output"}
        for output_pin, output_net in outputs.items():
            new_nets[new.resolve(output_net)] = f"{cell_name}/{output_pin}"
        record = {"name": cell_name, "master": master, "source": name, "anchor": anchor[0], "pins": {}}
        new_cells.append(record)
        for p, n in sorted(inputs.items()):
            record["pins"][p] = reference(n)
        return ["new", new_nets[net]]

    changed = []
    added = []
    for name, (master, pins) in sorted(new.instances.items()):
        if not SEQUENTIAL.match(master):
            continue
        base = register_name(name)
        inputs = {p: n for p, n in pins.items() if pin_direction(directions, master, p) != "output"}
        if base not in old_registers:
            anchor[0] = name
            added.append({"name": name, "register": base, "master": master,
                          "pins": {p: (["clock"] + reference(n) if p in CLOCK_PINS else reference(n))
                                   for p, n in sorted(inputs.items())},
                          "outputs": {p: new.resolve(n) for p, n in pins.items() if p not in inputs}})
            continue
        old_name = old_registers[base]
        old_master, old_pins = old.instances[old_name]
        for pin, net in sorted(inputs.items()):
            # The clock tree is kept, and the change moves no register to
            # another clock.
            if pin in CLOCK_PINS:
                continue
            if pin not in old_pins:
                raise SystemExit(f"cones: {name} has pin {pin} that {old_name} lacks")
            if same(net, old_pins[pin]):
                continue
            anchor[0] = old_name
            changed.append({"register": base, "old_name": old_name, "pin": pin, "net": reference(net)})

    for port, direction in new.module.direction.items():
        if direction != "output":
            continue
        if port in args.inserted:
            continue
        for bit in new.module.bits(port):
            if bit not in old.module.direction and re.sub(r"\[\d+\]$", "", bit) not in old.module.direction:
                raise SystemExit(f"cones: new output port {bit}")
            if not same(bit, bit):
                changed.append({"port": bit, "net": reference(bit)})

    # The outputs of new registers that other new logic reads become new nets.
    for register in added:
        for pin, net in register["outputs"].items():
            new_nets.setdefault(net, f"{register['name']}/{pin}")

    def settle(value):
        if isinstance(value, list) and value[0] == "register":
            for register in added:
                if register["register"] == value[1]:
                    return ["new", f"{register['name']}/{value[2]}"]
            return ["register", old_registers[value[1]], value[2]]
        if isinstance(value, list) and value[0] == "clock":
            return ["clock"] + settle(value[1:])
        return value

    for cell in new_cells:
        cell["pins"] = {p: settle(v) for p, v in cell["pins"].items()}
    for register in added:
        register["pins"] = {p: settle(v) for p, v in register["pins"].items()}
    for change in changed:
        change["net"] = settle(change["net"])

    # Each new register takes its clock leaf, scan enable and place in the
    # chain from an old register of its module on the same clock.
    groups = {}
    for register in added:
        clock = new.sign(new.instances[register["name"]][1]["CLK"], table)
        module = register["register"].rsplit(".", 1)[0]
        new_registers = {register_name(name): pins for name, (master, pins) in new.instances.items()
                         if master.startswith("DFFHQN")}
        siblings = sorted(name for name, (master, pins) in old.instances.items()
                          if re.match(r"^(DFFHQN|SDFH)", master) and register_name(name) in new_registers
                          and new.sign(new_registers[register_name(name)]["CLK"], table) == clock
                          and register_name(name).rsplit(".", 1)[0] == module)
        if not siblings:
            raise SystemExit(f"cones: no register of {module} on the clock of {register['register']}")
        index = groups.setdefault(module, 0)
        groups[module] = index + 1
        start = len(siblings) - 1 - index % len(siblings)
        register["siblings"] = siblings[start::-1] + siblings[:start:-1]

    result = {"old": args.old, "new": args.new, "cells": new_cells, "registers": added, "changes": changed}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    if args.tcl:
        write_tcl(result, args.tcl)
    kinds = {}
    for cell in new_cells:
        kinds[function(cell["master"])] = kinds.get(function(cell["master"]), 0) + 1
    print(f"cones: {prover.queries} equalities put to the solver, {prover.proved} proved, "
          + ", ".join(f"{count} {answer}" for answer, count in sorted(prover.answers.items())))
    print(f"cones: {len(added)} new registers, {len(changed)} changed register inputs, {len(new_cells)} new gates")
    print("cones: gates " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
    for change in changed:
        print(f"cones: changed {change.get('register', change.get('port'))} {change.get('pin', '')}")
    for register in added:
        print(f"cones: new register {register['register']} ({register['master']})")


if __name__ == "__main__":
    main()
