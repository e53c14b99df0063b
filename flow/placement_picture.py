#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_files  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# CLASSES
# Drawn in this order, so that the repeaters and hold cells lie over the
# logic around them.
CLASSES = [
    ("partition", "partitions (itp_table)", 0xd8d8d8, 0x606060),
    ("hub", "hub cells", 0x3070d0, 0x3070d0),
    ("band", "band cells", 0x20a050, 0x20a050),
    ("channel", "channel and strip cells", 0x9060c0, 0x9060c0),
    ("broadcast", "broadcast repeaters (broadcast_*)", 0xe07010, 0xe07010),
    ("hold", "hold cells (hold*)", 0xd02020, 0xd02020),
]


def read_components(path):
    """Die polygon and (name, master, x, y, orient) of each placed component, in DEF units."""
    units = 1000
    die = None
    components = []
    inside = False
    pending = ""
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [(int(x), int(y)) for x, y in POINT.findall(line)]
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                pending += line
                if ";" in line:
                    item = pending.split()
                    pending = ""
                    match = PLACEMENT.search(" ".join(item))
                    if item[0] == "-" and match:
                        components.append((item[1].replace("\\", ""), item[2], int(match.group(2)),
                                           int(match.group(3)), match.group(4)))
    if die is None or not components:
        raise ValueError(f"{path}: no DIEAREA or no placed components")
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes (repeatable)")
    parser.add_argument("--partition", default="itp_table")
    parser.add_argument("--pixels", type=int, default=1000, help="width of the picture")
    arguments = parser.parse_args()

    units, die, components = read_components(arguments.def_file)
    sizes = {name: macro["size"] for name, macro in layout_files.lef_macros(arguments.lef).items() if macro["size"]}
    missing = sorted({master for _name, master, _x, _y, _o in components if master not in sizes})
    if missing:
        sys.exit(f"placement picture: no LEF size for {len(missing)} masters, first {missing[0]}")

    # REGIONS
    # The hub is the west column between the partitions below and above it,
    # and the band the east column between its top partition and the notch.
    boxes = {}
    for name, master, x, y, orient in components:
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, kdb.Box(x, y, x + width, y + height))
    partitions = {name: box for name, (master, box) in boxes.items() if master == arguments.partition}
    if len(partitions) != 8:
        sys.exit(f"placement picture: expected 8 partitions, found {len(partitions)}")
    notch_y = min(y for x, y in die if 0 < y < max(py for _px, py in die))
    west_x = min(box.left for box in partitions.values())
    west = sorted((box for box in partitions.values() if box.left == west_x), key=lambda box: box.bottom)
    east = sorted((box for box in partitions.values() if box.left != west_x), key=lambda box: box.bottom)
    gap = max(range(len(west) - 1), key=lambda index: west[index + 1].bottom - west[index].top)
    hub = kdb.Box(west[gap].left, west[gap].top, west[gap].right, west[gap + 1].bottom)
    band = kdb.Box(east[-1].left, east[-1].top, east[-1].right, notch_y)

    def class_of(name, master, box):
        if master == arguments.partition:
            return "partition"
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            return None
        if name.startswith("broadcast_"):
            return "broadcast"
        if name.startswith("hold"):
            return "hold"
        if hub.contains(box.center()):
            return "hub"
        if band.contains(box.center()):
            return "band"
        return "channel"

    # LAYOUT
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.create_layout(True)
    layout = view.cellview(cellview).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _label, _fill, _frame) in enumerate(CLASSES)}
    outline = layout.layer(100, 0)
    legend = layout.layer(101, 0)
    counts = dict.fromkeys(layers, 0)
    for name, (master, box) in boxes.items():
        key = class_of(name, master, box)
        if key:
            top.shapes(layers[key]).insert(box)
            counts[key] += 1
    counts["partition"] = len(partitions)
    polygon = kdb.Polygon([kdb.Point(x, y) for x, y in die])
    top.shapes(outline).insert(kdb.Path(list(polygon.each_point_hull()) + [polygon.point_hull(0)], units // 2))

    # The legend sits in the notch, which holds none of the block's cells.
    right = max(x for x, _y in die)
    height = max(y for _x, y in die)
    row = 12 * units
    generator = kdb.TextGenerator.default_generator()
    left = max(x for x, y in die if y == height) + 12 * units
    for place, (key, label, _fill, _frame) in enumerate(CLASSES):
        y = height - (place + 2) * row
        top.shapes(layers[key]).insert(kdb.Box(left, y, left + 8 * units, y + 8 * units))
        text = generator.text(f"{label}: {counts[key]}", layout.dbu, 6.0)
        top.shapes(legend).insert(text.moved(left + 12 * units, y))
    for key, count in counts.items():
        print(f"placement picture: {key} {count}")
    print(f"placement picture: hub {hub}, band {band} (DEF units)")

    # PICTURE
    view.select_cell(top.cell_index(), cellview)
    view.max_hier()
    styles = [(layers[key], fill, frame) for key, _label, fill, frame in CLASSES]
    styles += [(outline, 0x000000, 0x000000), (legend, 0x000000, 0x000000)]
    for layer_index, fill, frame in styles:
        info = layout.get_info(layer_index)
        properties = klay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    margin = 4.0
    view.zoom_box(kdb.DBox(-margin, -margin, right / units + margin, height / units + margin))
    pixels_high = round(arguments.pixels * (height / units + 2 * margin) / (right / units + 2 * margin))
    view.update_content()
    view.save_image(arguments.png_file, arguments.pixels, pixels_high)


if __name__ == "__main__":
    main()
