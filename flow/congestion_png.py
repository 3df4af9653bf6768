import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
scale = 2

bins = []
with open(source) as handle:
    next(handle)
    for line in handle:
        x0, y0, x1, y1, value = (float(field) for field in line.split(","))
        bins.append((x0, y0, x1, y1, value))
step = min(x1 - x0 for x0, _, x1, _, _ in bins if x1 > x0)
width = round(max(b[2] for b in bins) / step)
height = round(max(b[3] for b in bins) / step)


# blue at 0%, through green and yellow, to red at 100% and above
def colour(value):
    stops = [(0, (20, 30, 120)), (40, (30, 160, 70)), (70, (240, 220, 40)), (90, (240, 120, 20)), (100, (200, 20, 20))]
    value = max(0.0, min(100.0, value))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


pixels = [[(0, 0, 0)] * width for _ in range(height)]
for x0, y0, x1, y1, value in bins:
    for row in range(round(y0 / step), round(y1 / step)):
        for column in range(round(x0 / step), round(x1 / step)):
            pixels[height - 1 - row][column] = colour(value)

raw = bytearray()
for row in pixels:
    for _ in range(scale):
        raw.append(0)
        for pixel in row:
            raw.extend(bytes(pixel) * scale)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    handle.write(chunk(b"IEND", b""))
print(f"{target}: {width} x {height} bins of {step} um, worst {max(b[4] for b in bins):.1f}%")
