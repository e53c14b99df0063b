#!/usr/bin/env python3
import argparse
import contextlib
import io
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_spares.py"
sys.path.insert(0, str(ROOT / "scripts"))
import check_spares  # noqa: E402
import layout_files  # noqa: E402

ITEM_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")
SECTION = re.compile(r"^(COMPONENTS|NETS) (\d+) ;$")


class DefText:
    """A DEF as lines, with its components and nets as editable items."""

    def __init__(self, lines, path):
        self.parts = []      # ("text", [lines]) or (section, {name: [lines]})
        i = 0
        plain = []
        while i < len(lines):
            match = SECTION.match(lines[i].strip())
            if not match:
                plain.append(lines[i])
                i += 1
                continue
            self.parts.append(("text", plain))
            plain = []
            section = match.group(1)
            items = {}
            i += 1
            while not lines[i].strip().startswith(f"END {section}"):
                start = ITEM_START.match(lines[i])
                if not start:
                    raise ValueError(f"{path}:{i + 1}: not the start of a {section} item")
                block = [lines[i]]
                while not lines[i].rstrip().endswith(";"):
                    i += 1
                    block.append(lines[i])
                items[start.group(1)] = block
                i += 1
            self.parts.append((section, items))
        self.parts.append(("text", plain))
        self.components = self.section("COMPONENTS")
        self.nets = self.section("NETS")
        self._members = None

    def section(self, name):
        for kind, body in self.parts:
            if kind == name:
                return body
        raise ValueError(f"no {name} section")

    def write(self, path):
        with open(path, "w") as out:
            for kind, body in self.parts:
                if kind == "text":
                    out.writelines(body)
                    continue
                out.write(f"{kind} {len(body)} ;\n")
                for block in body.values():
                    out.writelines(block)
                out.write(f"END {kind}\n")

    def members(self):
        if self._members is None:
            self._members = {}
            for name, block in self.nets.items():
                for instance, _pin in CONNECTION.findall(connections_of(block)):
                    self._members.setdefault(instance, set()).add(name)
        return self._members

    def net_of(self, instance, pin):
        for name in self.members().get(instance, ()):
            if (instance, pin) in CONNECTION.findall(connections_of(self.nets[name])):
                return name
        raise ValueError(f"no net holds {instance} {pin}")

    def disconnect(self, instance, pin=None):
        pin_pattern = re.escape(pin) if pin else r"[^\s()]+"
        pattern = re.compile(rf"\(\s*{re.escape(instance)}\s+{pin_pattern}\s*\)\s*")
        for name in sorted(self.members().get(instance, ())):
            if name not in self.nets:
                continue
            head = connections_of(self.nets[name])
            text = "".join(self.nets[name])
            cut = pattern.sub("", head)
            if cut == head:
                continue
            self.nets[name] = (cut + text[len(head):]).splitlines(keepends=True)
            if not CONNECTION.search(cut):
                del self.nets[name]
            if pin is None or not any(i == instance for i, _ in CONNECTION.findall(cut)):
                self.members()[instance].discard(name)

    def connect(self, net, instance, pin):
        text = "".join(self.nets[net])
        head = ITEM_START.match(text)
        self.nets[net] = (text[:head.end()] + f" ( {instance} {pin} )" + text[head.end():]).splitlines(keepends=True)
        self.members().setdefault(instance, set()).add(net)

    def remove(self, instance):
        del self.components[instance]
        self.disconnect(instance)


def connections_of(block):
    """The part of a net item that lists its connections, up to its first option."""
    text = "".join(block)
    cut = re.search(r"\s\+\s|;", text)
    return text[:cut.start()] if cut else text


# THE DAMAGED COPIES
def spares_of(layout, macros):
    found = {}
    for component in layout.components:
        match = check_spares.SPARE.match(component["name"])
        if match and component["master"] in macros and component["x"] is not None:
            kind = "flop" if check_spares.SCAN_FLOP.match(component["master"]) else "gate"
            found[component["name"]] = {"name": component["name"], "group": match.group(2), "kind": kind,
                                        "index": int(match.group(3)), "master": component["master"],
                                        "centre": check_spares.centre(component, macros, layout.units)}
    if not found:
        raise ValueError("the good DEF holds no spares")
    return found


def remove_spare(text, name, pins):
    text.remove(name)
    for pin in pins:
        tie = f"{name}_tie_{pin}"
        if tie in text.components:
            text.remove(tie)


def tie_removed(text, spares, macros, _layout, _level):
    gate = next(s for _, s in sorted(spares.items()) if s["kind"] == "gate")
    pin = check_spares.tied_pins(gate, macros)[0]
    text.remove(f"{gate['name']}_tie_{pin}")
    return f"tie cell of {gate['name']} {pin} removed"


def shared_tie(text, spares, macros, _layout, _level):
    gate = next(s for _, s in sorted(spares.items())
                if s["kind"] == "gate" and len(check_spares.tied_pins(s, macros)) > 1)
    first, second = check_spares.tied_pins(gate, macros)[:2]
    net = text.net_of(gate["name"], first)
    text.disconnect(gate["name"], second)
    text.connect(net, gate["name"], second)
    return f"{gate['name']} {second} moved onto the tie net {net} of {first}"


def group_deleted(text, spares, macros, layout, level):
    """Delete the group with the farthest neighbour, and its next nearest groups until a row lies out of reach."""
    with contextlib.redirect_stdout(io.StringIO()):
        areas = check_spares.row_areas(check_spares.Checks(), level, layout, macros)
    if areas is None:
        raise ValueError("no row areas")
    centres = check_spares.group_centres(spares)
    if len(centres) < 2:
        raise ValueError("fewer than two groups")

    def nearest(group, among):
        x, y = centres[group]
        return min((math.hypot(x - centres[g][0], y - centres[g][1]), g) for g in among if g != group)

    first = max(centres, key=lambda group: nearest(group, centres)[0])
    deleted = [first]
    while True:
        left = {g: c for g, c in centres.items() if g not in deleted}
        distance = check_spares.farthest_row_point(areas, layout, left)[0]
        if distance > check_spares.REACH_UM or len(left) == 1:
            break
        deleted.append(nearest(first, left)[1])
    for name, spare in spares.items():
        if spare["group"] in deleted:
            remove_spare(text, name, check_spares.tied_pins(spare, macros))
    return f"group {', '.join(deleted)} deleted, farthest row point then {distance:.1f} um from a group"


def third_kept(text, spares, macros, _layout, _level):
    ordered = sorted(spares.values(), key=lambda s: (s["group"], s["kind"], s["index"]))
    cut = [s for position, s in enumerate(ordered) if position % 3]
    for spare in cut:
        remove_spare(text, spare["name"], check_spares.tied_pins(spare, macros))
    return f"{len(cut)} of {len(ordered)} spares deleted"


def clock_cut(text, spares, _macros, _layout, _level):
    flop = next(s for _, s in sorted(spares.items()) if s["kind"] == "flop")
    text.disconnect(flop["name"], "CLK")
    return f"{flop['name']} CLK disconnected"


CASES = [("tie_removed", tie_removed, "ties"), ("shared_tie", shared_tie, "ties"),
         ("group_deleted", group_deleted, "reach"), ("third_kept", third_kept, "share"),
         ("clock_cut", clock_cut, "flops/clock")]


def run_check(level, def_file, args):
    command = [sys.executable, str(CHECK), level, str(def_file), "--synth", args.synth]
    for lef in args.lef:
        command += ["--lef", lef]
    run = subprocess.run(command, capture_output=True, text=True, timeout=900, cwd=ROOT)
    lines = run.stdout.splitlines()
    last = lines[-1] if lines else f"no output: {run.stderr.strip()[-300:]}"
    failed = {line.split(":", 1)[0][5:] for line in lines if line.startswith("FAIL ")}
    return run.returncode, last, failed


def main():
    parser = argparse.ArgumentParser(description="Run the spare check on a good DEF and on damaged copies of it.")
    parser.add_argument("def_file", help="a level's final DEF whose spares pass")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell, memory and partition LEF files")
    parser.add_argument("--work", required=True, help="a folder for the damaged copies")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    good_def = work / "good.def"
    try:
        lines = Path(args.def_file).read_text().splitlines(keepends=True)
        good_def.write_text("".join(lines))
        design = re.search(r"^DESIGN (\S+) ;", "".join(lines[:100]), re.M)
        level = design.group(1) if design else None
        if level not in (check_spares.PARTITION, check_spares.TOP):
            raise ValueError(f"{args.def_file} is not a DEF of {check_spares.PARTITION} or {check_spares.TOP}")
        macros = check_spares.read_macros(args.lef)
        layout = layout_files.Def(good_def, nets=True)
        spares = spares_of(layout, macros)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    failed = 0
    code, last, _items = run_check(level, good_def, args)
    good = code == 0 and last.startswith(f"check-spares {level}: PASS")
    print(f"{'ok  ' if good else 'FAIL'} good: wanted PASS, got exit {code}, {last}")
    failed += not good

    for name, damage, item in CASES:
        path = work / f"{name}.def"
        try:
            text = DefText(lines, good_def)
            what = damage(text, spares, macros, layout, level)
            text.write(path)
            code, last, items = run_check(level, path, args)
        except (OSError, ValueError, IndexError, StopIteration, subprocess.TimeoutExpired) as error:
            print(f"FAIL {name}: {error!r}")
            failed += 1
            continue
        good = code == 1 and last.startswith(f"check-spares {level}: FAIL") and item in items
        print(f"{'ok  ' if good else 'FAIL'} {name}: {what}; wanted FAIL of {item}, got exit {code}, "
              f"{last}")
        failed += not good
    print(f"{len(CASES) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
