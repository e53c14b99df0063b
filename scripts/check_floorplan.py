#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Reads the level's DEF, the kit's LEF files that the flow's technology set-up lists, and the level's settings from
make. Every target that can't be measured fails.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402
import open_items  # noqa: E402

# TARGETS
PARTITION = "itp_table"
TOP = "nikau_itp"
UTILIZATION_PCT = 52.0             # partition starting utilization
ROW_PAIR_UM = 0.54                 # the outline's height step
CHANNEL_MAX_UM = 12.0
MACRO_TRACK_UM = 0.048             # the M4 pitch: a macro on its pin tracks stands this close to the core edge
REGION_MIN_UM = 30.0               # a wider gap between partitions is the hub or the band, not a channel
KEEPOUT_UM = {PARTITION: 2.0,      # no standard cell this close to an SRAM, whose pins need repair room
              TOP: 1.0}            # nor this close to a partition at the top
TOP_LAYER = {PARTITION: "M6", TOP: "M7"}
PARTITION_PIN_LAYERS = {"M3", "M5"}
PARTITION_ORIENTATIONS = {"N", "FS"}   # R0 and MX
CHAINS = {PARTITION: {chain: "core_clk" for chain in range(4)},
          TOP: {**{chain: "core_clk" for chain in range(16)}, 16: "apb_clk"}}
TOP_PIN_SIDES = [
    (re.compile(r"^(fetch|pred)_"), "west"),
    (re.compile(r"^(retire_|apb_p|apb_clk$|core_rst_n$|apb_rst_n$|test_mode$|scan_en$|scan_in\[|scan_out\[)"), "south"),
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LOCKUP = re.compile(r"^DLL")                # lockup latches where a chain leaves a partition


def make_variable(name):
    """The value that make gives a variable of the project's Makefile."""
    command = ["make", "-s", "--no-print-directory", "--eval", "show-variable-%: ; @echo '$($*)'", f"show-variable-{name}"]
    run = subprocess.run(command, capture_output=True, text=True, timeout=120)
    if run.returncode != 0:
        raise ValueError(f"make could not give {name}: {run.stderr.strip()[-200:]}")
    return run.stdout.strip()


def level_settings(level):
    settings = {}
    for word in shlex.split(make_variable(f"{level}_ENV")):
        if "=" in word:
            key, value = word.split("=", 1)
            settings[key] = value
    return settings


def tech_lefs(tech_mk):
    lefs = []
    with open(tech_mk) as text:
        for line in text:
            key, _, value = line.partition("=")
            if key.strip() in ("TECH_LEF", "CELL_LEFS", "MEMORY_LEFS"):
                lefs += value.split()
    return lefs


def box_of(component, macros, units):
    if component["master"] not in macros or component["x"] is None:
        return None
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = component["x"] / units, component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def gap(a, b):
    """Distance between two boxes, 0 where they touch or overlap."""
    return max(0.0, a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_edge_after(macro, orient):
    """The side on which a macro's signal pins lie once placed with this orientation."""
    width, height = macro["size"]
    xs = []
    for direction, shapes in macro["pins"].values():
        if direction is None:
            continue
        xs += [(box[0] + box[2]) / 2 for _layer, box in shapes]
    if not xs:
        return None
    lef_side = "west" if sum(xs) / len(xs) < width / 2 else "east"
    flipped = orient in ("FN", "S")
    if not flipped:
        return lef_side
    return "east" if lef_side == "west" else "west"


# PARTITION FLOORPLAN
def check_utilization(report, layout, macros, synth):
    core = layout.core()
    units = layout.units
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    area = 0.0
    missing = set()
    for _module, cell, _instance in layout_files.verilog_instances(synth):
        if cell not in macros:
            missing.add(cell)
            continue
        width, height = macros[cell]["size"]
        area += width * height
    if missing:
        report.item(False, "utilization", f"no LEF size for {', '.join(sorted(missing)[:5])}")
        return
    # The core's height is rounded up to whole row pairs, so the start lands at
    # the target or below it, by at most one pair's share; above the target the
    # core is a pair short.
    share = 100.0 * area / core_area
    tolerance = UTILIZATION_PCT * ROW_PAIR_UM * units / (core[3] - core[1])
    good = UTILIZATION_PCT - tolerance <= share <= UTILIZATION_PCT
    report.item(good, "utilization",
                f"synthesized cells and macros {area:.0f} um2 fill {share:.2f}% of the {core_area:.0f} um2 core "
                f"(target {UTILIZATION_PCT - tolerance:.2f} to {UTILIZATION_PCT:g}: {UTILIZATION_PCT:g} less one row pair)")
    placed = 0.0
    for component in layout.components:
        if component["master"] in macros and not PHYSICAL_ONLY.match(component["master"]):
            width, height = macros[component["master"]]["size"]
            placed += width * height
    print(f"     placed cells and macros now fill {100.0 * placed / core_area:.1f}% of the core")


def check_keepouts(report, layout, macros, keepout, legal):
    """Rows must stop short of every macro; once placement is legal, so must every cell."""
    units = layout.units
    blocks = [c for c in layout.components if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    if not blocks or not layout.rows:
        report.item(False, "keepouts", f"{len(blocks)} macros and {len(layout.rows)} rows found")
        return
    boxes = [(c["name"], box_of(c, macros, units)) for c in blocks]
    heights = sorted({row["y"] for row in layout.rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0) / units
    shapes = []
    for row in layout.rows:
        x0, y0 = row["x"] / units, row["y"] / units
        shapes.append((f"row at ({x0:.2f}, {y0:.2f})", (x0, y0, x0 + row["count"] * row["step"] / units, y0 + pitch)))
    if legal:
        for component in layout.components:
            if component["status"] in ("PLACED", "FIXED") and not any(component is block for block in blocks):
                box = box_of(component, macros, units)
                if box is not None:
                    shapes.append((component["name"], box))
    for name, box in boxes:
        near = [(gap(shape, box), label) for label, shape in shapes if gap(shape, box) < keepout - 1e-3]
        if near:
            distance, label = min(near)
            report.item(False, f"keepout/{name}", f"{label} lies {distance:.2f} um from it (at least {keepout:g})")
        else:
            what = "row or placed cell" if legal else "row"
            report.item(True, f"keepout/{name}", f"no {what} within {keepout:g} um")


def check_partition_pins(report, layout):
    units = layout.units
    die = [v / units for v in layout.die]
    signal = [p for p in layout.pins if p["use"] == "SIGNAL"]
    if not signal or any(p["x"] is None for p in signal):
        report.item(False, "pins/placed", "signal pins without a place")
        return None
    sides = {}
    for pin in signal:
        sides.setdefault(side_of((pin["x"] / units, pin["y"] / units), die), []).append(pin["name"])
    long_edges = ("north", "south") if die[2] - die[0] >= die[3] - die[1] else ("east", "west")
    one_edge = len(sides) == 1 and next(iter(sides)) in long_edges
    report.item(one_edge, "pins/edge", ", ".join(f"{len(names)} on the {side} edge" for side, names in sides.items())
                + f" (all on one long edge, {' or '.join(long_edges)})")
    layers = {p["layer"] for p in signal}
    report.item(layers <= PARTITION_PIN_LAYERS, "pins/layers",
                f"{', '.join(sorted(layers))} (allowed {', '.join(sorted(PARTITION_PIN_LAYERS))})")
    return max(sides, key=lambda side: len(sides[side]))


def check_partition_macros(report, layout, macros, pin_side):
    units = layout.units
    core = [v / units for v in layout.core()]
    blocks = sorted((c for c in layout.components if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")),
                    key=lambda c: c["x"])
    report.item(len(blocks) == 4, "macros/count", f"{len(blocks)} macros (4 planned)")
    if not blocks or pin_side is None:
        return
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}[pin_side]
    for component in blocks:
        box = box_of(component, macros, units)
        edge = {"south": box[1] - core[1], "north": core[3] - box[3], "west": box[0] - core[0],
                "east": core[2] - box[2]}[opposite]
        # The placer puts a macro's M4 pins on their tracks, so a macro stands
        # on the core edge or up to one M4 pitch above it, where no row fits.
        report.item(-1e-3 < edge < MACRO_TRACK_UM, f"macros/flush/{component['name']}",
                    f"{edge:.3f} um from the {opposite} core edge, away from the pins (less than {MACRO_TRACK_UM} um)")
    for first, second in zip(blocks[0::2], blocks[1::2]):
        faces = (pin_edge_after(macros[first["master"]], first["orient"]),
                 pin_edge_after(macros[second["master"]], second["orient"]))
        channel = gap(box_of(first, macros, units), box_of(second, macros, units))
        report.item(faces == ("east", "west") and channel > 0, f"macros/pair/{first['name']}",
                    f"{first['orient']} and {second['orient']} with pins facing {faces[0]} and {faces[1]} "
                    f"across a {channel:.2f} um channel (the pair mirrored so both face it)")


# TOP FLOORPLAN
def check_top_pins(report, layout):
    units = layout.units
    die = [v / units for v in layout.die]
    wrong = []
    counted = 0
    for pin in layout.pins:
        if pin["use"] != "SIGNAL":
            continue
        for pattern, side in TOP_PIN_SIDES:
            if pattern.search(pin["name"]):
                counted += 1
                if pin["x"] is None:
                    wrong.append(f"{pin['name']} unplaced")
                    continue
                found = side_of((pin["x"] / units, pin["y"] / units), die)
                if found != side:
                    wrong.append(f"{pin['name']} on the {found} edge")
    report.item(counted > 0 and not wrong, "pins/sides",
                f"{counted} pins held to their edge" + (f"; {', '.join(wrong[:6])}" if wrong else ""))


def check_top_partitions(report, layout, macros):
    units = layout.units
    parts = [c for c in layout.components if c["master"] == PARTITION]
    report.item(len(parts) == 8, "partitions/count", f"{len(parts)} copies of {PARTITION} (8 planned)")
    for part in parts:
        report.item(part["orient"] in PARTITION_ORIENTATIONS, f"partitions/orientation/{part['name']}",
                    f"{part['orient']} (R0 or MX)")
    if PARTITION not in macros:
        report.item(False, "channels", f"no LEF for {PARTITION}")
        return
    boxes = {p["name"]: box_of(p, macros, units) for p in parts}
    regions = []
    for a in sorted(boxes):
        for b in sorted(boxes):
            if a >= b:
                continue
            first, second = boxes[a], boxes[b]
            overlap_x = min(first[2], second[2]) - max(first[0], second[0])
            overlap_y = min(first[3], second[3]) - max(first[1], second[1])
            if overlap_x > 0:
                low, high = sorted((first, second), key=lambda box: box[1])
                span = (max(first[0], second[0]), low[3], min(first[2], second[2]), high[1])
            elif overlap_y > 0:
                low, high = sorted((first, second), key=lambda box: box[0])
                span = (low[2], max(first[1], second[1]), high[0], min(first[3], second[3]))
            else:
                continue
            if any(name not in (a, b) and gap(box, span) == 0 and _inside(box, span) for name, box in boxes.items()):
                continue
            width = gap(first, second)
            if width >= REGION_MIN_UM:
                regions.append(f"{a}-{b} {width:.1f} um")
                continue
            report.item(width <= CHANNEL_MAX_UM, f"channels/{a}-{b}", f"{width:.2f} um (at most {CHANNEL_MAX_UM:g})")
    print(f"     wider gaps, taken as the hub or the band: {', '.join(regions) or 'none'}")


def _inside(box, span):
    return min(box[2], span[2]) > max(box[0], span[0]) and min(box[3], span[3]) > max(box[1], span[1])


# SETTINGS
def check_layers(report, level, settings, layout):
    wanted = TOP_LAYER[level]
    layers = settings.get("ROUTING_LAYERS", "")
    top = layers.split("-")[-1] if layers else None
    report.item(top == wanted, "layers/setting", f"ROUTING_LAYERS={layers or 'unset'} (up to {wanted})")
    number = lambda name: int(name[1:]) if re.fullmatch(r"M\d+", name or "") else 99
    high = sorted({p["layer"] for p in layout.pins if p["use"] == "SIGNAL" and number(p["layer"]) > number(wanted)})
    report.item(not high, "layers/pins", f"signal pins above {wanted}: {', '.join(high) or 'none'}")


# SCAN
def check_chains(report, level, settings, layout, macros):
    wanted = CHAINS[level]
    chains = settings.get("SCAN_CHAINS")
    report.item(chains == str(len(wanted)), "scan/setting", f"SCAN_CHAINS={chains or 'unset'} ({len(wanted)} planned)")

    masters = {c["name"]: c["master"] for c in layout.components}
    driver = {}
    loads = {}
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            direction = _direction(macros, masters, instance, pin, layout)
            if direction == ("INPUT" if instance == "PIN" else "OUTPUT"):
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def root_clock(instance, pin):
        seen = set()
        net = net_of.get((instance, pin))
        while net is not None and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return None
            cell, out = source
            if cell == "PIN":
                return out
            master = masters.get(cell, "")
            if PASS_THROUGH.match(master):
                net = net_of.get((cell, "A"))
            elif CLOCK_GATE.match(master):
                net = net_of.get((cell, "CLK"))
            else:
                return None
        return None

    def next_elements(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = masters.get(instance, "")
                if instance == "PIN" and pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                elif pin == "SI" or (master == PARTITION and pin.startswith("scan_in[")):
                    found.append((instance, pin))
                elif PASS_THROUGH.match(master):
                    out = net_of.get((instance, "Y"))
                    if out:
                        queue.append(out)
                elif LOCKUP.match(master) and pin == "D":
                    out = net_of.get((instance, "Q"))
                    if out:
                        queue.append(out)
        return found

    on_chain = set()
    for chain, clock in sorted(wanted.items()):
        name = f"scan/chain{chain}"
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            report.item(False, name, f"scan_in[{chain}] drives nothing")
            continue
        flops = 0
        segments = 0
        clocks = set()
        end = None
        problem = None
        for _step in range(1000000):
            following = next_elements(net)
            if len(following) != 1:
                problem = f"after {flops} flops the chain has {len(following)} next elements"
                break
            instance, pin = following[0]
            if instance == "PIN":
                end = pin
                break
            element = (instance, pin) if masters[instance] == PARTITION else instance
            if element in on_chain:
                problem = f"{instance} {pin} is reached twice"
                break
            on_chain.add(element)
            if masters[instance] == PARTITION:
                segments += 1
                clocks.add(root_clock(instance, "core_clk"))
                index = pin[len("scan_in"):]
                net = net_of.get((instance, f"scan_out{index}"))
            else:
                flops += 1
                clocks.add(root_clock(instance, "CLK"))
                out = next((p for p in ("QN", "Q") if (instance, p) in net_of), None)
                net = net_of.get((instance, out)) if out else None
            if net is None:
                problem = f"{instance} drives no chain net"
                break
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        if problem is None and clocks != {clock}:
            problem = f"clocked by {', '.join(sorted(str(c) for c in clocks))}, not {clock} alone"
        report.item(problem is None, name,
                    problem or f"scan_in[{chain}] to scan_out[{chain}] through {flops} flops"
                    + (f" and {segments} partition chains" if segments else "") + f" on {clock}")

    scan_flops = {c["name"] for c in layout.components if c["master"].startswith("SDF")}
    missing = sorted(scan_flops - on_chain)
    report.item(not missing, "scan/flops", f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain"
                + (f"; off: {', '.join(missing[:4])}" if missing else ""))


def _direction(macros, masters, instance, pin, layout):
    if instance == "PIN":
        for port in layout.pins:
            if port["name"] == pin:
                return port["direction"]
        return None
    master = macros.get(masters.get(instance, ""))
    if master is None or pin not in master["pins"]:
        return None
    return master["pins"][pin][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[PARTITION, TOP])
    parser.add_argument("def_file", help="the level's placed DEF")
    parser.add_argument("--synth", help="the level's synthesized netlist, for the starting utilization")
    parser.add_argument("--tech", default="build/tech/tech.mk", help="the flow's list of kit files")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (a partition's abstract)")
    parser.add_argument("--legal", action="store_true", help="placement is legalized, so every cell is held too")
    args = parser.parse_args()

    report = open_items.Report(args.level, "floorplan")
    try:
        settings = level_settings(args.level)
        macros = layout_files.lef_macros(tech_lefs(args.tech) + args.lef)
        layout = layout_files.Def(args.def_file, nets=True)
    except (OSError, ValueError) as error:
        report.item(False, "inputs", str(error))
        report.summary()
        return 1
    unknown = sorted({c["master"] for c in layout.components} - set(macros))
    report.item(not unknown, "views", f"masters without a LEF: {', '.join(unknown[:5]) or 'none'}")

    if args.level == PARTITION:
        if args.synth:
            check_utilization(report, layout, macros, args.synth)
        else:
            report.item(False, "utilization", "no synthesized netlist given")
        check_keepouts(report, layout, macros, KEEPOUT_UM[PARTITION], args.legal)
        pin_side = check_partition_pins(report, layout)
        check_partition_macros(report, layout, macros, pin_side)
    else:
        check_top_pins(report, layout)
        check_top_partitions(report, layout, macros)
        check_keepouts(report, layout, macros, KEEPOUT_UM[TOP], args.legal)
    check_layers(report, args.level, settings, layout)
    check_chains(report, args.level, settings, layout, macros)

    return report.summary()


if __name__ == "__main__":
    sys.exit(main())
