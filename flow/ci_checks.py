#!/usr/bin/env python3
import re
import sys
from pathlib import Path

REQUIRED = ("check_setup", "macros", "supply_pins", "grid_VDD", "grid_VSS")
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing|no objects)")

level = Path(sys.argv[1])
stages = sys.argv[2:]
faults = []

checks = level / "reports" / "checks.txt"
if not checks.is_file():
    sys.exit(f"ci_checks: {checks} is missing")
seen = {}
for line in checks.read_text().splitlines():
    name, _, rest = line.partition(" ")
    verdict = rest.split(" ", 1)[0]
    if verdict not in ("pass", "fail"):
        faults.append(f"unparsed line in {checks}: {line}")
        continue
    seen[name] = verdict
    if verdict == "fail":
        faults.append(f"{checks.name}: {line}")
for name in REQUIRED:
    if name not in seen:
        faults.append(f"{checks.name}: no line for {name}")

setup = level / "reports" / "check_setup.txt"
if not setup.is_file():
    faults.append(f"{setup} is missing")
elif setup.read_text().strip():
    faults.append(f"check_setup reports: {setup.read_text().strip().splitlines()[0]} ...")

for stage in stages:
    log = level / "logs" / f"{stage}.log"
    if not log.is_file():
        faults.append(f"{log} is missing")
        continue
    for line in log.read_text(errors="replace").splitlines():
        if UNMATCHED.search(line):
            faults.append(f"{log.name}: {line.strip()}")

for fault in faults:
    print(fault)
print(f"ci_checks: {level.name} through {stages[-1] if stages else 'nothing'}: {len(faults)} faults")
sys.exit(1 if faults else 0)
