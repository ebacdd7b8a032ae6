#!/usr/bin/env python3

import argparse
import os
import re
import sys

# The abstract is held to the routed DEF: its size, each signal pin's direction, layer, shape and edge, the met5
# shapes of the supply pins, and obstructions that cover every routing blockage and, on the layers that the
# block routes, the whole die but for openings next to the pins. An opening deeper than NOTCH_UM from every pin
# would let the parent route over the block's own wires.
ROUTED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
NOTCH_UM = 1.0


def fail(message):
    print(f"FAIL check_abstract: {message}")
    sys.exit(1)


def read_lef(path):
    if not os.path.isfile(path):
        fail(f"no abstract {path}")
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                fail(f"{path} holds more than one macro")
            macro = words[1]
        elif key == "SIZE" and pin is None:
            try:
                size = (float(words[1]), float(words[3]))
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read {line.strip()}")
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obstruction = True
            layer = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()}")
            if layer is None:
                fail(f"{path}:{number}: a shape without a layer")
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                fail(f"{path}:{number}: a shape outside a pin or the obstructions")
        elif key in ("POLYGON", "VIA"):
            fail(f"{path}:{number}: cannot read {key}")
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
        elif key == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if macro is None or size is None or not pins:
        fail(f"{path} has no macro with a size and pins")
    return macro, size, pins, obstructions


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    design = None
    units = None
    die = None
    pins = {}
    blockages = []
    met5_nets = []
    section = None
    statement = ""
    for line in open(path, encoding="utf-8", errors="replace"):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                if len(numbers) != 4:
                    fail(f"cannot read the die area of {path}: {stripped}")
                die = numbers
            for name in ("PINS", "BLOCKAGES", "NETS"):
                if re.match(name + r"\s+\d+\s*;", stripped):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "NETS":
            if re.search(r"\bmet5\b", stripped):
                met5_nets.append(stripped[:80])
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        if section == "PINS":
            read_def_pin(statement, pins, path)
        elif section == "BLOCKAGES":
            match = re.match(r"\s*-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                             statement)
            if match:
                blockages.append((match.group(1), tuple(float(value) for value in match.groups()[1:])))
            elif not re.match(r"\s*-\s+PLACEMENT\s", statement):
                fail(f"cannot read the blockage {statement.strip()[:80]}")
        statement = ""
    if design is None or units is None or die is None or not pins:
        fail(f"{path} lacks its design, units, die area or pins")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(round(value * scale, 3) for value in box)) for layer, box in pin["shapes"]]
    blockages = [(layer, tuple(round(value * scale, 3) for value in box)) for layer, box in blockages]
    return design, die, pins, blockages, met5_nets


def read_def_pin(statement, pins, path):
    head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not head:
        fail(f"cannot read the pin {statement.strip()[:80]}")
    name = head.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    pin = pins.setdefault(name, {"direction": direction.group(1) if direction else None,
                                 "use": use.group(1) if use else "SIGNAL", "shapes": []})
    for port in re.split(r"\+\s+PORT\b", statement)[1:]:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            fail(f"pin {name} has a port without a place")
        if place.group(3) != "N":
            fail(f"pin {name} is turned {place.group(3)}, which this check cannot read")
        x, y = float(place.group(1)), float(place.group(2))
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not shapes:
            fail(f"pin {name} has a port without a shape")
        for layer, left, bottom, right, top in shapes:
            pin["shapes"].append((layer, (x + float(left), y + float(bottom), x + float(right), y + float(top))))


def edge(box, size):
    sides = []
    if box[0] <= 0:
        sides.append("west")
    if box[2] >= size[0]:
        sides.append("east")
    if box[1] <= 0:
        sides.append("south")
    if box[3] >= size[1]:
        sides.append("north")
    return "+".join(sides) or "inside"


def uncovered(area, rectangles):
    """The parts of area that no rectangle covers, as grid cells."""
    xs = sorted({area[0], area[2]} | {value for box in rectangles for value in (box[0], box[2]) if area[0] < value < area[2]})
    ys = sorted({area[1], area[3]} | {value for box in rectangles for value in (box[1], box[3]) if area[1] < value < area[3]})
    cells = []
    for bottom, top in zip(ys, ys[1:]):
        middle_y = (bottom + top) / 2
        across = [box for box in rectangles if box[1] < middle_y < box[3]]
        for left, right in zip(xs, xs[1:]):
            middle_x = (left + right) / 2
            if not any(box[0] < middle_x < box[2] for box in across):
                cells.append((left, bottom, right, top))
    return cells


def near(cell, boxes, distance):
    return any(cell[0] >= box[0] - distance and cell[2] <= box[2] + distance and
               cell[1] >= box[1] - distance and cell[3] <= box[3] + distance for box in boxes)


def main():
    parser = argparse.ArgumentParser(description="The block's LEF abstract against its routed DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF written from the final database")
    arguments = parser.parse_args()

    macro, size, lef_pins, obstructions = read_lef(arguments.lef)
    design, die, def_pins, blockages, met5_nets = read_def(arguments.def_file)
    misses = []

    # SIZE
    if macro != design:
        misses.append(f"the abstract is of {macro}, the DEF of {design}")
    if die[0] != 0 or die[1] != 0:
        fail(f"the die of {arguments.def_file} does not start at 0 0")
    if abs(size[0] - die[2]) > 0.0005 or abs(size[1] - die[3]) > 0.0005:
        misses.append(f"size {size[0]} by {size[1]} um, die {die[2]} by {die[3]} um")

    # SIGNAL PINS
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(def_signals - lef_signals):
        misses.append(f"pin {name} is missing from the abstract")
    for name in sorted(lef_signals - def_signals):
        misses.append(f"pin {name} is not in the DEF")
    edges = {}
    for name in sorted(def_signals & lef_signals):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"]:
            misses.append(f"pin {name} is {ours['direction']} in the abstract and {theirs['direction']} in the DEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            misses.append(f"pin {name} has {ours['shapes'][:2]} in the abstract and {theirs['shapes'][:2]} in the DEF")
            continue
        for layer, box in ours["shapes"]:
            side = edge(box, size)
            if side == "inside":
                misses.append(f"pin {name} does not reach the edge")
            edges.setdefault((side, layer), []).append(name)

    # SUPPLY PINS
    supplies = {}
    for use in ("POWER", "GROUND"):
        theirs = [name for name, pin in def_pins.items() if pin["use"] == use]
        ours = [name for name, pin in lef_pins.items() if pin["use"] == use]
        if len(theirs) != 1 or sorted(theirs) != sorted(ours):
            misses.append(f"{use.lower()} pins {ours} in the abstract, {theirs} in the DEF")
            continue
        name = theirs[0]
        expected = sorted(set(box for layer, box in def_pins[name]["shapes"] if layer == SUPPLY_LAYER))
        found = sorted(set(box for layer, box in lef_pins[name]["shapes"]))
        other = sorted({layer for layer, box in lef_pins[name]["shapes"]} - {SUPPLY_LAYER})
        if not expected:
            misses.append(f"{name} has no {SUPPLY_LAYER} shape in the DEF")
        if found != expected or other:
            misses.append(f"{name} has {len(found)} shapes in the abstract (also on {other}), and {len(expected)} on "
                          f"{SUPPLY_LAYER} in the DEF")
        at_edges = sum(1 for box in expected if box[0] <= 0 or box[2] >= size[0])
        supplies[name] = (use, len(expected), at_edges)

    # OBSTRUCTIONS
    for layer, box in blockages:
        gaps = uncovered(box, obstructions.get(layer, []))
        if gaps:
            misses.append(f"the blockage on {layer} at {box} is not covered by the abstract ({len(gaps)} openings)")
    for layer in ROUTED_LAYERS:
        pins_here = [box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        gaps = uncovered((0.0, 0.0, size[0], size[1]), obstructions.get(layer, []))
        deep = [cell for cell in gaps if not near(cell, pins_here, NOTCH_UM)]
        if deep:
            misses.append(f"{layer} is open at {len(deep)} places away from every pin, first {deep[0]}")
    blocked_met5 = obstructions.get(SUPPLY_LAYER, [])
    if met5_nets:
        misses.append(f"{len(met5_nets)} signal wires on {SUPPLY_LAYER}, which the abstract leaves open: {met5_nets[0]}")

    for (side, layer), names in sorted(edges.items()):
        print(f"check_abstract: {len(names):3d} pins on the {side} edge on {layer}")
    for name, (use, count, at_edges) in sorted(supplies.items()):
        print(f"check_abstract: {name} ({use.lower()}) has {count} {SUPPLY_LAYER} shapes, {at_edges} at the west or east edge")
    print(f"check_abstract: size {size[0]} by {size[1]} um, {len(lef_signals)} signal pins, "
          f"{len(blockages)} routing blockages covered, {len(blocked_met5)} obstructions on {SUPPLY_LAYER}")
    for miss in misses:
        print(f"FAIL check_abstract: {miss}")
    print(f"check_abstract: {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
