#!/usr/bin/env python3
import argparse
import collections
import itertools
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

# The sending half of the configuration crossing runs on apb_clk, so its
# registers and gates are served from the APB registers' site.
SITES = {
    "u_apb_regs": "apb",
    "u_config_send": "apb",
    "u_config_receive": "crossing",
    "u_retire_queue": "retire",
    "u_select": "select",
}
SPARE = re.compile(r"spare_nikau_itp_([a-z]+|c\d+)_(\d+)$")
SPARE_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_")
SEQUENTIAL = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}


class Failure(Exception):
    pass


def base_name(name):
    return name.split("$", 1)[0]


# DEF

def read_def(path):
    units = 1000
    components = {}
    pins = collections.defaultdict(dict)
    connections = collections.defaultdict(list)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = []
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                name = statement[1].replace("\\", "")
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        at = statement.index(keyword)
                        x, y = int(statement[at + 2]) / units, int(statement[at + 3]) / units
                        components[name] = (statement[2], x, y)
                        break
                else:
                    components[name] = (statement[2], None, None)
            elif section == "NETS" and statement[0] == "-":
                net = statement[1].replace("\\", "")
                index = 2
                while index + 3 < len(statement) and statement[index] == "(" and statement[index + 3] == ")":
                    instance = statement[index + 1].replace("\\", "")
                    connections[net].append((instance, statement[index + 2]))
                    if instance != "PIN":
                        pins[instance][statement[index + 2]] = net
                    index += 4
            statement = []
    return components, pins, connections


def trace_clock(instance, pin, components, pins, connections):
    """Returns the clock port behind a pin, and whether a clock gate lies on the way."""
    gated = False
    for _ in range(64):
        net = pins.get(instance, {}).get(pin)
        if net is None:
            return None, gated
        for other, other_pin in connections[net]:
            if other == "PIN":
                return other_pin, gated
        drivers = [(other, other_pin) for other, other_pin in connections[net]
                   if other_pin in OUTPUT_PINS and (other, other_pin) != (instance, pin)]
        if len(drivers) != 1:
            return None, gated
        instance = drivers[0][0]
        gated = gated or bool(CLOCK_GATE.match(components.get(instance, ("",))[0]))
        pin = "CLK" if "CLK" in pins[instance] else "A"
    return None, gated


# LIBERTY

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&|+^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if peek() is not None:
        raise Failure(f"unparsed function {text!r}")
    return tree


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Failure("unbalanced Liberty group")


def read_cells(paths, wanted):
    """Area, input pins, output pin and function of each wanted cell, with the file that holds it."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing Liberty {path}")
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.start():group_end(text, match.start()) + 1]
            area = float(re.search(r"\barea\s*:\s*([\d.eE+-]+)", body).group(1))
            inputs, output, function = [], None, None
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.start():group_end(body, pin.start()) + 1]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if direction is None or pin.group(1) in ("VDD", "VSS"):
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    output = pin.group(1)
                    found = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                    function = parse_function(found.group(1)) if found else None
            cells[name] = {"area": area, "inputs": inputs, "output": output, "function": function, "file": path}
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Failure("cells not in the Liberty: " + " ".join(missing))
    return cells


# TIED VARIANTS

def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left, right = evaluate(node[1], values, mask), evaluate(node[2], values, mask)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def substitute(node, ties):
    kind = node[0]
    if kind == "var":
        return ("const", ties[node[1]]) if node[1] in ties else node
    if kind == "const":
        return node
    if kind == "not":
        inner = substitute(node[1], ties)
        return ("const", 1 - inner[1]) if inner[0] == "const" else ("not", inner)
    left, right = substitute(node[1], ties), substitute(node[2], ties)
    for one, other in ((left, right), (right, left)):
        if one[0] == "const":
            if kind == "and":
                return other if one[1] else ("const", 0)
            if kind == "or":
                return ("const", 1) if one[1] else other
            return other if not one[1] else substitute(("not", other), {})
    return (kind, left, right)


def expression(node, negate="!"):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return str(node[1])
    if kind == "not":
        return f"{negate}({expression(node[1], negate)})"
    operator = {"and": "*", "or": "+", "xor": "^"}[kind]
    if negate == "~":
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(node[1], negate)} {operator} {expression(node[2], negate)})"


def variants(name, cell):
    """Every distinct function that the cell gives with some inputs tied high or low."""
    found = {}
    for choice in itertools.product((None, 0, 1), repeat=len(cell["inputs"])):
        free = [pin for pin, level in zip(cell["inputs"], choice) if level is None]
        if not free:
            continue
        mask = (1 << (1 << len(free))) - 1
        values = {}
        for index, pin in enumerate(free):
            values[pin] = sum(1 << row for row in range(1 << len(free)) if row >> index & 1)
        ties = {pin: level for pin, level in zip(cell["inputs"], choice) if level is not None}
        tree = substitute(cell["function"], ties)
        table = evaluate(tree, values, mask)

        # an input outside the support is the same variant with that input tied
        if any(((table >> (1 << index)) ^ table) & ~values[pin] & mask == 0 for index, pin in enumerate(free)):
            continue
        found.setdefault((len(free), table), (free, tree, ties))
    result = []
    for number, (free, tree, ties) in enumerate(sorted(found.values(), key=lambda item: (len(item[0]), str(item[2])))):
        result.append({"name": f"{name}__tie{number}", "type": name, "inputs": free, "tree": tree, "ties": ties,
                       "output": cell["output"], "area": cell["area"]})
    return result


# REFERENCE CHANGE

def site_of(name):
    site = SITES.get(name.split(".", 1)[0])
    if site is None:
        raise Failure(f"no site for {name}")
    return site


def identifier(text):
    return "\\" + text + " "


def site_netlists(reference, cells, clock_of):
    """One Verilog module per site, with the new registers of the site counted by clock."""
    gates = {gate["name"]: gate for gate in reference["gates"]}
    gate_site = {name: site_of(gate["anchor"]) for name, gate in gates.items()}
    registers = {base_name(register["name"]): register for register in reference["registers"]}

    def source(reference_net):
        if reference_net[0] == "cell":
            return reference_net[1], reference_net[2]
        instance, pin = reference_net[1].split("/")
        return (instance if instance in gates else base_name(instance)), pin

    consumers = collections.defaultdict(set)
    for name, gate in gates.items():
        for net in gate["pins"].values():
            consumers[source(net)].add(gate_site[name])
    outside = collections.defaultdict(set)
    for change in reference["changes"]:
        outside[source(change["net"])].add(site_of(change["register"]))
    for name, register in registers.items():
        if clock_of[name][1]:
            consumers[source(register["D"])].add(site_of(name))
        else:
            outside[source(register["D"])].add(site_of(name))

    modules = {}
    for site in sorted(set(gate_site.values()) | {site_of(name) for name in registers}):
        inputs, outputs, lines = set(), set(), []
        members = sorted(name for name in gates if gate_site[name] == site)
        for name in members:
            gate = gates[name]
            cell = cells[gate["master"]]
            ports = []
            for pin in cell["inputs"]:
                if pin not in gate["pins"]:
                    raise Failure(f"{name} leaves {pin} of {gate['master']} open")
                instance, driver_pin = source(gate["pins"][pin])
                net = f"{instance}/{driver_pin}"
                if instance not in gates or gate_site[instance] != site:
                    inputs.add(net)
                ports.append(f".{pin}({identifier(net)})")
            output_net = f"{name}/{cell['output']}"
            ports.append(f".{cell['output']}({identifier(output_net)})")
            lines.append(f"  {gate['master']} {identifier(name)} ({', '.join(ports)});")
            if consumers[(name, cell["output"])] - {site} or outside[(name, cell["output"])]:
                outputs.add(output_net)

        # A spare flop is clocked by the free clock, so a register that sat
        # behind a clock gate must hold its value through a multiplexer on the
        # gate's enable. The spare has only QN, so the held value is inverted.
        flops = collections.Counter()
        for name, register in sorted(registers.items()):
            if site_of(name) != site:
                continue
            clock, gated = clock_of[name]
            flops[clock] += 1
            if not gated:
                continue
            instance, pin = source(register["D"])
            data = f"{instance}/{pin}"
            if instance not in gates or gate_site[instance] != site:
                inputs.add(data)
            enable = f"{register['clock']}/enable"
            state = f"{name}/QN"
            held = f"{name}/D"
            inputs.update((enable, state))
            outputs.add(held)
            lines.append(f"  assign {identifier(held)} = {identifier(enable)} ? {identifier(data)} : "
                         f"~{identifier(state)};")
        declarations = [f"  input {identifier(net)};" for net in sorted(inputs)]
        declarations += [f"  output {identifier(net)};" for net in sorted(outputs)]
        wires = {f"{name}/{cells[gates[name]['master']]['output']}" for name in members} - outputs
        declarations += [f"  wire {identifier(net)};" for net in sorted(wires)]
        ports = ", ".join(identifier(net) for net in sorted(inputs) + sorted(outputs))
        text = f"module site_{site} ({ports});\n" + "\n".join(declarations + lines) + "\nendmodule\n"
        modules[site] = {"verilog": text, "flops": flops, "gates": len(members)}
    return modules


# MAPPING

def write_library(spare_variants, genlib_path, models_path):
    # Every spare costs one whatever its type, so the cost of a gate is one
    # plus its area, which only breaks ties. The mapper needs constant gates
    # in the library. They stand for tie cells, and a netlist that uses them
    # is refused later.
    with open(genlib_path, "w") as genlib, open(models_path, "w") as models:
        genlib.write("GATE tie_low 0 Y=CONST0;\nGATE tie_high 0 Y=CONST1;\n")
        for variant in spare_variants:
            cost = 1 + variant["area"]
            genlib.write(f"GATE {variant['name']} {cost:.5f} {variant['output']}={expression(variant['tree'])};\n")
            genlib.write("  PIN * UNKNOWN 1 999 1 0 1 0\n")
            ports = ", ".join(variant["inputs"] + [variant["output"]])
            models.write(f"module {variant['name']} ({ports});\n")
            models.write("".join(f"  input {pin};\n" for pin in variant["inputs"]))
            models.write(f"  output {variant['output']};\n")
            models.write(f"  assign {variant['output']} = {expression(variant['tree'], '~')};\nendmodule\n")


def map_site(site, module, liberty_files, genlib, models, work):
    source = os.path.join(work, f"site_{site}.v")
    mapped = os.path.join(work, f"site_{site}_mapped.json")
    with open(source, "w") as handle:
        handle.write(module["verilog"])

    # The mapping is area-oriented because the library has unit delays and
    # the need is a count. The mapped netlist is then proved equal to the
    # reference gates, whose logic Yosys reads from the Liberty itself.
    script = "\n".join([
        "read_liberty -ignore_miss_func " + " ".join(liberty_files),
        f"read_verilog {source}",
        f"hierarchy -check -top site_{site}",
        "flatten -noscopeinfo",
        "techmap",
        "opt_clean",
        "design -save reference",
        f"abc -genlib {genlib} -script \"+strash;dc2;&get -n;&dch -f;&nf -a -R 1000;&put\"",
        "opt_clean",
        f"write_json {mapped}",
        f"read_verilog {models}",
        f"hierarchy -top site_{site}",
        "flatten -noscopeinfo",
        f"rename site_{site} mapped",
        f"design -copy-from reference -as gold site_{site}",
        "miter -equiv -flatten -make_assert gold mapped miter",
        "hierarchy -top miter",
        "sat -verify -prove-asserts miter",
    ])
    script_path = os.path.join(work, f"site_{site}.ys")
    with open(script_path, "w") as handle:
        handle.write(script + "\n")
    log_path = os.path.join(work, f"site_{site}.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-s", script_path], stdout=log, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0:
        raise Failure(f"mapping of site {site} failed, see {log_path}")
    if "SAT proof finished - no model found: SUCCESS!" not in open(log_path).read():
        raise Failure(f"mapping of site {site} was not proved equal, see {log_path}")
    netlist = json.load(open(mapped))["modules"][f"site_{site}"]
    return collections.Counter(cell["type"] for cell in netlist["cells"].values())


# SPARES AND ANCHORS

def spare_groups(components, pins, connections):
    groups = collections.defaultdict(
        lambda: {"positions": [], "gates": collections.Counter(), "flops": collections.Counter()})
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match is None:
            continue
        group = groups[match.group(1)]
        if x is None:
            raise Failure(f"spare {name} is not placed")
        group["positions"].append((x, y))
        if SPARE_FLOP.match(master):
            clock, _ = trace_clock(name, "CLK", components, pins, connections)
            if clock is None:
                raise Failure(f"no clock port found behind {name}/CLK")
            group["flops"][clock] += 1
        elif SEQUENTIAL.match(master):
            raise Failure(f"spare {name} is a {master}, not a scan flop")
        else:
            group["gates"][master] += 1
    for group in groups.values():
        count = len(group["positions"])
        group["centre"] = (sum(x for x, _ in group["positions"]) / count, sum(y for _, y in group["positions"]) / count)
    return dict(groups)


def find_registers(names, components):
    by_base = collections.defaultdict(list)
    for instance, (master, x, y) in components.items():
        if SEQUENTIAL.match(master) and not instance.startswith("spare_"):
            by_base[base_name(instance)].append(instance)
    found, missing = {}, []
    for name in sorted(names):
        if name in components:
            found[name] = components[name]
        elif len(by_base.get(base_name(name), [])) == 1:
            found[by_base[base_name(name)][0]] = components[by_base[base_name(name)][0]]
        else:
            missing.append(name)
    return found, missing


def register_clocks(reference, components, pins, connections):
    """Clock port of each new register, and whether its clock passes a clock gate."""
    clocks = {}
    ports = {pin for conns in connections.values() for instance, pin in conns if instance == "PIN"}
    for register in reference["registers"]:
        cell = register["clock"]
        if cell in components:
            master = components[cell][0]
            pin = "CLK" if CLOCK_GATE.match(master) else "A"
            clock, gated = trace_clock(cell, pin, components, pins, connections)
            gated = gated or bool(CLOCK_GATE.match(master))
        else:
            # a placed top has no tree yet, so the root buffer is known by name only
            clock = next((port for port in ports if cell.endswith("_" + port)), None)
            gated = False
        if clock is None:
            raise Failure(f"no clock port found behind {cell}, the clock of {register['name']}")
        clocks[base_name(register["name"])] = (clock, gated)
    return clocks


# TABLE

def table(rows):
    header = ("site", "type", "needed", "within reach", "allocated", "short")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reach", type=float, default=50.0)
    parser.add_argument("--out")
    parser.add_argument("--work")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.reference]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")
    if shutil.which("yosys") is None:
        raise Failure("yosys is not on PATH")
    reference = json.load(open(arguments.reference))
    components, pins, connections = read_def(arguments.def_file)

    # spares of the top
    groups = spare_groups(components, pins, connections)
    types = sorted({master for group in groups.values() for master in group["gates"]})
    if not types:
        raise Failure(f"no spare gates spare_nikau_itp_* in {arguments.def_file}")
    print(f"spare groups: {len(groups)}, gate types: {' '.join(types)}")

    # tied variants of the spare types
    masters = {gate["master"] for gate in reference["gates"]}
    cells = read_cells(arguments.liberty, masters | set(types))
    library = [variant for name in types for variant in variants(name, cells[name])]
    work = os.path.abspath(arguments.work or tempfile.mkdtemp(prefix="spare_reference_"))
    os.makedirs(work, exist_ok=True)
    genlib, models = os.path.join(work, "spares.genlib"), os.path.join(work, "spares.v")
    write_library(library, genlib, models)
    variant_type = {variant["name"]: variant["type"] for variant in library}

    # need per site
    clock_of = register_clocks(reference, components, pins, connections)
    modules = site_netlists(reference, cells, clock_of)
    liberty_files = sorted({cells[master]["file"] for master in masters})
    need = {}
    for site, module in modules.items():
        counts = map_site(site, module, liberty_files, genlib, models, work)
        unknown = sorted(set(counts) - set(variant_type))
        if unknown:
            raise Failure(f"site {site} mapped onto cells that are no spare type: {' '.join(unknown)}")
        gates = collections.Counter()
        for variant, count in counts.items():
            gates[variant_type[variant]] += count
        need[site] = {"gates": gates, "flops": module["flops"]}
        print(f"site {site}: {module['gates']} reference gates map onto {sum(gates.values())} spare gates")

    # anchors of each site
    anchors = collections.defaultdict(set)
    for gate in reference["gates"]:
        anchors[site_of(gate["anchor"])].add(gate["anchor"])
    for register in reference["registers"]:
        anchors[site_of(register["name"])].add(register["name"])
    centroids, missing = {}, []
    for site in sorted(need):
        found, lost = find_registers(anchors[site], components)
        missing += lost
        placed = [(x, y) for master, x, y in found.values() if x is not None]
        if not placed:
            raise Failure(f"site {site} has no anchor register in {arguments.def_file}")
        centroids[site] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
    if missing:
        print(f"anchor registers not in the DEF ({len(missing)}): {' '.join(missing)}")

    # allocation, largest site first and nearest group first
    remaining = {name: {"gates": collections.Counter(group["gates"]), "flops": collections.Counter(group["flops"])}
                 for name, group in groups.items()}
    rows, short = [], 0
    size = {site: sum(need[site]["gates"].values()) + sum(need[site]["flops"].values()) for site in need}
    order = sorted(need, key=lambda site: (-size[site], site))
    for site in order:
        x, y = centroids[site]
        reach = sorted((math.dist((x, y), group["centre"]), name) for name, group in groups.items()
                       if math.dist((x, y), group["centre"]) <= arguments.reach)
        print(f"site {site}: centroid ({x:.1f}, {y:.1f}) um, groups within {arguments.reach:g} um: "
              + (" ".join(f"{name} ({distance:.1f})" for distance, name in reach) or "none"))
        for kind, label in (("gates", "{}"), ("flops", "flop {}")):
            resources = types if kind == "gates" else sorted(need[site][kind])
            for resource in resources:
                wanted = need[site][kind][resource]
                present = sum(groups[name][kind][resource] for _, name in reach)
                allocated = 0
                for _, name in reach:
                    take = min(wanted - allocated, remaining[name][kind][resource])
                    remaining[name][kind][resource] -= take
                    allocated += take
                rows.append((site, label.format(resource), wanted, present, allocated, wanted - allocated))
                short += wanted - allocated

    text = table(rows)
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    if missing:
        raise Failure(f"{len(missing)} anchor registers are not in the DEF")
    if short:
        raise Failure(f"{short} spare cells short within {arguments.reach:g} um")
    print("spare_reference: PASS")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"spare_reference: FAIL: {error}")
        sys.exit(1)
