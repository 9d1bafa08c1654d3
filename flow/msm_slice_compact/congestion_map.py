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


def usage(row):
    tracks = int(row["tracks"])
    guides = int(row["guides"])
    if tracks == 0:
        return None if guides == 0 else float("inf")
    return guides / tracks


# BANDS
print(f"{'band':24} " + " ".join(f"{layer:>12}" for layer in LAYERS))
for band in args.band:
    name, *bounds = band.split(":")
    x1, x2, y1, y2 = map(float, bounds)
    figures = []
    for layer in LAYERS:
        guides = tracks = 0
        worst = 0.0
        for row in cells[layer]:
            x = float(row["x_um"]) + float(row["width_um"]) / 2
            y = float(row["y_um"]) + float(row["height_um"]) / 2
            if x1 <= x <= x2 and y1 <= y <= y2 and int(row["tracks"]) > 0:
                guides += int(row["guides"])
                tracks += int(row["tracks"])
                worst = max(worst, usage(row))
        figures.append("-" if tracks == 0 else f"{100 * guides / tracks:4.0f}%/{100 * worst:4.0f}%")
    print(f"{name:24} " + " ".join(f"{figure:>12}" for figure in figures))
print("each band: mean usage of its gcells / worst gcell, guides over raw tracks")

# MAP
# One panel a layer, west to east; green under 50%, through yellow at 80%
# to red at 100%, magenta over 100%, grey where the layer has no tracks.
xs = sorted({float(row["x_um"]) for row in cells["M2"]})
ys = sorted({float(row["y_um"]) for row in cells["M2"]})
column = {x: index for index, x in enumerate(xs)}
line = {y: index for index, y in enumerate(ys)}
scale = 2
gap = 4
panel_width = len(xs) * scale
width = len(LAYERS) * panel_width + (len(LAYERS) - 1) * gap
height = len(ys) * scale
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
    for row in cells[layer]:
        px = panel * (panel_width + gap) + column[float(row["x_um"])] * scale
        py = height - (line[float(row["y_um"])] + 1) * scale
        for dy in range(scale):
            for dx in range(scale):
                pixels[py + dy][px + dx] = colour(usage(row))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"map of {', '.join(LAYERS)} in {args.png}")
