#!/usr/bin/env python3

import argparse
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
LIBRARY_DIR = "sky130A/libs.ref/sky130_fd_sc_hd/lib"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

# Drive is the number after the last underscore of a cell with an output, so decap_12 stays.
# Clock buffers and inverters are the families that begin with clkbuf or clkinv (clkinvlp too).
CLOCK_FAMILIES = re.compile(r"^(clkbuf|clkinv)")
WIDE_FAMILIES = re.compile(r"^(a41|o41|a311|o311|a2111|o2111)(o|oi|a|ai)_\d+$")
DELAY_FAMILIES = re.compile(r"^(dlygate|dlymetal)")
LOW_POWER_FAMILIES = re.compile(r"^lpflow_")
DRIVE = re.compile(r"_(\d+)$")

CELL_HEAD = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN_HEAD = re.compile(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')


class LibertyError(Exception):
    pass


def read_cells(path):
    """Return {cell name: set of output pin names} for one Liberty file."""
    if not os.path.isfile(path):
        raise LibertyError(f"{path}: no such Liberty file")
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    saw_library = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if not saw_library and line.strip() and not line.lstrip().startswith(("/*", "*", "//")):
                if not re.match(r"^\s*library\s*\(", line):
                    raise LibertyError(f"{path}:{number}: expected 'library (...)', found {line.strip()[:60]!r}")
                saw_library = True
            match = CELL_HEAD.match(line)
            if match and depth == 1:
                cell = match.group(1)
                cells[cell] = set()
                cell_depth = depth + 1
            match = PIN_HEAD.match(line)
            if match and cell is not None and depth == cell_depth:
                pin = match.group(1)
                pin_depth = depth + 1
            match = DIRECTION.match(line)
            if match and pin is not None and depth == pin_depth and match.group(1) == "output":
                cells[cell].add(pin)
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise LibertyError(f"{path}:{number}: unbalanced braces")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    if not saw_library:
        raise LibertyError(f"{path}: empty file")
    if depth != 0:
        raise LibertyError(f"{path}: file ends inside a group (depth {depth})")
    own = {name: pins for name, pins in cells.items() if name.startswith(PREFIX)}
    if not own:
        raise LibertyError(f"{path}: no {PREFIX}* cell found")
    return own


def reason(short, outputs):
    if LOW_POWER_FAMILIES.match(short):
        return "lpflow cell"
    if DELAY_FAMILIES.match(short):
        return "delay cell"
    if WIDE_FAMILIES.match(short):
        return "five-input AOI or OAI family"
    drive = DRIVE.search(short)
    if outputs and drive and int(drive.group(1)) >= 12 and not CLOCK_FAMILIES.match(short):
        return f"drive {drive.group(1)}"
    return None


def main():
    pdk_root = os.environ.get("PDK_ROOT", "")
    defaults = [os.path.join(pdk_root, LIBRARY_DIR, f"{PREFIX}{corner}.lib") for corner in CORNERS]
    parser = argparse.ArgumentParser(description="Don't-use list of the approved sky130_fd_sc_hd subset")
    parser.add_argument("--liberty", nargs="+", default=defaults, help="Liberty files (default: ss, tt and ff of the kit)")
    parser.add_argument("--output", default="build/flow/dont_use.txt", help="list of barred cells, one a line")
    parser.add_argument("--tcl", help="also write the list as a Tcl variable dont_use_cells")
    arguments = parser.parse_args()

    if not pdk_root and arguments.liberty == defaults:
        sys.exit("cell_list: PDK_ROOT is not set and no --liberty was given")

    cells = None
    try:
        for path in arguments.liberty:
            found = read_cells(path)
            if cells is None:
                cells = found
            elif set(found) != set(cells):
                missing = sorted(set(cells) ^ set(found))
                raise LibertyError(f"{path}: cell set differs from {arguments.liberty[0]} ({', '.join(missing[:5])})")
    except LibertyError as error:
        sys.exit(f"cell_list: {error}")

    barred = []
    for name in sorted(cells):
        why = reason(name[len(PREFIX):], cells[name])
        if why:
            barred.append((name, why))

    families = {"drive": 0, "five-input": 0, "delay": 0, "lpflow": 0}
    for _, why in barred:
        for key in families:
            if why.startswith(key):
                families[key] += 1
    if not all(families.values()):
        sys.exit(f"cell_list: a rule barred no cell ({families}); the Liberty is not the expected library")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("# generated by flow/cell_list.py\n")
        for name, why in barred:
            handle.write(f"{name}\n")
    if arguments.tcl:
        with open(arguments.tcl, "w", encoding="utf-8") as handle:
            handle.write("# generated by flow/cell_list.py\n")
            handle.write("set dont_use_cells {\n")
            for name, why in barred:
                handle.write(f"    {name}\n")
            handle.write("}\n")
    print(f"cell_list: {len(barred)} of {len(cells)} cells barred "
          f"({families['drive']} by drive, {families['five-input']} five-input, "
          f"{families['delay']} delay, {families['lpflow']} lpflow) -> {arguments.output}")


if __name__ == "__main__":
    main()
