import struct
import sys
import zlib

import numpy

dump_file, picture_file = sys.argv[1], sys.argv[2]
scale = int(sys.argv[3]) if len(sys.argv) > 3 else 2500

rows = [line.split() for line in open(dump_file)]
die = [int(value) for value in rows[0][1:5]]
width = (die[2] - die[0]) // scale + 1
height = (die[3] - die[1]) // scale + 1


def pixels(row):
    x0, y0, x1, y1 = (int(value) for value in row[1:5])
    return (max(0, x0 // scale), max(0, y0 // scale),
            min(width - 1, x1 // scale), min(height - 1, y1 // scale))


# cell area per pixel gives the density shading
density = numpy.zeros((height, width))
for row in rows:
    if row[0] == "cell":
        x0, y0, x1, y1 = (int(value) for value in row[1:5])
        column = (x0 + x1) // 2 // scale
        line = (y0 + y1) // 2 // scale
        if 0 <= column < width and 0 <= line < height:
            density[line, column] += (x1 - x0) * (y1 - y0) / scale / scale
density = numpy.clip(density, 0.0, 1.0)

image = numpy.empty((height, width, 3), numpy.uint8)
image[:, :, 0] = (255 * (1 - 0.85 * density)).astype(numpy.uint8)
image[:, :, 1] = image[:, :, 0]
image[:, :, 2] = (255 * (1 - 0.3 * density)).astype(numpy.uint8)


def outline(row, color):
    x0, y0, x1, y1 = pixels(row)
    image[y0, x0:x1 + 1] = color
    image[y1, x0:x1 + 1] = color
    image[y0:y1 + 1, x0] = color
    image[y0:y1 + 1, x1] = color


for row in rows:
    if row[0] == "blockage":
        outline(row, (255, 160, 0))
for row in rows:
    if row[0] == "macro":
        x0, y0, x1, y1 = pixels(row)
        image[y0:y1 + 1, x0:x1 + 1] = (120, 120, 120)
        outline(row, (0, 0, 0))
    elif row[0] == "core":
        outline(row, (0, 150, 0))
    elif row[0] == "pin":
        x0, y0, x1, y1 = pixels(row)
        image[max(0, y0 - 1):y1 + 2, max(0, x0 - 1):x1 + 2] = (220, 0, 0)
    elif row[0] == "spare":
        x0, y0, x1, y1 = pixels(row)
        image[y0:y1 + 1, x0:x1 + 1] = (200, 0, 200)

for row in rows:
    if row[0] == "marked":
        x0, y0, x1, y1 = pixels(row)
        image[max(0, y0 - 1):y1 + 2, max(0, x0 - 1):x1 + 2] = (0, 200, 200)

# north up
image = image[::-1]
raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
