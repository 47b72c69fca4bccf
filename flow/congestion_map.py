"""Picture of global-route congestion over the outline and the blocks of a placed DEF."""
import re
import struct
import sys
import zlib

import numpy as np

report, def_file, picture = sys.argv[1:4]
scale = 2.0

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

width = int(die[2] * scale) + 1
height = int(die[3] * scale) + 1
load = np.zeros((height, width))

# Use over capacity, the worst of both directions, on every gcell reported
capacity = usage = None
for line in open(report):
    if "capacity:" in line:
        capacity = int(re.search(r"capacity:(\d+)", line)[1])
        usage = int(re.search(r"usage:(\d+)", line)[1])
    elif line.lstrip().startswith("bbox") and capacity:
        x1, y1, x2, y2 = map(float, re.findall(r"-?\d+\.\d+", line)[:4])
        ratio = usage / capacity
        rows = slice(int(y1 * scale), int(y2 * scale) + 1)
        cols = slice(int(x1 * scale), int(x2 * scale) + 1)
        load[rows, cols] = np.maximum(load[rows, cols], ratio)

image = np.full((height, width, 3), 255, dtype=np.uint8)
image[load > 1.0] = (250, 200, 60)
image[load > 1.5] = (230, 90, 30)
image[load > 2.5] = (150, 0, 0)

# Outlines of the blocks, sized from their LEF
sizes = {}
for name in ("harq_slice", "fakeram_256x64"):
    for lef in sys.argv[4:]:
        found = re.search(r"MACRO %s\b.*?SIZE (\S+) BY (\S+)" % name, open(lef).read(), re.S)
        if found:
            sizes[name] = (float(found[1]), float(found[2]))
for match in re.finditer(r"- \S+ (harq_slice|fakeram_256x64) \+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \)", text):
    if match[1] not in sizes:
        continue
    bw, bh = sizes[match[1]]
    x0, y0 = int(int(match[2]) / units * scale), int(int(match[3]) / units * scale)
    x1, y1 = min(width - 1, int(x0 + bw * scale)), min(height - 1, int(y0 + bh * scale))
    for x in (x0, x1):
        image[y0:y1 + 1, x] = (60, 60, 60)
    for y in (y0, y1):
        image[y, x0:x1 + 1] = (60, 60, 60)
image[[0, -1], :] = 0
image[:, [0, -1]] = 0
image = image[::-1]

raw = b"".join(b"\x00" + row.tobytes() for row in image)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    out.write(chunk(b"IEND", b""))
print(f"congestion map: {picture}, {int((load > 1.0).sum() / scale / scale)} um2 over capacity")
