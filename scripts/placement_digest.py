#!/usr/bin/env python3
import argparse
import hashlib
import re
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("placement digest: no COMPONENTS section")
    rows = []
    for entry in re.split(r"(?m)^(?=\s*-\s)", section.group(2)):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            raise SystemExit(f"placement digest: unparsed component: {entry.strip()[:80]}")
        name, master, rest = match.groups()
        place = PLACED.search(rest)
        if not place:
            raise SystemExit(f"placement digest: {name} is not placed")
        status, x, y, orientation = place.groups()
        rows.append(f"{name} {master} {x} {y} {orientation} {status}")
    if len(rows) != int(section.group(1)):
        raise SystemExit(f"placement digest: {len(rows)} components read, the section declares {section.group(1)}")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description="instance, master, position and orientation of every placed "
                                     "component of a DEF, sorted, with their SHA-256 sum")
    parser.add_argument("def_file")
    parser.add_argument("out")
    arguments = parser.parse_args()

    rows = components(Path(arguments.def_file).read_text())
    text = "\n".join(rows) + "\n"
    Path(arguments.out).write_text(text)
    print(f"placement digest: {len(rows)} components, sha256 {hashlib.sha256(text.encode()).hexdigest()}")


if __name__ == "__main__":
    main()
