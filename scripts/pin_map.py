#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import Counter

UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_pins(path):
    """Die polygon and pin shapes of a DEF, read up to the end of its PINS section."""
    units = 1000
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(UNITS.search(line).group(1))
            elif words[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pin = {"name": words[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "shapes": [],
                       "origin": None, "orient": "N"}
                pins.append(pin)
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
            elif in_pins and pin is not None and "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in POINT.findall(line)][:2]
                pin["shapes"].append((layer, x0, y0, x1, y1))
            elif in_pins and pin is not None and words[1:2] in (["PLACED"], ["FIXED"]):
                x, y = POINT.findall(line)[0]
                pin["origin"] = (int(x), int(y))
                pin["orient"] = line.split(")")[1].split()[0]
    if die is None or not pins:
        raise ValueError(f"{path}: no DIEAREA or no PINS")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return units, die, pins


def turned(orient, x, y):
    """A pin shape's offset in the die's frame, for the orientations that the placer writes."""
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def edge_of(box, die):
    """The die edge that a pin shape touches, by compass side of the edge's outward normal."""
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by) and ax in (x0, x1):
            inside_east = any(px > ax for px, _ in die)
            inside_west = any(px < ax for px, _ in die)
            side = "west" if ax == min(px for px, _ in die) else "east"
            if inside_east and inside_west:
                side = "notch"
            return side
        if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx) and ay in (y0, y1):
            side = "south" if ay == min(py for _, py in die) else "north"
            if any(py > ay for _, py in die) and any(py < ay for _, py in die):
                side = "notch"
            return side
    return "area"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--target", required=True, help="make target named in the file's header")
    parser.add_argument("--source-name", help="name of the DEF in the header (default: its path)")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()

    rows = []
    for pin in pins:
        if pin["origin"] is None:
            sys.exit(f"pin map: {pin['name']} is not placed")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            (ax, ay), (bx, by) = turned(pin["orient"], x0, y0), turned(pin["orient"], x1, y1)
            box = (pin["origin"][0] + min(ax, bx), pin["origin"][1] + min(ay, by),
                   pin["origin"][0] + max(ax, bx), pin["origin"][1] + max(ay, by))
            edge = edge_of(box, die) if pin["use"] == "SIGNAL" else "area"
            rows.append((pin["name"], pin["direction"].lower(), pin["use"].lower(), edge, layer,
                         (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units,
                         (box[2] - box[0]) / units, (box[3] - box[1]) / units))

    # Signal pins on no outer edge, or on the notch, are errors of the floorplan.
    stray = [row[0] for row in rows if row[2] == "signal" and row[3] in ("area", "notch")]
    if stray:
        sys.exit(f"pin map: {len(stray)} signal pins off the outer edges, first {stray[0]}")

    order = {"west": 0, "south": 1, "north": 2, "east": 3, "area": 4}
    rows.sort(key=lambda row: (order[row[3]], row[4] if row[2] != "signal" else "", row[6] if row[3] in ("west", "east")
                               else row[5], row[0]))
    source = arguments.source_name or arguments.def_file
    with open(arguments.csv_file, "w") as out:
        out.write(f"# generated by scripts/pin_map.py (make {arguments.target}) from {source}, "
                  f"sha256 {digest[:16]}; do not edit\n")
        out.write("# positions are shape centres in um from the die's lower left corner\n")
        out.write("pin,direction,use,edge,layer,x_um,y_um,width_um,height_um\n")
        for name, direction, use, edge, layer, x, y, width, height in rows:
            out.write(f"{name},{direction},{use},{edge},{layer},{x:.3f},{y:.3f},{width:.3f},{height:.3f}\n")

    counts = Counter((row[3], row[4]) for row in rows if row[2] == "signal")
    supplies = Counter((row[0], row[4]) for row in rows if row[2] != "signal")
    summary = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items()))
    supply_summary = ", ".join(f"{name} {layer} {count}" for (name, layer), count in sorted(supplies.items()))
    print(f"pin map {os.path.basename(arguments.csv_file)}: {sum(counts.values())} signal pin shapes ({summary}); "
          f"supply shapes {supply_summary}")


if __name__ == "__main__":
    main()
