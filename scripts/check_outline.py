#!/usr/bin/env python3
"""Every shape of a level's GDS lies inside the die outline of its DEF."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import open_items  # noqa: E402


def die_outline(def_file):
    """The DIEAREA polygon in DEF units, and the units a micron."""
    units = None
    with open(def_file) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    raise ValueError(f"{def_file}: DIEAREA before UNITS")
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                if len(points) < 4:
                    raise ValueError(f"{def_file}: unreadable DIEAREA: {line.strip()}")
                return points, units
    raise ValueError(f"{def_file}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("def_file", help="the level's final DEF, for its die outline")
    args = parser.parse_args()
    report = open_items.Report(args.level, "outline")

    try:
        import klayout.db as db
        points, units = die_outline(args.def_file)
        layout = db.Layout()
        layout.read(args.gds)
    except (ImportError, OSError, ValueError, RuntimeError) as error:
        report.item(False, "inputs", str(error))
        return report.summary()
    cells = [cell for cell in layout.top_cells() if cell.name == args.level]
    if len(cells) != 1:
        report.item(False, "inputs", f"{args.gds}: no single top cell {args.level}")
        return report.summary()
    top = cells[0]

    # DEF units to GDS database units
    scale = 1.0 / (units * layout.dbu)
    die = db.Region(db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points]))
    outside = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index)) - die
        if region.count():
            info = layout.get_info(index)
            outside[f"{info.layer}/{info.datatype}"] = region
    shapes = sum(region.count() for region in outside.values())
    if outside:
        worst = max(max(box.width(), box.height()) for region in outside.values()
                    for box in (polygon.bbox() for polygon in region.each()))
        # the smaller side of each sliver is its depth outside the die
        depth = max(min(box.width(), box.height()) for region in outside.values()
                    for box in (polygon.bbox() for polygon in region.each())) * layout.dbu * 1000
        first = next(iter(outside.values())).bbox().transformed(db.CplxTrans(layout.dbu))
        text = (f"{shapes} shapes on layers {', '.join(sorted(outside))} lie outside the die, up to {depth:.0f} nm "
                f"deep and {worst * layout.dbu:.2f} um long, for example at {first}")
    else:
        text = f"every shape of {top.name} lies inside the die"
    report.item(not outside, "shapes", text)
    return report.summary()


if __name__ == "__main__":
    sys.exit(main())
