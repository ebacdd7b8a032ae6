#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

# The flow streams port shapes on the pin datatype (16) only. A copy on the drawing datatype (20) in the top cell
# makes them metal, so that the chip's wires that end on them connect. Layers: li1 and met1 to met5.
LAYERS = [67, 68, 69, 70, 71, 72]
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser(description="Port shapes of the top cell copied to the drawing datatype")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.input):
        sys.exit(f"gds_pins: no GDS {arguments.input}")

    layout = db.Layout()
    layout.read(arguments.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pins: {arguments.input} has {len(tops)} top cells")
    top = tops[0]
    copied = 0
    for number in LAYERS:
        source = layout.find_layer(number, PIN)
        if source is None:
            continue
        target = layout.layer(number, DRAWING)
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    if copied == 0:
        sys.exit(f"gds_pins: {arguments.input} has no pin shape in {top.name}")
    layout.write(arguments.output)
    print(f"gds_pins: {copied} pin shapes of {top.name} copied to the drawing datatype in {arguments.output}")


if __name__ == "__main__":
    main()
