#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PARTITION = "itp_table"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "signoff", "flat_timing.tcl")

# Fill, tap and decap cells have no Liberty, and a partition net that the top
# joins to another of its ports (a scan link) takes both entries of its SPEF.
ALLOWED_WARNINGS = {"ORD-2011", "STA-3280"}


paths = {}


def session(args, mode, corner, partitions):
    environment = dict(os.environ, TECH_TCL=os.path.abspath(args.tech_tcl), THREADS=str(args.threads),
                       CORNER=corner, SDC_MODE=mode, SDC_FILE=os.path.abspath(args.sdc), MACROS=args.macros,
                       FLAT_TOP=args.top, FLAT_NETLISTS=" ".join(map(os.path.abspath, args.netlists)),
                       FLAT_TOP_SPEF=os.path.abspath(args.top_spef) if args.top_spef else "",
                       FLAT_PARTITION_SPEF=os.path.abspath(args.partition_spef),
                       FLAT_PARTITIONS=" ".join(partitions), FLAT_REPORTS=os.path.abspath(args.work))
    log = os.path.join(args.work, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        try:
            run = subprocess.run(shlex.split(args.pnr) + [os.path.abspath(SCRIPT)], stdout=handle,
                                 stderr=subprocess.STDOUT, env=environment, timeout=1800)
            status = run.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        text = handle.read()
    faults = [] if status == 0 else [f"exit {status}"]
    for kind, code, message in re.findall(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\] (.*)$", text, re.M):
        if kind == "ERROR" or code not in ALLOWED_WARNINGS:
            faults.append(f"{code} {message[:160]}")
    slacks = {}
    for name, side in (("setup", "max"), ("hold", "min")):
        match = re.search(rf"^worst slack {side} (-?[\d.]+)$", text, re.M)
        if match:
            slacks[name] = float(match.group(1))
        else:
            faults.append(f"no worst {name} slack in {log}")
    into = os.path.join(args.work, f"{mode}_{corner}_hold_into.txt")
    match = re.search(r"^FLAT_HOLD_INTO (\d+) pins$", text, re.M)
    report = open(into).read() if os.path.isfile(into) else ""
    worst = re.search(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", report,
                      re.M | re.S)
    if not match or int(match.group(1)) == 0 or not worst:
        faults.append(f"no hold path through the partitions' input pins in {into}")
    else:
        slacks["hold into partitions"] = float(worst.group(3))
        paths[(mode, corner)] = f"{worst.group(1)} to {worst.group(2)}"
    return slacks, faults


def main():
    parser = argparse.ArgumentParser(description="Time the top with every partition copy and all parasitics at once.")
    parser.add_argument("netlists", nargs="+", help="the top's final netlist, then the partition's")
    parser.add_argument("--top", default="nikau_itp")
    parser.add_argument("--top-spef", help="the top's parasitics")
    parser.add_argument("--partition-spef", required=True, help="the partition's parasitics")
    parser.add_argument("--sdc", default="constraints/nikau_itp.sdc")
    parser.add_argument("--tech-tcl", default="build/tech/tech.tcl")
    parser.add_argument("--macros", default="fakeram7_128x64")
    parser.add_argument("--pnr", required=True, help="command that runs a layout Tcl script")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failed = 0
    for path in args.netlists + [args.partition_spef, args.sdc, args.tech_tcl]:
        if not os.path.isfile(path):
            print(f"FAIL missing {path}")
            return 1
    if not args.top_spef or not os.path.isfile(args.top_spef):
        print(f"FAIL the top's parasitics ({args.top_spef or 'none given'}) are missing, so its own wires are not timed")
        args.top_spef = None
        failed += 1
    modules = netlist.read(args.netlists[:1])
    if args.top not in modules:
        print(f"FAIL no module {args.top} in {args.netlists[0]}")
        return 1
    partitions = [name for cell, name, _pins in modules[args.top].instances if cell == PARTITION]
    if not partitions:
        print(f"FAIL no {PARTITION} copy in {args.top}")
        return 1

    for mode in MODES:
        for corner in CORNERS:
            slacks, faults = session(args, mode, corner, partitions)
            figures = ", ".join(f"{name} {value:+.1f} ps" for name, value in slacks.items())
            negative = [name for name, value in slacks.items() if value < 0]
            if faults or negative:
                failed += 1
                print(f"FAIL {mode} {corner}: {figures or 'no slack'}; {len(partitions)} partition copies")
                for fault in faults[:12]:
                    print(f"     {fault}")
                if len(faults) > 12:
                    print(f"     and {len(faults) - 12} more")
            else:
                print(f"ok   {mode} {corner}: {figures}; {len(partitions)} partition copies")
            if (mode, corner) in paths:
                print(f"     worst hold into a partition: {paths[(mode, corner)]}")
    print(f"flat timing: {failed} faults; reports in {args.work}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
