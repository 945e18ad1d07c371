#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import re
import struct
import zlib

# Read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--step", type=float, default=6.9, help="microns per pixel")
args = parser.parse_args()

# Read the die and the memories from the DEF
units = 1000.0
die = None
macros = []
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif "sky130_sram_" in line:
            match = re.search(r"- \S+ (sky130_sram_\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                macros.append((match.group(1), float(match.group(2)) / units, float(match.group(3)) / units, match.group(4)))
if die is None:
    raise SystemExit(f"congestion_map: no DIEAREA in {args.def_file}")
sizes = {"sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5), "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}

# Read the overflowing cells of the route
cells = []
with open(args.report) as handle:
    for line in handle:
        match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if match:
            cells.append([float(value) for value in match.groups()])
print(f"congestion_map: {len(macros)} memories, {len(cells)} congested cells")

# Paint the picture
width = int((die[2] - die[0]) / args.step) + 1
height = int((die[3] - die[1]) / args.step) + 1
pixels = [[(235, 235, 235)] * width for _ in range(height)]


def paint(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 / args.step)), min(height, int(y1 / args.step) + 1)):
        for column in range(max(0, int(x0 / args.step)), min(width, int(x1 / args.step) + 1)):
            pixels[height - 1 - row][column] = colour


for master, x, y, orientation in macros:
    macro_width, macro_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    paint(x, y, x + macro_width, y + macro_height, (150, 150, 170))
for x0, y0, x1, y1 in cells:
    paint(x0, y0, x1, y1, (220, 30, 30))

# Write the PNG
rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"congestion_map: wrote {args.out}, {width} x {height} pixels")
