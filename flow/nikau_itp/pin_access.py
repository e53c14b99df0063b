import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="open the partition abstract's obstructions at its pins for the top's router")
parser.add_argument("abstract", type=Path)
parser.add_argument("tech_lef", type=Path)
parser.add_argument("output", type=Path)
arguments = parser.parse_args()

# The widest spacing of each routing layer, since the obstruction is wide
# metal to the router.
spacing = {}
for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", arguments.tech_lef.read_text(), re.M | re.S):
    if not re.search(r"TYPE ROUTING", body):
        continue
    values = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+) ;", body, re.M)]
    table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*;", body, re.M)
    if table:
        values += [float(value) for value in re.findall(r"WIDTH [\d.]+ ([\d.]+)", table[0])]
    if values:
        spacing[name] = max(values)

text = arguments.abstract.read_text()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not size:
    sys.exit(f"pin access: no SIZE in {arguments.abstract}")
width, height = float(size[1]), float(size[2])

# PINS
pins = {}
for block in re.findall(r"^  PIN .*?^  END \S+", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", block):
        continue
    layer = None
    for line in block.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match[1]
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", line)
        if match and layer:
            pins.setdefault(layer, []).append(tuple(float(value) for value in match.groups()))

# HOLES
# Each signal pin gets an opening from the pin to the nearest edge of the
# block, one spacing wider than the pin on every side, so that the top's
# wire reaches it from outside on the pin's own layer without coming too
# near the obstruction.
def hole(rect, gap):
    x0, y0, x1, y1 = rect
    x0, y0, x1, y1 = x0 - gap, y0 - gap, x1 + gap, y1 + gap
    distances = {"south": rect[1], "north": height - rect[3], "west": rect[0], "east": width - rect[2]}
    side = min(distances, key=distances.get)
    if side == "south":
        y0 = 0.0
    elif side == "north":
        y1 = height
    elif side == "west":
        x0 = 0.0
    else:
        x1 = width
    return (x0, y0, x1, y1)


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [rect]
    pieces = []
    if d0 > y0:
        pieces.append((x0, y0, x1, d0))
    if d1 < y1:
        pieces.append((x0, d1, x1, y1))
    middle_low, middle_high = max(y0, d0), min(y1, d1)
    if c0 > x0:
        pieces.append((x0, middle_low, c0, middle_high))
    if c1 < x1:
        pieces.append((c1, middle_low, x1, middle_high))
    return pieces


# OBSTRUCTIONS
obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not obs:
    sys.exit(f"pin access: no OBS in {arguments.abstract}")
lines = []
opened = 0
layer = None
for line in obs[1].splitlines():
    match = re.match(r"\s*LAYER (\S+) ;", line)
    if match:
        layer = match[1]
        lines.append(line)
        continue
    match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;", line)
    if not match:
        sys.exit(f"pin access: unread obstruction line {line!r}")
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    # The abstract's obstructions reach 0.023 um past the block's edges.
    pieces = [(max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))]
    if layer in pins:
        gap = spacing.get(layer)
        if gap is None:
            sys.exit(f"pin access: no spacing for {layer} in {arguments.tech_lef}")
        for pin in pins[layer]:
            cut = hole(pin, gap)
            next_pieces = []
            for piece in pieces:
                next_pieces.extend(subtract(piece, cut))
            if len(next_pieces) != len(pieces):
                opened += 1
            pieces = next_pieces
    for piece in pieces:
        if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6:
            lines.append("     RECT  %.4f %.4f %.4f %.4f ;" % piece)

pin_count = sum(len(shapes) for shapes in pins.values())
if opened < pin_count:
    sys.exit(f"pin access: opened {opened} of {pin_count} pin shapes")
arguments.output.write_text(text[:obs.start(1)] + "\n".join(lines) + "\n" + text[obs.end(1):])
print(f"pin access: {opened} openings for {pin_count} pin shapes on {', '.join(sorted(pins))}, written to {arguments.output}")
