#!/usr/bin/env python3
"""Picture of the ECO's cells on the routed top, from its DEF."""
import argparse
import os
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import layout_files  # noqa: E402
from placement_picture import read_components  # noqa: E402

# CLASSES
CLASSES = [
    ("partition", "partitions (itp_table)", 0xe4e4e4, 0x909090),
    ("old", "cells of release 1.3", 0xc8c8c8, 0xc8c8c8),
    ("gate", "new gates", 0xd02020, 0xd02020),
    ("register", "new registers", 0x2050d0, 0x2050d0),
    ("repair", "repair cells of the change", 0xe08000, 0xe08000),
]


def names(path):
    return {line.strip().replace("\\", "") for line in Path(path).read_text().splitlines() if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("folder", help="the ECO's build folder, with its lists of cells")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pixels", type=int, default=1000)
    parser.add_argument("--area", nargs=4, type=float, help="x0 y0 x1 y1 in um; the die by default")
    arguments = parser.parse_args()

    units, die, components = read_components(arguments.def_file)
    sizes = {name: macro["size"] for name, macro in layout_files.lef_macros(arguments.lef).items() if macro["size"]}
    registers = names(Path(arguments.folder) / "new_sinks.txt")
    new = names(Path(arguments.folder) / "new_cells.txt")
    repair = names(Path(arguments.folder) / "new_repair_cells.txt")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    layout = view.cellview(view.create_layout(True)).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _label, _fill, _frame) in enumerate(CLASSES)}
    outline = layout.layer(100, 0)
    counts = dict.fromkeys(layers, 0)
    drawn = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"eco picture: no LEF size for {master}")
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + width, y + height)
        if master == "itp_table":
            key = "partition"
        elif name in registers:
            key = "register"
        elif name in repair:
            key = "repair"
        elif name in new:
            key = "gate"
        else:
            key = "old"
        drawn.append((CLASSES.index(next(c for c in CLASSES if c[0] == key)), key, box))
    # The change is drawn last, over the cells around it, and each new cell
    # is widened to a micrometre so that it shows at the die's scale.
    for _order, key, box in sorted(drawn, key=lambda item: item[0]):
        if key in ("gate", "register", "repair"):
            box = box.enlarged(max(0, (units - box.width()) // 2), max(0, (units - box.height()) // 2))
        top.shapes(layers[key]).insert(box)
        counts[key] += 1
    polygon = kdb.Polygon([kdb.Point(x, y) for x, y in die])
    top.shapes(outline).insert(kdb.Path(list(polygon.each_point_hull()) + [polygon.point_hull(0)], units // 2))
    for key, count in counts.items():
        print(f"eco picture: {key} {count}")

    view.select_cell(top.cell_index(), 0)
    view.max_hier()
    for key, _label, fill, frame in CLASSES + [("outline", "", 0x000000, 0x000000)]:
        layer_index = outline if key == "outline" else layers[key]
        info = layout.get_info(layer_index)
        properties = klay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    if arguments.area:
        x0, y0, x1, y1 = arguments.area
    else:
        x0, y0 = 0.0, 0.0
        x1 = max(x for x, _y in die) / units
        y1 = max(y for _x, y in die) / units
    view.zoom_box(kdb.DBox(x0, y0, x1, y1))
    view.update_content()
    view.save_image(arguments.png_file, arguments.pixels, round(arguments.pixels * (y1 - y0) / (x1 - x0)))


if __name__ == "__main__":
    main()
