import re
import struct
import sys
import zlib

import numpy

dump_file, def_file, picture_file = sys.argv[1], sys.argv[2], sys.argv[3]
scale = int(sys.argv[4]) if len(sys.argv) > 4 else 2500

rows = [line.split() for line in open(dump_file)]
die = [int(value) for value in rows[0][1:5]]
width = (die[2] - die[0]) // scale + 1
height = (die[3] - die[1]) // scale + 1

# routed signal wire per pixel, Metal2 to Metal5
# each pixel holds the wire length of its square over the length that its tracks (0.48 um and 0.42 um
# pitch, four layers) could hold, so 1.0 is every track used
points = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
usage = numpy.zeros((height, width))
in_nets = False
segments = 0
with open(def_file) as handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets or "Metal" not in line:
            continue
        found = points.findall(line)
        last = None
        for x_text, y_text in found:
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None:
                x0, x1 = sorted((last[0], x))
                y0, y1 = sorted((last[1], y))
                segments += 1
                if y0 == y1:
                    line_index = min(height - 1, max(0, y0 // scale))
                    for column in range(max(0, x0 // scale), min(width - 1, x1 // scale) + 1):
                        start = max(x0, column * scale)
                        end = min(x1, (column + 1) * scale)
                        usage[line_index, column] += max(0, end - start)
                else:
                    column = min(width - 1, max(0, x0 // scale))
                    for line_index in range(max(0, y0 // scale), min(height - 1, y1 // scale) + 1):
                        start = max(y0, line_index * scale)
                        end = min(y1, (line_index + 1) * scale)
                        usage[line_index, column] += max(0, end - start)
            last = (x, y)
if segments == 0:
    sys.exit("route_picture: no routed segments in " + def_file)
tracks = scale / 480.0 * 2 + scale / 420.0 * 2
usage = numpy.clip(usage / (tracks * scale), 0.0, 1.0)
print("route_picture: %d segments, mean usage %.1f%%, pixels over 50%%: %d"
      % (segments, 100 * usage.mean(), int((usage > 0.5).sum())))

# white to blue to red as the tracks fill
image = numpy.empty((height, width, 3), numpy.uint8)
low = numpy.clip(usage / 0.5, 0.0, 1.0)
high = numpy.clip((usage - 0.5) / 0.5, 0.0, 1.0)
image[:, :, 0] = (255 * (1 - low) + 220 * high).astype(numpy.uint8)
image[:, :, 1] = (255 * (1 - low)).astype(numpy.uint8)
image[:, :, 2] = (255 * (1 - high)).astype(numpy.uint8)


def outline(row, color):
    x0, y0, x1, y1 = (int(value) // scale for value in row[1:5])
    x1 = min(width - 1, x1)
    y1 = min(height - 1, y1)
    image[y0, x0:x1 + 1] = color
    image[y1, x0:x1 + 1] = color
    image[y0:y1 + 1, x0] = color
    image[y0:y1 + 1, x1] = color


for row in rows:
    if row[0] in ("macro", "core"):
        outline(row, (0, 0, 0) if row[0] == "macro" else (0, 150, 0))

# north up
image = image[::-1]
raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
