#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402

# TARGETS
PARTITION = "itp_table"
TOP = "nikau_itp"
# The top's coverage groups alone take 1.5% and the mapped reference change
# another 1.5% (runs/spares-1.rst), so its band reaches past the plan's 2%.
SHARE_PCT = {PARTITION: (0.75, 1.5), TOP: (1.5, 3.5)}
REACH_UM = 25.0
SAMPLE_UM = 1.0
GROUP_INPUTS = 24
GROUP_FLOPS = {PARTITION: {}, TOP: {"apb": 16, "crossing": 8}}
FLOPS_PER_GROUP = 2
GROUP_CLOCK = {PARTITION: {}, TOP: {"apb": "apb_clk"}}
DEFAULT_CLOCK = "core_clk"
SCAN_ENABLE = "scan_en"
MIN_DRIVE = 4.0
HUB_PARTITIONS = ("u_table1", "u_table5")   # below and above the hub
BAND_PARTITION = "u_table4"

# NAMES AND MASTERS
SPARE = re.compile(r"^spare_(itp_table|nikau_itp)_([a-z]+|c\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^(spare_(?:itp_table|nikau_itp)_(?:[a-z]+|c\d+)_\d+)_tie_(\w+)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_")
SLVT = re.compile(r"_ASAP7_75t_SL$")
DRIVE = re.compile(r"x(p?)(\d+)[a-z]*_ASAP7_75t_")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LOCKUP = re.compile(r"^DLL")


class Checks:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def item(self, good, name, text):
        print(f"{'ok  ' if good else 'FAIL'} {name}: {text}")
        if good:
            self.passed += 1
        else:
            self.failed.append(name)


def examples(items, limit=4):
    shown = "; ".join(items[:limit])
    return shown + (f"; and {len(items) - limit} more" if len(items) > limit else "")


def drive_of(master):
    match = DRIVE.search(master)
    if not match:
        return 0.0
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


def read_macros(paths):
    macros = layout_files.lef_macros(paths)

    # The kit's tie cells give their output no direction.
    for name, macro in macros.items():
        if TIE_CELL.match(name):
            for pin, entry in macro["pins"].items():
                if pin not in ("VDD", "VSS"):
                    entry[0] = "OUTPUT"
    return macros


def pins_of(macro, direction):
    return sorted(pin for pin, (found, _shapes) in macro["pins"].items() if found == direction)


def box_of(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def centre(component, macros, units):
    x0, y0, x1, y1 = box_of(component, macros, units)
    return (x0 + x1) / 2, (y0 + y1) / 2


# SPARES BY NAME
def find_spares(checks, level, layout, macros):
    spares = {}
    ties = {}
    strange = []
    for component in layout.components:
        name = component["name"]
        if not name.startswith("spare_"):
            continue
        master = component["master"]
        tie = SPARE_TIE.match(name)
        spare = SPARE.match(name)
        if tie:
            if not TIE_CELL.match(master):
                strange.append(f"{name} is a {master}, not a tie cell")
            elif not name.startswith(f"spare_{level}_"):
                strange.append(f"{name} is named for another level")
            else:
                ties[name] = component
        elif spare:
            if spare.group(1) != level:
                strange.append(f"{name} is named for another level")
            elif master not in macros:
                strange.append(f"{name} is a {master}, which no LEF gives")
            elif component["x"] is None:
                strange.append(f"{name} is not placed")
            elif TIE_CELL.match(master):
                strange.append(f"{name} is a tie cell without the tie suffix")
            elif SEQUENTIAL.match(master) and not SCAN_FLOP.match(master):
                strange.append(f"{name} is a {master}, not a mux-D scan flop")
            else:
                kind = "flop" if SCAN_FLOP.match(master) else "gate"
                spares[name] = {"name": name, "group": spare.group(2), "index": int(spare.group(3)), "kind": kind,
                                "master": master, "component": component,
                                "centre": centre(component, macros, layout.units)}
        else:
            strange.append(f"{name} ({master}) follows neither spare pattern")
    checks.item(bool(spares) and not strange, "spares",
                f"{sum(s['kind'] == 'gate' for s in spares.values())} gates, "
                f"{sum(s['kind'] == 'flop' for s in spares.values())} flops and {len(ties)} tie cells named spare_{level}_*"
                + (f"; {examples(strange)}" if strange else ""))
    return spares, ties


def print_counts(spares, ties, macros):
    groups = sorted({s["group"] for s in spares.values()})
    for group in groups + [None]:
        members = [s for s in spares.values() if group is None or s["group"] == group]
        label = f"group {group}" if group else "all groups"
        gates = Counter(s["master"] for s in members if s["kind"] == "gate")
        flops = Counter(s["master"] for s in members if s["kind"] == "flop")
        names = {s["name"] for s in members}
        tied = Counter(tie["master"] for name, tie in ties.items() if SPARE_TIE.match(name).group(1) in names)
        inputs = sum(len(pins_of(macros[s["master"]], "INPUT")) for s in members if s["kind"] == "gate")
        print(f"     {label}: {sum(gates.values())} gates with {inputs} inputs, {sum(flops.values())} flops, "
              f"{sum(tied.values())} tie cells")
        for kind, counts in (("gate", gates), ("flop", flops), ("tie", tied)):
            for master, count in sorted(counts.items()):
                print(f"       {kind} {master} {count}")


# SHARE OF OWN LOGIC
def check_share(checks, level, spares, synth, macros):
    counts = Counter()
    unknown = set()
    for _module, cell, instance in layout_files.verilog_instances(synth):
        if layout_files.plain(instance).startswith("spare_"):
            counts["spare"] += 1
        elif cell == PARTITION and level == TOP:
            counts["partition"] += 1
        elif TIE_CELL.match(cell):
            counts["tie"] += 1
        elif cell not in macros:
            unknown.add(cell)
        elif (macros[cell]["class"] or "").startswith("BLOCK"):
            counts["macro"] += 1
        else:
            counts["logic"] += 1
    if unknown or not counts["logic"]:
        checks.item(False, "share", f"{counts['logic']} logic cells in {synth}; masters without a LEF: "
                    f"{', '.join(sorted(unknown)[:5]) or 'none'}")
        return
    used = sum(1 for s in spares.values() if s["kind"] in ("gate", "flop"))
    share = 100.0 * used / counts["logic"]
    low, high = SHARE_PCT[level]
    checks.item(low <= share <= high, "share",
                f"{used} spare gates and flops are {share:.2f}% of {counts['logic']} logic cells "
                f"(limits {low:g} to {high:g}%; left out: {counts['macro']} macros, {counts['partition']} partitions, "
                f"{counts['tie']} tie cells)")


# REACH FROM ROWS
def row_areas(checks, level, layout, macros):
    """Rectangles, in um, whose rows must lie near a group; None stands for every row."""
    if level == PARTITION:
        return {"core": None}
    units = layout.units
    boxes = {c["name"]: box_of(c, macros, units) for c in layout.components
             if c["master"] == PARTITION and c["x"] is not None and c["master"] in macros}
    missing = [name for name in HUB_PARTITIONS + (BAND_PARTITION,) if name not in boxes]
    if missing:
        checks.item(False, "reach", f"no placed {', '.join(missing)} with a LEF size, so no hub or band")
        return None
    lower, upper = (boxes[name] for name in HUB_PARTITIONS)
    hub = (lower[0], lower[3], lower[2], upper[1])
    band_box = boxes[BAND_PARTITION]
    pitch = row_pitch(layout)
    tops = [(row["y"] / units + pitch) for row in layout.rows
            if min(row_end(row) / units, band_box[2]) > max(row["x"] / units, band_box[0])]
    band = (band_box[0], band_box[3], band_box[2], max(tops, default=band_box[3]))
    for name, box in (("hub", hub), ("band", band)):
        print(f"     {name}: ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
    return {"hub": hub, "band": band}


def row_pitch(layout):
    heights = sorted({row["y"] for row in layout.rows})
    return min((b - a for a, b in zip(heights, heights[1:])), default=0) / layout.units


def row_end(row):
    return row["x"] + row["count"] * row["step"]


def group_centres(spares):
    points = {}
    for spare in spares.values():
        points.setdefault(spare["group"], []).append(spare["centre"])
    return {group: (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
            for group, found in points.items()}


def farthest_row_point(areas, layout, centres):
    """(distance, point, nearest group, area, samples) over the rows' centre lines, sampled every SAMPLE_UM."""
    units = layout.units
    pitch = row_pitch(layout)
    farthest = (-1.0, None, None, None)
    samples = 0
    for row in layout.rows:
        middle = row["y"] / units + pitch / 2
        start, end = row["x"] / units, row_end(row) / units
        for area, box in areas.items():
            low, high = start, end
            if box is not None:
                if not box[1] <= middle <= box[3]:
                    continue
                low, high = max(low, box[0]), min(high, box[2])
            if low > high:
                continue
            steps = int(math.floor((high - low) / SAMPLE_UM + 1e-9))
            points = [low + k * SAMPLE_UM for k in range(steps + 1)]
            if high - points[-1] > 1e-9:
                points.append(high)
            for x in points:
                samples += 1
                group, distance = min(((g, math.hypot(x - cx, middle - cy)) for g, (cx, cy) in centres.items()),
                                      key=lambda pair: pair[1])
                if distance > farthest[0]:
                    farthest = (distance, (x, middle), group, area)
    return farthest + (samples,)


def check_reach(checks, level, layout, macros, spares):
    centres = group_centres(spares)
    for group, (x, y) in sorted(centres.items()):
        print(f"     centre of group {group}: ({x:.2f}, {y:.2f})")
    if not centres or not layout.rows or row_pitch(layout) <= 0:
        checks.item(False, "reach", f"{len(centres)} group centres, {len(layout.rows)} rows")
        return
    areas = row_areas(checks, level, layout, macros)
    if areas is None:
        return
    distance, point, group, area, samples = farthest_row_point(areas, layout, centres)
    if not samples:
        checks.item(False, "reach", f"no row points in {', '.join(areas)}")
        return
    checks.item(distance <= REACH_UM, "reach",
                f"farthest row point ({point[0]:.2f}, {point[1]:.2f}) in the {area} is {distance:.2f} um from group "
                f"{group} (at most {REACH_UM:g}; {samples} points every {SAMPLE_UM:g} um in {', '.join(areas)})")


# CONNECTIONS
class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.masters = {c["name"]: c["master"] for c in layout.components}
        self.ports = {p["name"]: p["direction"] for p in layout.pins}
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if self.direction(instance, pin) == ("INPUT" if instance == "PIN" else "OUTPUT"):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.ports.get(pin)
        macro = self.macros.get(self.masters.get(instance, ""))
        if macro is None or pin not in macro["pins"]:
            return None
        return macro["pins"][pin][0]

    def source(self, instance, pin):
        """The port at the root of a buffer tree, with the number of inversions on the way."""
        net = self.net_of.get((instance, pin))
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, f"net {net} has no driver"
            cell, out = driver
            if cell == "PIN":
                return out, inversions
            master = self.masters.get(cell, "")
            if PASS_THROUGH.match(master):
                inversions += bool(INVERTING.match(master))
                net = self.net_of.get((cell, "A"))
            elif CLOCK_GATE.match(master):
                net = self.net_of.get((cell, "CLK"))
            else:
                return None, f"driven by {cell} {out} ({master})"
        return None, "not connected" if net is None else "a loop"

    def next_elements(self, net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                master = self.masters.get(instance, "")
                if instance == "PIN" and pin.startswith("scan_out["):
                    found.append(f"port {pin}")
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(f"{instance} SI")
                elif master == PARTITION and pin.startswith("scan_in["):
                    found.append(f"{instance} {pin}")
                elif PASS_THROUGH.match(master):
                    out = self.net_of.get((instance, "Y"))
                    if out:
                        queue.append(out)
                elif LOCKUP.match(master) and pin == "D":
                    out = self.net_of.get((instance, "Q"))
                    if out:
                        queue.append(out)
        return found


def tied_pins(spare, macros):
    if spare["kind"] == "flop":
        return ["D"]
    return pins_of(macros[spare["master"]], "INPUT")


def check_ties(checks, spares, ties, netlist):
    """Map each spare's tied pin to its tie cell and level, or to None where the tie is wrong."""
    found = {}
    bad = []
    used = set()
    for name, spare in sorted(spares.items()):
        for pin in tied_pins(spare, netlist.macros):
            found[(name, pin)] = None
            tie = f"{name}_tie_{pin}"
            net = netlist.net_of.get((name, pin))
            if net is None:
                bad.append(f"{name} {pin} unconnected")
                continue
            connections = netlist.layout.nets[net]
            others = [c for c in connections if c != (name, pin)]
            master = netlist.masters.get(tie, "")
            level = TIE_CELL.match(master)
            if tie not in ties or not level:
                bad.append(f"{name} {pin} has no tie cell {tie}")
            elif len(connections) != 2 or len(others) != 1 or others[0][0] != tie \
                    or netlist.direction(*others[0]) != "OUTPUT":
                bad.append(f"{name} {pin} is on net {net} with {len(connections)} pins "
                           f"({', '.join(f'{i} {p}' for i, p in connections[:4])})")
            else:
                found[(name, pin)] = (tie, level.group(1))
                used.add(tie)
    orphans = sorted(set(ties) - used)
    for tie in orphans:
        bad.append(f"tie cell {tie} ties no spare input")
    good = sum(1 for value in found.values() if value)
    checks.item(bool(found) and not bad, "ties", f"{good} of {len(found)} spare inputs and D pins on their own tie net"
                + (f"; {examples(bad)}" if bad else ""))
    return found


def check_outputs(checks, spares, netlist):
    loaded = []
    outputs = 0
    for name, spare in sorted(spares.items()):
        if spare["kind"] != "gate":
            continue
        for pin in pins_of(netlist.macros[spare["master"]], "OUTPUT"):
            outputs += 1
            net = netlist.net_of.get((name, pin))
            if net is not None and len(netlist.layout.nets[net]) > 1:
                loaded.append(f"{name} {pin} drives net {net} with {len(netlist.layout.nets[net]) - 1} loads")
    checks.item(outputs > 0 and not loaded, "outputs", f"{outputs - len(loaded)} of {outputs} spare gate outputs free"
                + (f"; {examples(loaded)}" if loaded else ""))


def check_groups(checks, level, spares, macros):
    groups = sorted({s["group"] for s in spares.values()})
    for group in groups:
        members = [s for s in spares.values() if s["group"] == group]
        gates = [s for s in members if s["kind"] == "gate"]
        inputs = sum(len(pins_of(macros[s["master"]], "INPUT")) for s in gates)
        flops = sum(1 for s in members if s["kind"] == "flop")
        wanted = GROUP_FLOPS[level].get(group, FLOPS_PER_GROUP)
        problems = []
        if inputs < GROUP_INPUTS:
            problems.append(f"{inputs} gate inputs, fewer than {GROUP_INPUTS}")
        if flops != wanted:
            problems.append(f"{flops} flops, not {wanted}")
        if level == PARTITION:
            if not any(SLVT.search(s["master"]) for s in gates):
                problems.append("no SLVT gate")
            if not any(drive_of(s["master"]) >= MIN_DRIVE for s in gates):
                problems.append(f"no gate of drive x{MIN_DRIVE:g} or more")
        checks.item(not problems, f"group/{group}",
                    "; ".join(problems) or f"{len(gates)} gates with {inputs} inputs, {flops} flops"
                    + (", SLVT and large-drive gates present" if level == PARTITION else ""))


def check_flops(checks, level, spares, netlist):
    flops = [s for _, s in sorted(spares.items()) if s["kind"] == "flop"]
    if not flops:
        checks.item(False, "flops", "no spare flops")
        return
    faults = {"scan-enable": [], "scan-in": [], "scan-out": [], "clock": []}
    for flop in flops:
        name = flop["name"]
        port, inversions = netlist.source(name, "SE")
        if port != SCAN_ENABLE or inversions % 2:
            faults["scan-enable"].append(f"{name} SE {inversions if port is None else f'from {port}'}"
                                         + (" inverted" if port and inversions % 2 else ""))
        net = netlist.net_of.get((name, "SI"))
        driver = netlist.driver.get(net) if net else None
        if driver is None or TIE_CELL.match(netlist.masters.get(driver[0], "")):
            faults["scan-in"].append(f"{name} SI {'undriven' if net else 'unconnected'}"
                                     if driver is None else f"{name} SI tied")
        net = netlist.net_of.get((name, "QN"))
        following = netlist.next_elements(net) if net else []
        if following == [f"{name} SI"]:
            faults["scan-out"].append(f"{name} QN reaches its own SI")
        elif len(following) != 1:
            faults["scan-out"].append(f"{name} QN reaches {len(following)} chain elements"
                                      + (f" ({', '.join(following[:3])})" if following else ""))
        clock = GROUP_CLOCK[level].get(flop["group"], DEFAULT_CLOCK)
        port, inversions = netlist.source(name, "CLK")
        if port != clock or inversions % 2:
            faults["clock"].append(f"{name} CLK {inversions if port is None else f'from {port}'}"
                                   + (" inverted" if port and inversions % 2 else "") + f", wanted {clock}")
    wanted = {"scan-enable": f"SE from {SCAN_ENABLE} through buffers",
              "scan-in": "SI driven by the chain",
              "scan-out": "QN reaching exactly one scan input or scan_out port",
              "clock": "CLK on the tree of its domain clock"}
    for item, found in faults.items():
        checks.item(not found, f"flops/{item}", f"{len(flops) - len(found)} of {len(flops)} flops with {wanted[item]}"
                    + (f"; {examples(found)}" if found else ""))


# LISTING
def write_listing(path, spares, tied, macros):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["name", "kind", "group", "master", "x_um", "y_um", "ties"])
        for name, spare in sorted(spares.items(), key=lambda item: (item[1]["group"], item[1]["kind"] != "gate",
                                                                     item[1]["index"])):
            links = []
            for pin in tied_pins(spare, macros):
                tie = tied.get((name, pin))
                links.append(f"{pin}:{tie[0]}:{tie[1]}" if tie else f"{pin}:none:-")
            x, y = spare["centre"]
            writer.writerow([name, spare["kind"], spare["group"], spare["master"], f"{x:.3f}", f"{y:.3f}",
                             " ".join(links)])


def main():
    parser = argparse.ArgumentParser(description="Count a level's spare cells and hold them to the spare plan.")
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("def_file", help="the level's final DEF")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell, memory and partition LEF files")
    parser.add_argument("--list", help="CSV of every spare gate and flop with its tie cells")
    args = parser.parse_args()

    checks = Checks()
    try:
        macros = read_macros(args.lef)
        layout = layout_files.Def(args.def_file, nets=True)
        missing = {"COMPONENTS", "NETS"} - layout.sections
        if missing or layout.die is None or not layout.rows:
            raise ValueError(f"{args.def_file}: no {', '.join(sorted(missing)) or 'DIEAREA or ROW'}")
        if not macros:
            raise ValueError("no LEF masters read")
        if not os.path.isfile(args.synth):
            raise OSError(f"no netlist {args.synth}")
    except (OSError, ValueError, IndexError, KeyError) as error:
        checks.item(False, "inputs", str(error))
        print(f"check-spares {args.level}: FAIL inputs")
        return 1
    checks.item(True, "inputs", f"{len(layout.components)} components, {len(layout.nets)} nets, "
                f"{len(layout.rows)} rows, {len(macros)} LEF masters")

    spares, ties = find_spares(checks, args.level, layout, macros)
    if not spares:
        print(f"check-spares {args.level}: FAIL no spare gates or flops")
        return 1
    print_counts(spares, ties, macros)
    check_share(checks, args.level, spares, args.synth, macros)
    check_reach(checks, args.level, layout, macros, spares)

    netlist = Netlist(layout, macros)
    tied = check_ties(checks, spares, ties, netlist)
    check_outputs(checks, spares, netlist)
    check_groups(checks, args.level, spares, macros)
    check_flops(checks, args.level, spares, netlist)

    if args.list:
        try:
            write_listing(args.list, spares, tied, macros)
            print(f"     listing of {len(spares)} spares in {args.list}")
        except OSError as error:
            checks.item(False, "listing", str(error))

    gates = sum(s["kind"] == "gate" for s in spares.values())
    groups = len({s["group"] for s in spares.values()})
    if checks.failed:
        print(f"check-spares {args.level}: FAIL {len(checks.failed)} of {len(checks.failed) + checks.passed} items "
              f"({', '.join(checks.failed)})")
        return 1
    print(f"check-spares {args.level}: PASS {checks.passed} items, {gates} gates and {len(spares) - gates} flops "
          f"in {groups} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
