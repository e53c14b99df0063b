#!/usr/bin/env python3
"""Run the partition's floorplan check on a placed DEF and on two copies of it with the core one row pair off.

The core is the box that the rows cover. The unchanged DEF must pass the utilization item. A copy without its two
highest rows has a core one pair short, so its start lies above 52% and must fail; a copy with two more rows above
the highest lies more than one pair's share below 52% and must fail too. The open list is left out (an empty one is
read), so that a listed row can't turn a failure into OPEN.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
EMPTY_LIST = ROOT / "tests" / "cases" / "open_items" / "empty.txt"
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$")


def rows_of(lines):
    found = []
    for index, line in enumerate(lines):
        match = ROW.match(line.strip())
        if match:
            found.append((index, match))
    if len(found) < 4:
        raise ValueError(f"only {len(found)} rows found")
    return found


def short_core(lines):
    """Drop the two highest rows."""
    rows = rows_of(lines)
    top = sorted({int(m.group(4)) for _, m in rows})[-2:]
    dropped = {index for index, match in rows if int(match.group(4)) in top}
    return [line for index, line in enumerate(lines) if index not in dropped]


def tall_core(lines):
    """Add two rows above the highest, of the same length and site."""
    rows = rows_of(lines)
    heights = sorted({int(m.group(4)) for _, m in rows})
    pitch = heights[1] - heights[0]
    index, match = max(rows, key=lambda row: int(row[1].group(4)))
    name, site, x, y, orient, count, step = match.groups()
    flip = {"N": "FS", "FS": "N"}
    added = []
    for number, orientation in ((1, flip.get(orient, orient)), (2, orient)):
        added.append(f"ROW {name}_test{number} {site} {x} {int(y) + number * pitch} {orientation} DO {count} BY 1 "
                     f"STEP {step} 0 ;\n")
    return lines[:index + 1] + added + lines[index + 1:]


def utilization_line(def_file, synth, tech):
    env = dict(os.environ, OPEN_ITEMS=str(EMPTY_LIST))
    run = subprocess.run([sys.executable, str(CHECK), "itp_table", str(def_file), "--synth", str(synth), "--tech", tech],
                         capture_output=True, text=True, env=env, timeout=600, cwd=ROOT)
    for line in run.stdout.splitlines():
        if re.match(r"^(ok  |FAIL|OPEN) utilization:", line):
            return line
    raise ValueError(f"no utilization item in the check's output (exit {run.returncode}): {run.stderr.strip()[-300:]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the partition's placed or final DEF")
    parser.add_argument("--synth", required=True, help="the partition's synthesized netlist")
    parser.add_argument("--tech", default="build/tech/tech.mk")
    parser.add_argument("--work", required=True, help="a folder for the damaged copies")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = Path(args.def_file).read_text().splitlines(keepends=True)
    cases = [("whole", lines, "ok  "), ("short", short_core(lines), "FAIL"), ("tall", tall_core(lines), "FAIL")]
    failed = 0
    for name, text, wanted in cases:
        path = work / f"{name}.def"
        path.write_text("".join(text))
        try:
            line = utilization_line(path, args.synth, args.tech)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        good = line.startswith(wanted)
        print(f"{'ok  ' if good else 'FAIL'} {name}: wanted {wanted.strip()}, got {line}")
        failed += not good
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
