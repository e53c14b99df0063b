#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROW = re.compile(r"(\S+)(?: \(([^)]*)\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"(max_delay/setup group .+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.|\s*)$")


def pattern_regex(pattern):
    # A star or question mark never crosses the pin separator, so a register
    # pattern can't reach a port of the same name.
    text = re.escape(pattern).replace(r"\*", "[^/]*").replace(r"\?", "[^/]")
    return re.compile(text + "$")


def read_edges(path, level, errors):
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 3:
            errors.append(f"{path}:{number}: expected a level, a group and patterns")
            continue
        if words[0] == level:
            groups.setdefault(words[1], []).extend(words[2:])
    return groups


def read_raw(path, errors):
    level = None
    endpoints = []
    spares = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind, _, rest = line.partition(" ")
        words = rest.split()
        if kind == "LEVEL" and len(words) == 2:
            level = words[0]
        elif kind == "ENDPOINT" and len(words) == 2:
            slack = math.inf if words[1] == "INF" else float(words[1])
            endpoints.append((words[0], slack))
        elif kind == "SPARE_GROUP" and len(words) == 7:
            group, source, count, x, y, cells, pins = words
            spares.append({"group": group, "source": source, "spares": int(count), "x": float(x), "y": float(y),
                           "cells": int(cells), "pins": int(pins), "paths": []})
        elif kind == "REPORT" and spares:
            row = ROW.match(rest)
            if row:
                spares[-1]["paths"].append((float(row.group(5)), row.group(1)))
            elif not HEADER.match(rest):
                errors.append(f"{path}:{number}: unparsed report line: {rest}")
        elif kind == "SPARE_END" and spares and words == [spares[-1]["group"]]:
            pass
        elif kind == "SPARE_NAME":
            errors.append(f"{path}:{number}: spare cell {rest} has no group and number in its name")
        elif kind == "END" and not words:
            ended = True
        else:
            errors.append(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        errors.append(f"{path}: no END line, the timer stopped early")
    return level, endpoints, spares


def slack_text(slack):
    return "none" if math.isinf(slack) else f"{slack:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", type=Path)
    parser.add_argument("--edges", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    errors = []
    for path in (args.raw, args.edges):
        if not path.is_file():
            sys.exit(f"edge_slack: {path} is missing")
    level, endpoints, spares = read_raw(args.raw, errors)
    if level is None:
        sys.exit(f"edge_slack: {args.raw} names no level")
    groups = read_edges(args.edges, level, errors)
    if not groups:
        errors.append(f"{args.edges}: no group for {level}")
    if not endpoints:
        errors.append(f"{args.raw}: no endpoints")

    # ENDPOINTS BY GROUP
    compiled = {group: [(pattern, pattern_regex(pattern)) for pattern in patterns]
                for group, patterns in groups.items()}
    hits = {pattern: 0 for patterns in groups.values() for pattern in patterns}
    members = {group: [] for group in groups}
    unplaced = []
    for name, slack in endpoints:
        owners = []
        for group, patterns in compiled.items():
            matched = [pattern for pattern, regex in patterns if regex.match(name)]
            for pattern in matched:
                hits[pattern] += 1
            if matched:
                owners.append(group)
        if len(owners) == 1:
            members[owners[0]].append((slack, name))
        elif owners:
            errors.append(f"{name} falls in more than one group: {' '.join(owners)}")
        else:
            unplaced.append(name)
    for pattern, count in hits.items():
        if count == 0:
            errors.append(f"pattern {pattern} matches no endpoint of {level}")
    for name in unplaced[:20]:
        errors.append(f"{name} falls in no group")
    if len(unplaced) > 20:
        errors.append(f"{len(unplaced) - 20} more endpoints fall in no group")

    # TABLES
    lines = [f"Setup slack of {level} at SS, func mode (ps)", ""]
    lines.append(f"{'group':<18} {'endpoints':>9} {'timed':>6} {'failing':>7} {'worst':>8}  worst endpoint")
    for group, entries in members.items():
        timed = [entry for entry in entries if not math.isinf(entry[0])]
        failing = sum(1 for slack, _ in timed if slack < 0)
        worst_slack, worst_name = min(timed) if timed else (math.inf, "-")
        lines.append(f"{group:<18} {len(entries):>9} {len(timed):>6} {failing:>7} {slack_text(worst_slack):>8}  {worst_name}")
        if not entries:
            errors.append(f"group {group} holds no endpoint")
        elif not timed:
            errors.append(f"group {group} has no timed endpoint")
    lines.append(f"{'all':<18} {len(endpoints):>9}")

    lines += ["", "Spare groups: worst setup slack through the cells within the radius of the centre (ps)", ""]
    lines.append(f"{'spare group':<18} {'source':<6} {'spares':>6} {'x um':>7} {'y um':>7} {'cells':>6} {'pins':>6} "
                 f"{'worst':>8}  endpoint")
    for spare in spares:
        worst_slack, worst_name = min(spare["paths"]) if spare["paths"] else (math.inf, "-")
        lines.append(f"{spare['group']:<18} {spare['source']:<6} {spare['spares']:>6} {spare['x']:>7.1f} "
                     f"{spare['y']:>7.1f} {spare['cells']:>6} {spare['pins']:>6} {slack_text(worst_slack):>8}  {worst_name}")
    if not spares:
        errors.append(f"{level} has no spare group and no centre was given")

    table = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(table)
    print(table, end="")
    for error in errors:
        print(f"edge_slack: {error}", file=sys.stderr)
    if errors:
        sys.exit(f"edge_slack: {len(errors)} errors for {level}")


if __name__ == "__main__":
    main()
