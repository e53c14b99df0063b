#!/usr/bin/env python3
import re
import struct
import sys
import zlib
from pathlib import Path

report, regions_file, def_file, picture = map(Path, sys.argv[1:5])
scale = float(sys.argv[5]) if len(sys.argv) > 5 else 2.0   # pixels per um

# Die outline and blocks from the DEF
text = def_file.read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA([^;]*);", text)[1])]
xs = [x for x, _ in die]
ys = [y for _, y in die]
width_um = (max(xs) - min(xs)) / units
height_um = (max(ys) - min(ys)) / units
width, height = int(width_um * scale) + 1, int(height_um * scale) + 1
image = [[(0, 0, 0)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour, blend=False):
    for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        row = image[height - 1 - y]
        for x in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            row[x] = tuple(max(a, b) for a, b in zip(row[x], colour)) if blend else colour


# Placed blocks in grey, from the DEF's components with a size in the regions file
for line in regions_file.read_text().splitlines():
    name, *box = line.split()
    if name.startswith("block"):
        x0, y0, x1, y1 = map(float, box)
        fill(x0, y0, x1, y1, (60, 60, 60))

# Congested gcells: yellow at the limit, red at twice it
entry = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
count = 0
for match in entry.finditer(report.read_text()):
    count += 1
    capacity, usage = int(match[1]), int(match[2])
    ratio = min(usage / max(capacity, 1), 2.0)
    green = int(255 * max(0.0, 2.0 - ratio))
    fill(float(match[4]), float(match[5]), float(match[6]), float(match[7]), (255, min(green, 255), 0), blend=True)

raw = b"".join(b"\0" + bytes(channel for pixel in row for channel in pixel) for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
picture.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
print(f"congestion_map: {count} congested gcells drawn into {picture} ({width} x {height})")
