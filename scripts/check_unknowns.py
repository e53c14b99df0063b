#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run the top's four-state bench for unknown control outputs.")
    parser.add_argument("--files", default="tb/nikau_itp_unknown_tb.f", help="file list of the RTL and the bench")
    parser.add_argument("--top", default="nikau_itp_unknown_tb")
    parser.add_argument("--simulator", required=True, help="command that runs a file list with a top module")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    command = args.simulator.split() + [args.files, args.top, "--seed", str(args.seed)]
    with open(args.log, "w") as handle:
        try:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            print(f"FAIL the simulation ran past 30 minutes; see {args.log}")
            return 1
    with open(args.log) as handle:
        text = handle.read()
    summary = re.search(r"^UNKNOWNS .*$", text, re.M)
    for line in re.findall(r"^.*is unknown.*$", text, re.M)[:20]:
        print(f"     {line.strip()}")
    if run.returncode == 0 and summary and re.search(r"^UNKNOWN CHECK PASS$", text, re.M):
        print(f"ok   {summary.group(0)} (seed {args.seed})")
        return 0
    print(f"FAIL {summary.group(0) if summary else 'no summary'}, exit {run.returncode}; see {args.log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
