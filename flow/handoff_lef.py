#!/usr/bin/env python3

import argparse
import os
import re
import sys

# The abstract blocks li1 to met4 over the whole die but for a notch around each signal pin, one spacing wide,
# so that the parent reaches the pins and nothing else. met5 stays open for the parent's grid, which joins the
# block's met5 straps, and is blocked only where the layout has a routing blockage on it (the keep-out). The
# supply pins keep their met5 shapes alone, since the parent joins the grid there.
BLOCKED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]
OPEN_LAYER = "met5"
SUPPLY_LAYER = "met5"


def fail(message):
    print(f"FAIL handoff_lef: {message}")
    sys.exit(1)


def read_blockages(path):
    if not os.path.isfile(path):
        fail(f"no blockage list {path}")
    die = None
    spacing = {}
    routing = []
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if not words:
            continue
        if words[0] == "spacing" and len(words) == 3:
            spacing[words[1]] = float(words[2])
        elif words[0] in ("die", "routing", "placement") and len(words) == 6:
            box = tuple(float(word) for word in words[2:])
            if words[0] == "die":
                die = box
            elif words[0] == "routing":
                routing.append((words[1], box))
        else:
            fail(f"unparsed line in {path}: {line.strip()}")
    if die is None or die[0] != 0 or die[1] != 0:
        fail(f"{path} gives no die with its origin at 0 0")
    for layer in BLOCKED_LAYERS:
        if layer not in spacing:
            fail(f"{path} gives no spacing for {layer}")
    return die, spacing, routing


def split_macro(lines):
    """Return the lines before the pins, the pins as (name, lines) and the lines after the obstructions."""
    head, pins, tail = [], [], []
    at = 0
    while at < len(lines) and not re.match(r"^\s*PIN\s", lines[at]):
        head.append(lines[at])
        at += 1
    while at < len(lines) and re.match(r"^\s*PIN\s", lines[at]):
        name = lines[at].split()[1]
        block = []
        while at < len(lines):
            block.append(lines[at])
            at += 1
            if re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", block[-1]):
                break
        else:
            fail(f"pin {name} has no end")
        pins.append((name, block))
    if at < len(lines) and re.match(r"^\s*OBS\s*$", lines[at]):
        while at < len(lines) and not re.match(r"^\s*END\s*$", lines[at]):
            at += 1
        at += 1
    tail = lines[at:]
    if not pins or not any(re.match(r"^\s*END\s+\S+", line) for line in tail):
        fail("cannot find the pins and the end of the macro")
    return head, pins, tail


def pin_shapes(block):
    shapes = []
    layer = None
    for line in block:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            if layer is None:
                fail("a pin shape without a layer")
            shapes.append((layer, tuple(float(value) for value in match.groups())))
        elif "POLYGON" in line:
            fail("cannot read a pin polygon")
    return shapes


def supply_pin(block):
    """The supply pin with its shapes on the supply layer alone."""
    output = []
    in_port = False
    for line in block:
        if re.match(r"^\s*PORT\s*$", line):
            in_port = True
            continue
        if in_port:
            if re.match(r"^\s*END\s*$", line):
                in_port = False
            continue
        output.append(line)
    shapes = [box for layer, box in pin_shapes(block) if layer == SUPPLY_LAYER]
    if not shapes:
        fail(f"{block[0].strip()} has no shape on {SUPPLY_LAYER}")
    port = ["    PORT\n", f"      LAYER {SUPPLY_LAYER} ;\n"]
    port += [f"        RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n" for box in sorted(set(shapes))]
    port.append("    END\n")
    return output[:-1] + port + output[-1:]


def blocked_rectangles(die, notches):
    """Rectangles that cover the die less the notches, by rows of a grid cut at every notch edge."""
    width, height = die[2], die[3]
    xs = sorted({0.0, width} | {value for box in notches for value in (box[0], box[2])})
    ys = sorted({0.0, height} | {value for box in notches for value in (box[1], box[3])})
    rows = []
    for bottom, top in zip(ys, ys[1:]):
        spans = []
        for left, right in zip(xs, xs[1:]):
            middle_x, middle_y = (left + right) / 2, (bottom + top) / 2
            free = any(box[0] < middle_x < box[2] and box[1] < middle_y < box[3] for box in notches)
            if free:
                continue
            if spans and spans[-1][1] == left:
                spans[-1][1] = right
            else:
                spans.append([left, right])
        rows.append((bottom, top, [tuple(span) for span in spans]))
    rectangles = []
    open_spans = {}
    for bottom, top, spans in rows:
        current = {}
        for span in spans:
            if span in open_spans:
                current[span] = open_spans.pop(span)
            else:
                current[span] = bottom
        for span, start in open_spans.items():
            rectangles.append((span[0], start, span[1], bottom))
        open_spans = current
        last_top = top
    for span, start in open_spans.items():
        rectangles.append((span[0], start, span[1], last_top))
    return sorted(rectangles)


def main():
    parser = argparse.ArgumentParser(description="Obstructions and supply pins of the block's abstract")
    parser.add_argument("--input", required=True)
    parser.add_argument("--blockages", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.input):
        fail(f"no abstract {arguments.input}")
    die, spacing, routing = read_blockages(arguments.blockages)
    lines = open(arguments.input, encoding="utf-8").read().splitlines(keepends=True)
    head, pins, tail = split_macro(lines)

    output = list(head)
    notches = {layer: [] for layer in BLOCKED_LAYERS}
    supplies = 0
    for name, block in pins:
        text = "".join(block)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", text):
            output += supply_pin(block)
            supplies += 1
            continue
        output += block
        for layer, box in pin_shapes(block):
            if layer not in notches:
                fail(f"pin {name} has a shape on {layer}, which the abstract does not block")
            gap = spacing[layer]
            grown = (max(0.0, box[0] - gap), max(0.0, box[1] - gap), min(die[2], box[2] + gap), min(die[3], box[3] + gap))
            if not (grown[0] == 0 or grown[1] == 0 or grown[2] == die[2] or grown[3] == die[3]):
                fail(f"pin {name} does not reach the die edge")
            notches[layer].append(grown)
    if supplies < 2:
        fail(f"{supplies} supply pins in {arguments.input}")

    output.append("  OBS\n")
    for layer in BLOCKED_LAYERS:
        output.append(f"    LAYER {layer} ;\n")
        for box in blocked_rectangles(die, notches[layer]):
            output.append(f"      RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n")
    kept = [box for layer, box in routing if layer == OPEN_LAYER]
    if kept:
        output.append(f"    LAYER {OPEN_LAYER} ;\n")
        for box in kept:
            output.append(f"      RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n")
    output.append("  END\n")
    output += tail
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.writelines(output)
    print(f"handoff_lef: {len(pins) - supplies} signal pins, {supplies} supply pins, {len(kept)} blockages on {OPEN_LAYER}")


if __name__ == "__main__":
    main()
