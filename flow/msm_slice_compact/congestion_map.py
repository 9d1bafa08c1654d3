import argparse
import csv
import struct
import sys
import zlib
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("gcells")
parser.add_argument("--png", required=True)
parser.add_argument("--band", action="append", default=[],
                    help="name:x1:x2:y1:y2 in um; cells whose centre lies inside")
parser.add_argument("--pixel", type=int, default=4, help="gcells to a pixel, each way")
parser.add_argument("--adjustment", action="append", default=[],
                    help="layer:share of capacity that the router holds back")
args = parser.parse_args()

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
cells = defaultdict(list)
try:
    with open(args.gcells) as file:
        for row in csv.DictReader(file):
            cells[row["layer"]].append(row)
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"FAIL: cannot read {args.gcells}: {error}")
missing = [layer for layer in LAYERS if not cells[layer]]
if missing:
    sys.exit(f"FAIL: no gcells for {', '.join(missing)} in {args.gcells}")


# The router books the capacity that a layer adjustment holds back as usage,
# so that share is taken out of both.
held = {}
for item in args.adjustment:
    layer, share = item.split(":")
    held[layer] = float(share)


def booked(row):
    capacity = float(row["capacity"])
    used = float(row["usage"])
    share = held.get(row["layer"], 0.0)
    return max(0.0, used - share * capacity), (1 - share) * capacity


def usage(row):
    used, capacity = booked(row)
    if capacity == 0:
        return None if used == 0 else float("inf")
    return used / capacity


# BANDS
print(f"{'band':24} " + " ".join(f"{layer:>12}" for layer in LAYERS))
for band in args.band:
    name, *bounds = band.split(":")
    x1, x2, y1, y2 = map(float, bounds)
    figures = []
    for layer in LAYERS:
        used = capacity = 0
        shares = []
        for row in cells[layer]:
            x = float(row["x_um"]) + float(row["width_um"]) / 2
            y = float(row["y_um"]) + float(row["height_um"]) / 2
            if x1 <= x <= x2 and y1 <= y <= y2 and float(row["capacity"]) > 0:
                row_used, row_capacity = booked(row)
                used += row_used
                capacity += row_capacity
                shares.append(usage(row))
        shares.sort()
        high = shares[int(0.9 * (len(shares) - 1))] if shares else 0.0
        figures.append("-" if capacity == 0 else f"{100 * used / capacity:4.0f}%/{100 * high:4.0f}%")
    print(f"{name:24} " + " ".join(f"{figure:>12}" for figure in figures))
print("each band: usage over capacity of its gcells / their 90th percentile, by the global router, net of the")
print("layer adjustments; obstructions such as macros and straps count as usage")

# MAP
# One panel a layer, west to east, each pixel the mean of a square of
# gcells; green under 50%, through yellow at 80% to red at 100%, magenta
# over 100%, grey where the layer has no capacity.
xs = sorted({float(row["x_um"]) for row in cells["M2"]})
ys = sorted({float(row["y_um"]) for row in cells["M2"]})
column = {x: index // args.pixel for index, x in enumerate(xs)}
line = {y: index // args.pixel for index, y in enumerate(ys)}
columns = max(column.values()) + 1
lines = max(line.values()) + 1
gap = 4
width = len(LAYERS) * columns + (len(LAYERS) - 1) * gap
height = lines
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def colour(value):
    if value is None:
        return (200, 200, 200)
    if value > 1.0:
        return (220, 0, 220)
    if value < 0.5:
        return (0, int(120 + 135 * value / 0.5), 0)
    if value < 0.8:
        share = (value - 0.5) / 0.3
        return (int(255 * share), 255, 0)
    share = (value - 0.8) / 0.2
    return (255, int(255 * (1 - share)), 0)


for panel, layer in enumerate(LAYERS):
    sums = defaultdict(lambda: [0.0, 0.0])
    for row in cells[layer]:
        used, capacity = booked(row)
        total = sums[(column[float(row["x_um"])], line[float(row["y_um"])])]
        total[0] += used
        total[1] += capacity
    for (x, y), (used, capacity) in sums.items():
        value = None if capacity == 0 else used / capacity
        pixels[height - 1 - y][panel * (columns + gap) + x] = colour(value)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"map of {', '.join(LAYERS)} in {args.png}")
