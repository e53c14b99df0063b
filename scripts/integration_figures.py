#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402
import netlist  # noqa: E402
import pin_map  # noqa: E402
import scan_shift  # noqa: E402

TOP = "nikau_itp"
PARTITION = "itp_table"
CORNERS = ("SS", "TT", "FF")
MODE = "func"
CLOCKS = ("core_clk", "apb_clk")
LOCKUP = re.compile(r"^DLL")

# Resets are bounded by a max delay and the test pins are constant in func,
# so neither has port registers. Clock ports are left out by the session.
UNBUDGETED_PORTS = ("core_rst_n", "apb_rst_n", "scan_en", "test_mode")

SESSION = r"""# LIBRARIES OF ONE CORNER
source $env(TECH_TCL)
set_thread_count $env(THREADS)
foreach lib [set libs_[string tolower $env(CORNER)]] { read_liberty $lib }
read_liberty $env(PARTITION_LIB)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $env(PARTITION_LEF)

# NETLIST AND PARASITICS
read_verilog $env(TOP_NETLIST)
link_design $env(TOP)
read_spef $env(TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $env(FIGURES) w]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    puts $out "annotation\t$count"
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    puts $out "unannotated\t$pin"
  }
}
set left_out $env(UNBUDGETED_PORTS)
foreach clock [all_clocks] {
  puts $out "period\t[get_name $clock]\t[get_property $clock period]"
  foreach source [get_property $clock sources] { lappend left_out [get_full_name $source] }
}

# PORT REGISTERS
set reached {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $left_out} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    if {![get_property $pin is_port]} { dict set reached [get_full_name [get_cells -of_objects $pin]] 1 }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only] {
    if {![get_property $pin is_port]} { dict set reached [get_full_name [get_cells -of_objects $pin]] 1 }
  }
}

# ARRIVALS
# An arrival is taken midway between early and late, as the SDC's mean
# arrival takes it. Partition copies keep their port registers inside.
set assigned {}
foreach clock $env(CLOCKS) {
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![dict exists $reached $name]} continue
    dict set assigned $name 1
    if {[get_property $cell is_macro]} continue
    with_output_to_variable text { report_arrival $pin }
    if {![regexp $pattern $text -> early late]} { error "no rising arrival of $clock at [get_full_name $pin]" }
    puts $out "arrival\t$clock\t$name\t$early\t$late"
  }
  puts $out "registers_mean\t$clock\t[mean_clock_arrival $clock]"
}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[dict exists $reached $name] && ![dict exists $assigned $name]} { puts $out "unassigned\t$name" }
}
puts $out "done"
close $out
"""


class FigureError(Exception):
    pass


def shown(path, build):
    """A build file as the documents name it, under build/."""
    return "build/" + os.path.relpath(path, build).replace(os.sep, "/")


def need(path):
    if not os.path.isfile(path):
        raise FigureError(f"missing {path}")
    return path


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def table(headers, rows):
    """A simple reStructuredText table; the first column must never be blank."""
    columns = list(zip(headers, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    for row in rows:
        if not row[0]:
            raise FigureError(f"table row {row} has an empty first cell")
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


# SIGN-OFF REPORTS
class Report:
    def __init__(self, path, level):
        self.path = path
        try:
            with open(path) as handle:
                self.data = json.load(handle)
        except OSError as error:
            raise FigureError(f"{path}: {error.strerror}")
        except json.JSONDecodeError as error:
            raise FigureError(f"{path}: not a JSON report ({error})")
        if not isinstance(self.data, dict) or self.data.get("name") != level:
            raise FigureError(f"{path}: not the sign-off report of {level}")
        if not isinstance(self.data.get("figures"), dict) or not isinstance(self.data.get("checks"), dict):
            raise FigureError(f"{path}: no figures or checks")
        self.verdict = self.data.get("verdict")
        if not isinstance(self.verdict, str) or not self.verdict:
            raise FigureError(f"{path}: no verdict")

    def figure(self, name):
        value = self.data["figures"].get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise FigureError(f"{self.path}: no figure {name}")
        return float(value)

    def items(self, check):
        check_data = self.data["checks"].get(check)
        items = check_data.get("items") if isinstance(check_data, dict) else None
        if not isinstance(items, list) or not items or not all(isinstance(item, dict) for item in items):
            raise FigureError(f"{self.path}: the check {check} has no items")
        return items

    def item(self, check, name, pattern):
        for item in self.items(check):
            if item.get("name") == name:
                text = item.get("text")
                match = re.fullmatch(pattern, text) if isinstance(text, str) else None
                if not match:
                    raise FigureError(f"{self.path}: can't read the item {check}/{name}: {text!r}")
                return match
        raise FigureError(f"{self.path}: the check {check} has no item {name}")


def drop_rows(reports):
    """Worst static drop of each level, with its rail and its share of the limit, and both levels summed."""
    rows = []
    total = 0.0
    total_limit = 0.0
    for label, report in reports:
        percent = report.figure("ir_drop_pct")
        millivolts = report.figure("ir_drop_mv")
        rails = []
        for item in report.items("ir"):
            name = item.get("name", "")
            if not name.startswith("drop/"):
                continue
            match = report.item("ir", name, r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at .+")
            rails.append((float(match.group(1)), name.split("/", 1)[1], float(match.group(2))))
        if not rails:
            raise FigureError(f"{report.path}: the check ir has no drop item")
        worst, rail, limit = max(rails)
        # The items round the figure, so the rail is the one within their rounding.
        if abs(worst - percent) > 0.001 * max(percent, 1.0):
            raise FigureError(f"{report.path}: ir_drop_pct {percent} matches no rail ({rails})")
        total += percent
        total_limit += limit
        rows.append([label, f"{percent:.2f}% ({millivolts:.3g} mV)", rail, f"{limit:g}%"])
    rows.append(["both levels", f"{total:.2f}%", "", f"{total_limit:g}%"])
    return rows


def power_figures(top, partition):
    names = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "workload_ns")
    figures = {name: top.figure(name) for name in names}
    figures["partition_mw"] = partition.figure("power_mw")
    return figures


def power_rows(figures, copies, source):
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    each = figures["partition_mw"]
    clock = figures["clock_power_mw"]
    own = total - macros

    # The top has no macro of its own, so its macro power must be the
    # partition copies, each at its own run's power.
    if abs(macros - copies * each) > 0.001 * macros:
        raise FigureError(f"{source}: macro_power_mw {macros:.3f} is not {copies} partitions of {each:.3f} mW")
    parts = clock + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    if abs(parts - own) > 0.001 * total:
        raise FigureError(f"{source}: clock, sequential and combinational power ({parts:.3f} mW) "
                          f"do not make up the top's own {own:.3f} mW")
    return [[f"{copies} partitions, {number(each, 2)} mW each", number(macros)],
            ["top's own logic", number(own)],
            ["of which clock", number(clock)],
            ["total", number(total)]]


# SCAN CHAINS
def chain_rows(modules):
    faults = []
    partition_chains = scan_shift.chains_of(scan_shift.Level(modules[PARTITION]),
                                            scan_shift.LEVEL_CHAINS[PARTITION], {}, faults)
    level = scan_shift.Level(modules[TOP])
    chains = scan_shift.chains_of(level, scan_shift.LEVEL_CHAINS[TOP], partition_chains, faults)
    for chain, expected in sorted(scan_shift.LEVEL_CHAINS[TOP].items()):
        traced = chains.get(chain)
        if traced is not None and traced["clocks"] != {expected}:
            faults.append(f"chain {chain} is clocked by {sorted(map(str, traced['clocks']))}")
    if faults:
        raise FigureError("scan trace: " + "; ".join(faults[:6]))

    # every scan flop of both netlists must be on a chain
    copies = [name for cell, name, _pins in modules[TOP].instances if cell == PARTITION]
    scan_flops = sum(1 for cell, _n, _p in modules[TOP].instances if scan_shift.SCAN_FLOP.match(cell))
    scan_flops += len(copies) * sum(1 for cell, _n, _p in modules[PARTITION].instances
                                    if scan_shift.SCAN_FLOP.match(cell))
    on_chains = sum(len(traced["flops"]) for traced in chains.values())
    if on_chains != scan_flops:
        raise FigureError(f"scan trace: {scan_flops} scan flops, {on_chains} on the chains")

    first_flops = {traced["flops"][0]: chain for chain, traced in partition_chains.items() if traced["flops"]}
    cells = {name: cell for cell, name, _pins in modules[TOP].instances}
    cells.update({f"{copy}/{name}": cell for copy in copies for cell, name, _pins in modules[PARTITION].instances})
    rows = []
    for chain, traced in sorted(chains.items()):
        segments = {}
        for flop in traced["flops"]:
            copy, _, inner = flop.partition("/")
            if inner and inner in first_flops:
                segments.setdefault(copy, []).append(first_flops[inner])
        hub = sum(1 for flop in traced["flops"] if "/" not in flop)
        path = "; ".join(f"``{copy}`` {', '.join(map(str, numbers))}" for copy, numbers in segments.items())
        latches = traced["latches"]
        kinds = sorted({cells.get(latch, "?") for latch in latches})
        if any(not LOCKUP.match(kind) for kind in kinds):
            raise FigureError(f"scan trace: chain {chain} passes latches {', '.join(latches)} of kinds {kinds}")
        latch_text = f"{len(latches)} ({', '.join(kind.split('_')[0] for kind in kinds)})" if latches else "none"
        clock = next(iter(traced["clocks"]))
        rows.append([str(chain), f"``{clock}``", number(len(traced["flops"]), 0), number(hub, 0), path or "none",
                     latch_text])
    inner = [len(partition_chains[chain]["flops"]) for chain in sorted(partition_chains)]
    return rows, inner, copies


# NOTCH
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def notch_of(die):
    """The missing corner of an L-shaped die as (x0, y0, x1, y1)."""
    xs = [x for x, _y in die]
    ys = [y for _x, y in die]
    low_x, low_y, high_x, high_y = min(xs), min(ys), max(xs), max(ys)
    inner = [(x, y) for x, y in die if low_x < x < high_x and low_y < y < high_y]
    corners = [(x, y) for x in (low_x, high_x) for y in (low_y, high_y) if (x, y) not in die]
    if len(die) != 6 or len(inner) != 1 or len(corners) != 1:
        raise FigureError(f"the die {die} is not an L with one notch")
    (inner_x, inner_y), (corner_x, corner_y) = inner[0], corners[0]
    return (min(inner_x, corner_x), min(inner_y, corner_y), max(inner_x, corner_x), max(inner_y, corner_y))


def notch_scan(path):
    units, die, pins = pin_map.read_pins(path)
    notch = notch_of(die)

    def inside(x, y):
        return notch[0] < x < notch[2] and notch[1] < y < notch[3]

    counts = {"component origins": [0, 0], "pin shapes": [0, 0], "signal wire and via points": [0, 0],
              "supply strap and via points": [0, 0]}
    for pin in pins:
        if pin["origin"] is None or not pin["shapes"]:
            raise FigureError(f"{path}: pin {pin['name']} is not placed")
        for _layer, x0, y0, x1, y1 in pin["shapes"]:
            (ax, ay), (bx, by) = pin_map.turned(pin["orient"], x0, y0), pin_map.turned(pin["orient"], x1, y1)
            left, right = pin["origin"][0] + min(ax, bx), pin["origin"][0] + max(ax, bx)
            bottom, top = pin["origin"][1] + min(ay, by), pin["origin"][1] + max(ay, by)
            counts["pin shapes"][0] += 1
            counts["pin shapes"][1] += left < notch[2] and right > notch[0] and bottom < notch[3] and top > notch[1]

    sections = {"COMPONENTS": "component origins", "SPECIALNETS": "supply strap and via points",
                "NETS": "signal wire and via points"}
    declared = {}
    section = None
    statement = []
    with layout_files.open_text(path) as text:
        for line_number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    declared[section] = [int(words[1]), 0]
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise FigureError(f"{path}:{line_number}: unfinished statement in {section}")
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if not body.lstrip().startswith("-"):
                raise FigureError(f"{path}:{line_number}: can't read {body[:80]!r}")
            declared[section][1] += 1
            kind = counts[sections[section]]
            if section == "COMPONENTS":
                places = PLACEMENT.findall(body)
                if len(places) != 1:
                    raise FigureError(f"{path}:{line_number}: component without one placement: {body[:80]!r}")
                kind[0] += 1
                kind[1] += inside(int(places[0][0]), int(places[0][1]))
                continue
            previous = None
            for x, y in POINT.findall(body):
                if (x == "*" or y == "*") and previous is None:
                    raise FigureError(f"{path}:{line_number}: a point repeats no earlier one")
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y)
                kind[0] += 1
                kind[1] += inside(x, y)
    for name in sections:
        if name not in declared:
            raise FigureError(f"{path}: no {name} section")
        if declared[name][0] != declared[name][1]:
            raise FigureError(f"{path}: {name} declares {declared[name][0]} items, {declared[name][1]} read")
    for name, (scanned, _inside) in counts.items():
        if not scanned:
            raise FigureError(f"{path}: no {name}")
    return units, notch, counts


# CLOCK INSERTION DELAY
def insertion_session(args, corner, files):
    environment = dict(os.environ, TECH_TCL=os.path.abspath(args.tech_tcl), THREADS=str(args.threads),
                       CORNER=corner, SDC_MODE=MODE, SDC_FILE=os.path.abspath(args.sdc), TOP=TOP,
                       TOP_NETLIST=os.path.abspath(files["top_netlist"]), TOP_SPEF=os.path.abspath(files["top_spef"]),
                       PARTITION_LIB=os.path.abspath(files[f"lib_{corner}"]),
                       PARTITION_LEF=os.path.abspath(files["partition_lef"]),
                       UNBUDGETED_PORTS=" ".join(UNBUDGETED_PORTS), CLOCKS=" ".join(CLOCKS),
                       FIGURES=os.path.abspath(os.path.join(args.work, f"insertion_{corner}.tsv")))
    script = os.path.join(args.work, "insertion_delay.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    if os.path.exists(environment["FIGURES"]):
        os.remove(environment["FIGURES"])
    log = os.path.join(args.work, f"insertion_{corner}.log")
    with open(log, "w") as handle:
        try:
            run = subprocess.run(shlex.split(args.pnr) + [os.path.abspath(script)], stdout=handle,
                                 stderr=subprocess.STDOUT, env=environment, timeout=1800)
        except subprocess.TimeoutExpired:
            raise FigureError(f"{corner} timing session timed out; see {log}")
        except OSError as error:
            raise FigureError(f"{corner} timing session can't start ({error})")
    with open(log, errors="replace") as handle:
        errors = re.findall(r"^(?:\[ERROR [A-Z]+-\d+\].*|Error: .*)$", handle.read(), re.M)
    if run.returncode != 0 or errors:
        raise FigureError(f"{corner} timing session: exit {run.returncode}, {errors[:1] or 'no error line'}; see {log}")
    if not os.path.exists(environment["FIGURES"]):
        raise FigureError(f"{corner} timing session wrote no figures; see {log}")

    result = {"arrivals": {clock: [] for clock in CLOCKS}, "mean": {}, "period": {}, "unannotated": [],
              "found": 0, "unassigned": []}
    with open(environment["FIGURES"]) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "done":
        raise FigureError(f"{environment['FIGURES']}: the session stopped early; see {log}")
    try:
        for line in lines[:-1]:
            fields = line.split("\t")
            if fields[0] == "arrival" and len(fields) == 5 and fields[1] in CLOCKS:
                early, late = float(fields[3]), float(fields[4])
                result["arrivals"][fields[1]].append(((early + late) / 2, fields[2]))
            elif fields[0] == "registers_mean" and len(fields) == 3 and fields[1] in CLOCKS:
                result["mean"][fields[1]] = float(fields[2])
            elif fields[0] == "period" and len(fields) == 3:
                result["period"][fields[1]] = float(fields[2])
            elif fields[0] == "annotation" and len(fields) == 2:
                result["found"] += int(fields[1])
            elif fields[0] == "unannotated" and len(fields) == 2:
                result["unannotated"].append(fields[1])
            elif fields[0] == "unassigned" and len(fields) == 2:
                result["unassigned"].append(fields[1])
            else:
                raise ValueError(line)
    except ValueError as error:
        raise FigureError(f"{environment['FIGURES']}: can't read line {error}")
    return result


def loaded(level, pin):
    """Whether the net that a pin drives reaches a load or an output port in the top's netlist."""
    instance, _, name = pin.rpartition("/")
    if instance not in level.pins:
        raise FigureError(f"unannotated driver {pin} is not in the top's netlist")
    net = level.pins[instance].get(name)
    if net is None:
        return False
    loads = [load for load in level.loads.get(net, []) if (load[1], load[2]) != (instance, name)]
    port = re.sub(r"\[\d+\]$", "", net)
    return bool(loads) or level.module.direction.get(port) == "output"


def insertion_rows(args, files, level, periods):
    rows = []
    for corner in CORNERS:
        result = insertion_session(args, corner, files)
        print(f"timing {corner}: " + ", ".join(f"{clock} {len(result['arrivals'][clock])} port registers"
                                                for clock in CLOCKS))
        if result["unassigned"]:
            raise FigureError(f"{corner}: port registers on no rising edge of {', '.join(CLOCKS)}: "
                              f"{', '.join(result['unassigned'][:4])}")

        # An unannotated driver with a load would leave its wire out of the arrivals.
        if result["found"] != len(result["unannotated"]):
            raise FigureError(f"{corner}: the session lists {len(result['unannotated'])} unannotated drivers "
                              f"of {result['found']}")
        bare = [pin for pin in result["unannotated"] if loaded(level, pin)]
        if bare:
            raise FigureError(f"{corner}: drivers with loads but no parasitics: {', '.join(bare[:4])}")

        for clock in CLOCKS:
            period = periods[clock]
            if abs(result["period"].get(clock, -1) - period) > 0.01:
                raise FigureError(f"{corner}: {clock} period {result['period'].get(clock)} in the session, "
                                  f"{period:g} ps in the {MODE} mode's report")
            arrivals = result["arrivals"][clock]
            if not arrivals or clock not in result["mean"]:
                raise FigureError(f"{corner}: no port register arrival or mean for {clock}")
            mean = sum(time for time, _name in arrivals) / len(arrivals)
            latest = max(arrivals)
            rows.append([corner, f"``{clock}``", number(len(arrivals), 0), number(mean), number(latest[0]),
                         number(result["mean"][clock])])
    return rows


# OUTPUT
def write(folder, name, header, body):
    path = os.path.join(folder, name)
    temporary = path + ".new"
    with open(temporary, "w") as handle:
        handle.write(header + "\n" + body)
    os.replace(temporary, path)
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the build's figures for the integration notes.")
    parser.add_argument("--build", default="build", help="the build folder")
    parser.add_argument("--run", required=True, help="name of the run that made the build")
    parser.add_argument("--commit", required=True, help="short commit of the checkout that the build came from")
    parser.add_argument("--out", default="doc/generated", help="folder of the generated tables")
    parser.add_argument("--tech-tcl", help="the technology set-up (default: BUILD/tech/tech.tcl)")
    parser.add_argument("--sdc", default="constraints/nikau_itp.sdc")
    parser.add_argument("--pnr", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    args = parser.parse_args()
    build = args.build
    args.tech_tcl = args.tech_tcl or os.path.join(build, "tech", "tech.tcl")

    try:
        if not re.fullmatch(r"[\w.+-]+", args.run):
            raise FigureError(f"run name {args.run!r} is not one word")
        if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
            raise FigureError(f"commit {args.commit!r} is not a hexadecimal commit id")
        source = f"run {args.run} (commit {args.commit})"

        # REPORTS
        reports = {level: Report(os.path.join(build, "signoff", level, "report.json"), level)
                   for level in (PARTITION, TOP)}
        drops = drop_rows([(f"partition (``{PARTITION}``)", reports[PARTITION]), (f"top (``{TOP}``)", reports[TOP])])
        total = reports[TOP].item("power", "total", r"[\d.]+ mW on the run (\S+), mode (\w+), corner (\w+)")
        power = power_figures(reports[TOP], reports[PARTITION])
        periods = {clock: reports[TOP].figure(f"period_{clock}_ns") * 1000 for clock in CLOCKS}

        # NETLISTS AND LAYOUT
        files = {"top_netlist": os.path.join(build, TOP, "eco", "final.v"),
                 "partition_netlist": os.path.join(build, PARTITION, "eco", "final.v"),
                 "top_spef": os.path.join(build, TOP, "eco", "final.spef"),
                 "top_def": os.path.join(build, TOP, "eco", "final.def"),
                 "partition_lef": os.path.join(build, PARTITION, "views", f"{PARTITION}.lef")}
        files.update({f"lib_{corner}": os.path.join(build, PARTITION, "views", f"{PARTITION}_{corner}.lib")
                      for corner in CORNERS})
        for path in list(files.values()) + [args.tech_tcl, args.sdc]:
            need(path)
        modules = netlist.read([files["top_netlist"], files["partition_netlist"]])
        for level in (TOP, PARTITION):
            if level not in modules:
                raise FigureError(f"no module {level} in the final netlists")
        missing = [port for port in UNBUDGETED_PORTS if modules[TOP].direction.get(port) != "input"]
        if missing:
            raise FigureError(f"{TOP} has no input {', '.join(missing)}")
        chains, partition_chains, copies = chain_rows(modules)
        print(f"scan: {len(chains)} chains traced through {len(copies)} partition copies")
        power_table = power_rows(power, len(copies), reports[TOP].path)
        units, notch, counts = notch_scan(files["top_def"])
        print("notch: " + ", ".join(f"{name} {scanned} ({inside} inside)" for name, (scanned, inside) in counts.items()))
        if any(inside for _scanned, inside in counts.values()):
            print("note: the notch is not empty, so the table will say so")

        # TIMING
        os.makedirs(args.work, exist_ok=True)
        insertion = insertion_rows(args, files, scan_shift.Level(modules[TOP]), periods)
    except FigureError as error:
        print(f"FAIL {error}")
        print("integration figures: nothing written")
        return 1
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"FAIL can't read an input: {type(error).__name__} {error}")
        print("integration figures: nothing written")
        return 1

    os.makedirs(args.out, exist_ok=True)
    header = (f".. Generated by scripts/integration_figures.py (make integration-figures) from {source}.\n"
              f".. Do not edit.\n")
    written = []

    left, bottom, right, top = (value / units for value in notch)
    body = (f"Scan of ``{shown(files['top_def'], build)}``, {source}. The notch is the box from "
            f"({left:g}, {bottom:g}) to ({right:g}, {top:g}) um that the die outline leaves out.\n\n")
    body += table(["item", "scanned", "inside the notch"],
                  [[name, number(scanned, 0), number(inside, 0)] for name, (scanned, inside) in counts.items()])
    written.append(write(args.out, "notch.rst", header, body))

    body = (f"Timed on ``{shown(files['top_netlist'], build)}`` and ``final.spef`` with "
            f"``{shown(files['lib_SS'], build).replace('_SS.lib', '_CORNER.lib')}``, {MODE} mode, {source}.\n\n")
    body += table(["corner", "clock", "port registers", "mean (ps)", "latest (ps)", "all flops mean (ps)"],
                  insertion)
    written.append(write(args.out, "clock_insertion.rst", header, body))

    lengths = [number(length, 0) for length in partition_chains]
    inner_text = ", ".join(lengths[:-1]) + " and " + lengths[-1] if len(lengths) > 1 else lengths[0]
    body = (f"Traced on ``{shown(files['top_netlist'], build)}`` and "
            f"``{shown(files['partition_netlist'], build)}``, {source}. The partition's chains 0 to "
            f"{len(partition_chains) - 1} hold {inner_text} flops.\n\n")
    body += table(["chain", "clock", "flops", "hub flops", "partition chains", "lockup latches"], chains)
    written.append(write(args.out, "scan_chains.rst", header, body))

    body = (f"From ``{shown(reports[PARTITION].path, build)}`` (verdict {reports[PARTITION].verdict}) and "
            f"``{shown(reports[TOP].path, build)}`` (verdict {reports[TOP].verdict}), {source}.\n\n")
    body += table(["level", "worst drop", "rail", "limit"], drops)
    written.append(write(args.out, "ir_drop.rst", header, body))

    run, mode, corner = total.groups()
    body = (f"From ``{shown(reports[TOP].path, build)}`` (verdict {reports[TOP].verdict}), {source}. "
            f"Activity of ``{run}`` over {number(power['workload_ns'], 0)} ns, {mode} mode, {corner}.\n\n")
    body += table(["part", "mW"], power_table)
    written.append(write(args.out, "power.rst", header, body))

    print(f"integration figures of {source}: {', '.join(written)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
