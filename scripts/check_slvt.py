#!/usr/bin/env python3
"""Hold the share of SLVT cells in a netlist or DEF to the specification's 32%.

Cells are the kit's standard cells other than taps, fill and decap; macros and hardened partitions are not cells.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files  # noqa: E402

LIMIT_PCT = 32.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def masters(path):
    if path.endswith((".def", ".def.gz")):
        layout = layout_files.Def(path)
        if "COMPONENTS" not in layout.sections:
            raise ValueError("no COMPONENTS section")
        return [c["master"] for c in layout.components]
    return [cell for _module, cell, _instance in layout_files.verilog_instances(path)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) or DEF files")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        try:
            names = masters(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: unreadable: {error}")
            failed += 1
            continue
        flavours = {}
        for name in names:
            match = STANDARD_CELL.search(name)
            if match and not PHYSICAL_ONLY.match(name):
                flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
        cells = sum(flavours.values())
        if cells == 0:
            print(f"FAIL {path}: no standard cells found")
            failed += 1
            continue
        share = 100.0 * flavours.get("SL", 0) / cells
        split = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
        verdict = "ok  " if share <= args.limit else "FAIL"
        print(f"{verdict} {path}: SLVT {share:.1f}% of {cells} cells (limit {args.limit:g}%; {split})")
        failed += share > args.limit
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
