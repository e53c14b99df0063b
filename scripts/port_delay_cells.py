#!/usr/bin/env python3
"""Count the partition's hold delay cells (HB1 to HB4) on port paths and inside.

A delay cell lies on a port path when its input, followed backward through
buffers, inverters and delay cells only, reaches an input port; the count
goes to that port's interface group. Any other delay cell is inside. The
script fails on a netlist without the partition's module or without delay
cells, or on a delay cell whose trace it can't finish."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from port_arrivals import GROUPS, PARTITION, group_of  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
CHAIN = re.compile(r"^(BUF|INV|HB\d)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist", help="the partition's final netlist")
    args = parser.parse_args()
    modules = netlist.read([args.netlist])
    if PARTITION not in modules:
        print(f"FAIL no module {PARTITION} in {args.netlist}")
        return 1
    module = modules[PARTITION]
    inputs = {bit for port in module.ports if module.direction.get(port) == "input" for bit in module.bits(port)}
    driver = {}
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, pins)
    counts = collections.Counter()
    faults = 0
    for cell, name, pins in module.instances:
        if not cell.startswith("HB"):
            continue
        net = pins.get("A")
        for _step in range(100):
            if net in inputs:
                counts[group_of(net) or net] += 1
                break
            if net not in driver:
                print(f"FAIL {name}: no driver found for net {net}")
                faults += 1
                break
            source, source_pins = driver[net]
            if not CHAIN.match(source):
                counts["inside"] += 1
                break
            net = source_pins.get("A")
        else:
            print(f"FAIL {name}: trace longer than 100 cells")
            faults += 1
    total = sum(counts.values())
    if not total:
        print(f"FAIL no delay cell in {args.netlist}")
        return 1
    ports = total - counts["inside"]
    print(f"delay cells: {total}, {ports} on port paths, {counts['inside']} inside")
    for group, _members in GROUPS:
        print(f"  {group:24s} {counts[group]}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
