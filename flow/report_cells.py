#!/usr/bin/env python3
import re
import sys
from collections import Counter
from pathlib import Path

line_pattern = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
counts, areas = Counter(), Counter()
macros = flops = 0
rows = 0
for line in Path(sys.argv[1]).read_text().splitlines():
    match = line_pattern.match(line)
    if not match:
        continue
    count, area, cell = int(match[1]), float(match[2]), match[3]
    if cell == "cells":
        continue
    rows += 1
    if cell.endswith("_ASAP7_75t_R"):
        flavour = "RVT"
    elif cell.endswith("_ASAP7_75t_L"):
        flavour = "LVT"
    elif cell.endswith("_ASAP7_75t_SL"):
        flavour = "SLVT"
    else:
        flavour = "macro"
        macros += count
    counts[flavour] += count
    areas[flavour] += area
    if re.match(r"(DFF|SDF|ASYNC_DFF)", cell):
        flops += count
if rows == 0:
    sys.exit(f"report_cells: no cell rows in {sys.argv[1]}")

cells = sum(counts[flavour] for flavour in ("RVT", "LVT", "SLVT"))
print(f"cells {cells}")
print(f"macros {macros}")
print(f"flops {flops}")
print(f"cell_area_um2 {sum(areas[f] for f in ('RVT', 'LVT', 'SLVT')):.1f}")
print(f"macro_area_um2 {areas['macro']:.1f}")
for flavour in ("RVT", "LVT", "SLVT"):
    print(f"{flavour.lower()}_pct {100.0 * counts[flavour] / max(cells, 1):.1f}")
