#!/usr/bin/env python3
import argparse
import json
import sys

PARTITION_LIMIT_PCT = 1.0
TOP_LIMIT_PCT = 2.0
TOTAL_LIMIT_PCT = 3.0         # the specification's static drop per rail


def drop(path):
    with open(path) as handle:
        report = json.load(handle)
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ValueError("no ir_drop_pct figure")
    return float(value), report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser(description="Hold each level's reported static drop to its share of the limit.")
    parser.add_argument("--partition", default="build/signoff/itp_table/report.json", help="the partition's report")
    parser.add_argument("--top", default="build/signoff/nikau_itp/report.json", help="the top's report")
    args = parser.parse_args()

    failed = 0
    drops = {}
    for name, path, limit in (("partition", args.partition, PARTITION_LIMIT_PCT), ("top", args.top, TOP_LIMIT_PCT)):
        try:
            value, verdict = drop(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {path}: {error}")
            failed += 1
            continue
        drops[name] = value
        good = value <= limit
        failed += not good
        print(f"{'ok  ' if good else 'FAIL'} {name}: {value:.3f}% (limit {limit:g}%) in {path}, whose verdict is {verdict}")

    if len(drops) == 2:
        total = sum(drops.values())
        good = total <= TOTAL_LIMIT_PCT
        failed += not good
        print(f"{'ok  ' if good else 'FAIL'} sum: {total:.3f}% (limit {TOTAL_LIMIT_PCT:g}%)")
    else:
        print("FAIL sum: not every level has a figure")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
