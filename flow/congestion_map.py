#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib

# Overflow of each routing cell from the global router's congestion report, over the macros of the DEF. Red is
# horizontal overflow, green vertical; full colour at the given number of tracks. Macros are drawn in blue.
VIOLATION = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?congestion:(\d+)\s*\n\s*"
                       r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
MACRO = re.compile(r"-\s+(\S+)\s+(sky130_sram_\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of the global router's overflow")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--full", type=int, default=8, help="tracks of overflow drawn at full colour")
    args = parser.parse_args()

    text = open(args.def_file, encoding="utf-8").read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not die or not units:
        sys.exit(f"congestion_map: no die area or units in {args.def_file}")
    unit = int(units.group(1))
    width = int(int(die.group(3)) / unit / args.scale) + 1
    height = int(int(die.group(4)) / unit / args.scale) + 1
    pixels = [[[16, 16, 16] for _ in range(width)] for _ in range(height)]

    def paint(x0, y0, x1, y1, colour, add=False):
        for j in range(max(0, int(y0 / args.scale)), min(height, int(y1 / args.scale) + 1)):
            for i in range(max(0, int(x0 / args.scale)), min(width, int(x1 / args.scale) + 1)):
                pixel = pixels[height - 1 - j][i]
                for k in range(3):
                    pixel[k] = min(255, pixel[k] + colour[k]) if add else colour[k]

    macros = 0
    for match in MACRO.finditer(text):
        macro_width, macro_height = SIZES[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        x, y = int(match.group(3)) / unit, int(match.group(4)) / unit
        paint(x, y, x + macro_width, y + macro_height, (20, 30, 90))
        macros += 1
    if macros == 0:
        sys.exit(f"congestion_map: no SRAM in {args.def_file}")

    report = open(args.report, encoding="utf-8").read()
    items = VIOLATION.findall(report)
    if not items and "violation type" in report:
        sys.exit(f"congestion_map: unread lines in {args.report}")
    total = {"Horizontal": 0, "Vertical": 0}
    for kind, overflow, x0, y0, x1, y1 in items:
        level = min(255, int(255 * int(overflow) / args.full))
        colour = (level, 0, 0) if kind == "Horizontal" else (0, level, 0)
        paint(float(x0), float(y0), float(x1), float(y1), colour, add=True)
        total[kind] += int(overflow)
    write_png(args.output, pixels, width, height)
    print(f"congestion_map: {len(items)} routing cells over, horizontal {total['Horizontal']}, "
          f"vertical {total['Vertical']} tracks listed, {macros} macros")


if __name__ == "__main__":
    main()
