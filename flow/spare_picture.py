#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import layout_files  # noqa: E402
from placement_picture import read_components  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

# CLASSES
# Drawn in this order, so that the spares lie over the cells around them.
CLASSES = [
    ("macro", 0xd8d8d8, 0x404040),
    ("cell", 0xcfdcea, 0xcfdcea),
    ("tie", 0xf09020, 0xa05000),
    ("gate", 0xe02020, 0x900000),
    ("flop", 0x2050e0, 0x002090),
]

# Sizes in pixels, for text and marks that read alike in both pictures
MARGIN = 12
LABEL = 11
MARK = 6
LEGEND_TEXT = 13
LEGEND_ROW = 22


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["itp_table", "nikau_itp"])
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes (repeatable)")
    parser.add_argument("--pixels", type=int, default=1000, help="width of the picture")
    parser.add_argument("--mark", type=float, default=1.6, help="smallest side of a spare's square in um")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            sys.exit(f"spare picture: {path} is missing")
    units, die, components = read_components(arguments.def_file)
    macros = layout_files.lef_macros(arguments.lef)
    sizes = {name: macro["size"] for name, macro in macros.items() if macro["size"]}
    missing = sorted({master for _name, master, _x, _y, _o in components if master not in sizes})
    if missing:
        sys.exit(f"spare picture: no LEF size for {len(missing)} masters, first {missing[0]}")

    # SPARES
    level = arguments.level
    spare = re.compile(rf"^spare_{level}_([a-z]+|c\d+)_\d+$")
    tie = re.compile(rf"^spare_{level}_([a-z]+|c\d+)_\d+_tie_\w+$")
    boxes = {}
    for name, master, x, y, orient in components:
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, kdb.Box(x, y, x + width, y + height))

    def class_of(name, master):
        if (macros[master]["class"] or "").startswith("BLOCK"):
            return "macro", None
        if master.startswith(PHYSICAL):
            return None, None
        match = spare.match(name)
        if match:
            return ("flop" if SCAN_FLOP.match(master) else "gate"), match.group(1)
        match = tie.match(name)
        if match:
            return "tie", match.group(1)
        return "cell", None

    classified = {name: (*class_of(name, master), box) for name, (master, box) in boxes.items()}
    counts = {key: 0 for key, _fill, _frame in CLASSES}
    centres = {}
    for key, group, box in classified.values():
        if key:
            counts[key] += 1
        if key in ("gate", "flop"):
            centres.setdefault(group, []).append(box.center())
    if not counts["gate"] + counts["flop"]:
        sys.exit(f"spare picture: {arguments.def_file} holds no spare_{level}_* gate or flop")
    for key, count in counts.items():
        print(f"spare picture: {key} {count}")
    print(f"spare picture: groups {len(centres)}")

    # SCALE
    # A rectangular DIEAREA is given by two corners only.
    if len(die) == 2:
        polygon = kdb.Polygon(kdb.Box(*die[0], *die[1]))
    else:
        polygon = kdb.Polygon([kdb.Point(x, y) for x, y in die])
    die_box = polygon.bbox()
    pixel = die_box.width() / units / (arguments.pixels - 2 * MARGIN)
    pixel_dbu = pixel * units
    mark = max(round(arguments.mark * units), round(MARK * pixel_dbu))

    # LAYOUT
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.create_layout(True)
    layout = view.cellview(cellview).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _fill, _frame) in enumerate(CLASSES)}
    outline = layout.layer(100, 0)
    leader = layout.layer(101, 0)
    backing = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    marks = []
    for key, _group, box in classified.values():
        if key in ("gate", "flop", "tie"):
            side = max(mark, box.width(), box.height())
            box = kdb.Box(side, side).moved(box.center().x, box.center().y)
            marks.append(box)
        if key:
            top.shapes(layers[key]).insert(box)
    points = list(polygon.each_point_hull())
    top.shapes(outline).insert(kdb.Path(points + [points[0]], round(2 * pixel_dbu)))

    # GROUP NAMES
    # Each name goes on a white patch at the free place nearest its group's
    # centre, inside the die, with a thin line back to the centre. A name
    # written over a small group would hide all of its marks.
    generator = kdb.TextGenerator.default_generator()

    def write(text, height, x, y):
        region = generator.text(text, layout.dbu, height * pixel)
        region.move(kdb.Point(x, y) - region.bbox().p1)
        top.shapes(text_layer).insert(region)

    taken = kdb.Region(marks)
    inside = kdb.Region(polygon)
    gap = round(2 * pixel_dbu)
    for group, centres_of_group in sorted(centres.items()):
        centre = kdb.Point(round(sum(point.x for point in centres_of_group) / len(centres_of_group)),
                           round(sum(point.y for point in centres_of_group) / len(centres_of_group)))
        text = generator.text(group, layout.dbu, LABEL * pixel)
        patch = text.bbox().enlarged(gap)
        step_x, step_y = patch.width() // 2, patch.height()
        places = sorted(((column * step_x, row * step_y) for column in range(-6, 7) for row in range(-8, 9)),
                        key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, -offset[1]))
        chosen = None
        for dx, dy in places:
            candidate = patch.moved(centre - patch.center()).moved(dx, dy)
            if (kdb.Region(candidate) - inside).is_empty() and (taken & kdb.Region(candidate)).is_empty():
                chosen = candidate
                break
        if chosen is None:
            print(f"spare picture: no free place for the name of group {group}, written at its centre")
            chosen = patch.moved(centre - patch.center())
        taken.insert(chosen)
        top.shapes(backing).insert(chosen)
        top.shapes(leader).insert(kdb.Path([centre, chosen.center()], gap // 2))
        write(group, LABEL, chosen.left + gap, chosen.bottom + gap)

    # LEGEND
    # The legend is placed in the die's notch, which holds no cells. A
    # rectangular die has none, and there the legend goes below the die and
    # the picture is made taller.
    macro_label = "partitions (itp_table)" if level == "nikau_itp" else "macros"
    rows = [
        ("macro", f"{macro_label}: {counts['macro']}"),
        ("cell", f"other standard cells: {counts['cell']}"),
        ("gate", f"spare gates: {counts['gate']}"),
        ("flop", f"spare flops (SDFH*): {counts['flop']}"),
        ("tie", f"spare tie cells: {counts['tie']}"),
        (None, f"spare groups: {len(centres)}"),
    ]
    notch = (kdb.Region(die_box) - kdb.Region(polygon)).merged()
    swatch = round(LEGEND_TEXT * pixel_dbu)
    row = round(LEGEND_ROW * pixel_dbu)
    if notch.is_empty():
        left = die_box.left + round(MARGIN * pixel_dbu)
        start = die_box.bottom - round(2 * MARGIN * pixel_dbu) - row
    else:
        space = max(notch.each(), key=lambda piece: piece.area()).bbox()
        left = space.left + round(2 * MARGIN * pixel_dbu)
        start = space.top - round(2 * MARGIN * pixel_dbu) - row
    for place, (key, label) in enumerate(rows):
        y = start - place * row
        if key:
            top.shapes(layers[key]).insert(kdb.Box(left, y, left + swatch, y + swatch))
        write(label, LEGEND_TEXT, left + round(1.6 * swatch), y)
    bottom = min(die_box.bottom, start - (len(rows) - 1) * row) - round(MARGIN * pixel_dbu)

    # PICTURE
    view.select_cell(top.cell_index(), cellview)
    view.max_hier()
    styles = [(layers[key], fill, frame) for key, fill, frame in CLASSES[:2]]
    styles += [(leader, 0x404040, 0x404040)]
    styles += [(layers[key], fill, frame) for key, fill, frame in CLASSES[2:]]
    styles += [(outline, 0x000000, 0x000000), (backing, 0xffffff, 0x808080), (text_layer, 0x000000, 0x000000)]
    for layer_index, fill, frame in styles:
        info = layout.get_info(layer_index)
        properties = klay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    frame = kdb.Box(die_box.left - round(MARGIN * pixel_dbu), bottom,
                    die_box.right + round(MARGIN * pixel_dbu), die_box.top + round(MARGIN * pixel_dbu))
    pixels_high = round(frame.height() / pixel_dbu)
    view.zoom_box(kdb.DBox(frame.left / units, frame.bottom / units, frame.right / units, frame.top / units))
    view.update_content()
    view.save_image(arguments.png_file, arguments.pixels, pixels_high)
    print(f"spare picture: {arguments.png_file} {arguments.pixels} x {pixels_high} pixels")


if __name__ == "__main__":
    main()
