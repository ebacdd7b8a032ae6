#!/usr/bin/env python3

import argparse
import os
import re
import sys

# Hold repair names each buffer that it adds hold<N>. Their area is held to a share of the standard-cell area,
# which counts every placed cell but macros, taps, fill and decap.
LIMIT = 0.08
HOLD_NAME = re.compile(r"^hold\d+$")
NOT_CELLS = re.compile(r"__(tapvpwrvgnd|fill|decap)")


def fail(message):
    print(f"FAIL check_hold_buffers: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        name = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("the LEF files give no cell size")
    return sizes


def read_components(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path, encoding="utf-8", errors="replace").read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)
    if not components:
        fail(f"{path} holds no component")
    return components


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Hold-buffer share of the cell area of a routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")])
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in read_components(arguments.def_file):
        if not master.startswith("sky130_fd_sc_hd__") or NOT_CELLS.search(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        area = sizes[master][0] * sizes[master][1]
        cell_area += area
        if HOLD_NAME.match(name):
            if not re.search(r"__(clk)?(dly)?buf", master):
                fail(f"{name} is named as a hold buffer but is a {master}")
            hold_area += area
            hold_count += 1
    if cell_area == 0.0:
        fail("no standard cell found")
    share = hold_area / cell_area
    verdict = "PASS" if share < LIMIT else "FAIL"
    print(f"{verdict} hold buffers: {hold_count} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 cell area, "
          f"{100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
    sys.exit(0 if share < LIMIT else 1)


if __name__ == "__main__":
    main()
