# =============================================================================
# congestion_image.py
# Routing demand map from the global route guides
# =============================================================================

import collections
import struct
import sys
import zlib

guide_file, image_file = sys.argv[1], sys.argv[2]

# Track pitches in um and the share that global routing may use
HORIZONTAL = {"Metal3": (0.42, 0.50), "Metal5": (0.42, 0.85)}
VERTICAL   = {"Metal2": (0.48, 0.35), "Metal4": (0.48, 0.85)}
DBU        = 1000

# -----------------------------------------------------------------------------
# Guides
# -----------------------------------------------------------------------------

boxes = []
with open(guide_file) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 5:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            boxes.append((x0, y0, x1, y1, fields[4]))

# A guide is one global routing cell wide across its direction, so the
# smallest side is the cell size.
cell = collections.Counter(min(box[2] - box[0], box[3] - box[1]) for box in boxes).most_common(1)[0][0]
columns = max(box[2] for box in boxes) // cell + 1
rows = max(box[3] for box in boxes) // cell + 1

demand = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, layer in boxes:
    if layer not in HORIZONTAL and layer not in VERTICAL:
        continue
    for row in range(y0 // cell, (y1 - 1) // cell + 1):
        for column in range(x0 // cell, (x1 - 1) // cell + 1):
            demand[row][column] += 1

# Capacity of one cell over all four layers, before blockages
size = cell / DBU
capacity = sum(size / pitch * share for pitch, share in list(HORIZONTAL.values()) + list(VERTICAL.values()))

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# Blue at no demand, through green and yellow, to red at the capacity and
# above. North is up.
def color(ratio):
    ratio = min(max(ratio, 0.0), 1.0)
    stops = [(0.0, (20, 20, 90)), (0.4, (30, 160, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if ratio <= high:
            weight = (ratio - low) / (high - low)
            return bytes(round(a + (b - a) * weight) for a, b in zip(low_color, high_color))
    return bytes(stops[-1][1])

scale = max(1, 800 // rows)
raw = bytearray()
for row in reversed(range(rows)):
    line = b"".join(color(demand[row][column] / capacity) * scale for column in range(columns))
    for _ in range(scale):
        raw += b"\x00" + line

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    image.write(chunk(b"IEND", b""))

print(f"{image_file}: {columns} x {rows} cells of {size:.2f} um, {len(boxes)} guides")
