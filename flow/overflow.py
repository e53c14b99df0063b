#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

report, regions_file = Path(sys.argv[1]), Path(sys.argv[2])
regions = []
for line in regions_file.read_text().splitlines():
    name, *box = line.split()
    if not name.startswith("block"):
        regions.append((name, *map(float, box)))
if not regions:
    sys.exit(f"overflow: no regions in {regions_file}")

overflow = defaultdict(int)
edges = defaultdict(int)
entry = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
text = report.read_text() if report.is_file() else sys.exit(f"overflow: {report} is missing")
count = 0
for match in entry.finditer(text):
    count += 1
    congestion = int(match[3])
    x = (float(match[4]) + float(match[6])) / 2
    y = (float(match[5]) + float(match[7])) / 2
    names = [name for name, x0, y0, x1, y1 in regions if x0 <= x <= x1 and y0 <= y <= y1]
    for name in names or ["elsewhere"]:
        overflow[name] += congestion
        edges[name] += 1
if count != text.count("violation type:"):
    sys.exit(f"overflow: parsed {count} of {text.count('violation type:')} entries in {report}")

print(f"{'region':20s} {'overflow':>9s} {'gcells':>7s}")
for name in [region[0] for region in regions] + ["elsewhere"]:
    print(f"{name:20s} {overflow[name]:9d} {edges[name]:7d}")
print(f"{'total':20s} {sum(overflow.values()):9d} {sum(edges.values()):7d}")
