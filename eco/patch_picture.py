"""Draw a functional ECO's routed block from the list of eco/patch_picture.tcl: macros, the density of placed cells, and the patch's
cells and nets in red.

Usage: python3 eco/patch_picture.py LIST PNG
"""
import struct
import sys
import zlib

PIXELS_PER_UM = 4
BACKGROUND = (20, 20, 30)
MACRO = (120, 150, 110)
PATCH = (230, 30, 30)
NET = (250, 140, 40)

source, target = sys.argv[1], sys.argv[2]
cells, macros, patches, nets = [], [], [], []
with open(source) as handle:
    for line in handle:
        kind, *values = line.split()
        numbers = [float(value) for value in values]
        if kind == "die":
            die = numbers
        elif kind == "macro":
            macros.append(numbers)
        elif kind == "cell":
            cells.append(numbers)
        elif kind == "patch":
            patches.append(numbers)
        elif kind == "net":
            nets.append(list(zip(numbers[0::2], numbers[1::2])))
        else:
            sys.exit(f"unread line of {source}: {line.strip()}")

width = round((die[2] - die[0]) * PIXELS_PER_UM)
height = round((die[3] - die[1]) * PIXELS_PER_UM)
pixels = [[BACKGROUND] * width for _ in range(height)]


def place(x, y):
    column = min(width - 1, max(0, int((x - die[0]) * PIXELS_PER_UM)))
    row = min(height - 1, max(0, height - 1 - int((y - die[1]) * PIXELS_PER_UM)))
    return column, row


def fill(box, colour, least=1):
    left, top = place(box[0], box[3])
    right, bottom = place(box[2], box[1])
    middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
    left, right = min(left, middle_x - least // 2), max(right, middle_x + least // 2)
    top, bottom = min(top, middle_y - least // 2), max(bottom, middle_y + least // 2)
    for row in range(max(0, top), min(height, bottom + 1)):
        for column in range(max(0, left), min(width, right + 1)):
            pixels[row][column] = colour


# cell density, grey by the share of each pixel's area that cells cover
area = [[0.0] * width for _ in range(height)]
for box in cells:
    column, row = place((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    area[row][column] += (box[2] - box[0]) * (box[3] - box[1]) * PIXELS_PER_UM * PIXELS_PER_UM
for row in range(height):
    for column in range(width):
        if area[row][column]:
            level = round(60 + 140 * min(1.0, area[row][column]))
            pixels[row][column] = (level, level, level)
for box in macros:
    fill(box, MACRO)
for points in nets:
    x0, y0 = points[0]
    for x1, y1 in points[1:]:
        steps = max(1, round(max(abs(x1 - x0), abs(y1 - y0)) * PIXELS_PER_UM))
        for step in range(steps + 1):
            column, row = place(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps)
            pixels[row][column] = NET
for box in patches:
    fill(box, PATCH, least=5)

raw = bytearray()
for row in pixels:
    raw.append(0)
    for pixel in row:
        raw.extend(pixel)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{target}: {len(patches)} patch cells, {len(nets)} patch nets, {len(macros)} macros, {len(cells)} other cells")
