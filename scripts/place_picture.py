# Placement picture
import struct
import sys
import zlib

import numpy

SCALE = 3
COLORS = {
    "u_refbuf": (230, 159, 0), "u_rotator": (86, 180, 233), "u_filter": (0, 158, 115),
    "u_lockdet": (240, 228, 66), "u_sequencer": (0, 114, 178), "u_predictor": (213, 94, 0),
    "u_axil": (204, 121, 167), "u_regs": (170, 68, 153), "rest": (150, 150, 150), "memory": (60, 60, 60),
}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Read the cells
cells = []
with open(sys.argv[1]) as listing:
    for line in listing:
        kind, *box = line.split("\t")
        cells.append((kind, [float(value) for value in box]))
width = int(cells[0][1][2] * SCALE) + 1
height = int(cells[0][1][3] * SCALE) + 1
print(f"Drawing {len(cells) - 1} cells on {width} x {height} pixels")

# Paint standard cells first, then the memories with a light edge
trunk = [(box[0], box[1]) for kind, box in cells[1:] if kind == "trunk"]
cells = [cell for cell in cells if cell[0] != "trunk"]
pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
for layer in ("cells", "memory"):
    for kind, (x0, y0, x1, y1) in cells[1:]:
        if (kind == "memory") != (layer == "memory"):
            continue
        left, right = int(x0 * SCALE), max(int(x1 * SCALE), int(x0 * SCALE) + 1)
        top, bottom = height - max(int(y1 * SCALE), int(y0 * SCALE) + 1), height - int(y0 * SCALE)
        pixels[top:bottom, left:right] = COLORS[kind]
        if kind == "memory":
            pixels[top:bottom, left:left + 2] = pixels[top:bottom, right - 2:right] = (200, 200, 200)
            pixels[top:top + 2, left:right] = pixels[bottom - 2:bottom, left:right] = (200, 200, 200)

# Draw the clock trunk as a black line, north and then east between its stages, with a square at each stage
for (x0, y0), (x1, y1) in zip(trunk, trunk[1:]):
    for xa, ya, xb, yb in ((x0, y0, x0, y1), (x0, y1, x1, y1)):
        left, right = sorted((int(xa * SCALE), int(xb * SCALE)))
        low, high = sorted((int(ya * SCALE), int(yb * SCALE)))
        pixels[max(height - high - 2, 0):height - low + 2, max(left - 2, 0):right + 2] = (0, 0, 0)
for x, y in trunk[1:]:
    column, row = int(x * SCALE), height - int(y * SCALE)
    pixels[max(row - 6, 0):row + 6, max(column - 6, 0):column + 6] = (0, 0, 0)
pixels[0:2, :] = pixels[-2:, :] = pixels[:, 0:2] = pixels[:, -2:] = (0, 0, 0)
write_png(sys.argv[2], pixels)
print(f"Wrote {sys.argv[2]}")
