#!/usr/bin/env python3

import argparse
import os
import re
import sys

# The LEF copies gain an antenna gate area on each input pin, which the kit's LEF lacks. The Liberty copies
# lose the 0.04 ns slew limit of the address and mask pins, which no cell meets and which stops repair.
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
LIBERTY_SUFFIX = "_TT_1p8V_25C.lib"
ANTENNA = "      ANTENNAGATEAREA 0.06 ;\n"

# The layout technology copy streams the metal fill of each routing layer to the kit's fill layer (datatype 28
# of the mask layer), where the stock file leaves the names unmapped.
TECH_FILE = "platforms/sky130hd/sky130hd.lyt"
FILL_LAYERS = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}
SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def copy_lef(source, target):
    lines = open(source, encoding="utf-8").read().splitlines(keepends=True)
    output = []
    inputs = 0
    pin = None
    for line in lines:
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        output.append(line)
        if pin and re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            output.append(ANTENNA)
            inputs += 1
            pin = None
    if inputs == 0:
        sys.exit(f"macro_views: {source} has no input pin")
    if any("ANTENNAGATEAREA" in line for line in lines):
        sys.exit(f"macro_views: {source} already states antenna values")
    with open(target, "w", encoding="utf-8") as handle:
        handle.writelines(output)
    return inputs


def copy_liberty(source, target):
    lines = open(source, encoding="utf-8").read().splitlines(keepends=True)
    kept = [line for line in lines if not SLEW_LIMIT.match(line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        sys.exit(f"macro_views: {source} has no 0.04 ns slew limit to remove")
    with open(target, "w", encoding="utf-8") as handle:
        handle.writelines(kept)
    return removed


def copy_tech(source, target):
    text = open(source, encoding="utf-8").read()
    match = re.search(r"(<lefdef>.*?<layer-map>layer_map\()(.*?)(\)</layer-map>)", text, re.S)
    if not match:
        sys.exit(f"macro_views: {source} has no layer map for DEF")
    if ".FILL" in match.group(2):
        sys.exit(f"macro_views: {source} already maps fill layers")
    fills = ";".join(f"'{layer}.FILL : {gds}'" for layer, gds in FILL_LAYERS.items())
    text = text[:match.start(2)] + match.group(2) + ";" + fills + text[match.end(2):]
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Run-time copies of the SRAM views and the layout technology file")
    parser.add_argument("--output", default="build/flow/views")
    arguments = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_sram_macros")
    if not os.path.isdir(kit):
        sys.exit(f"macro_views: no SRAM views in {kit} (is PDK_ROOT set?)")
    os.makedirs(arguments.output, exist_ok=True)
    for name in MACROS:
        inputs = copy_lef(os.path.join(kit, "lef", name + ".lef"), os.path.join(arguments.output, name + ".lef"))
        removed = copy_liberty(os.path.join(kit, "lib", name + LIBERTY_SUFFIX),
                               os.path.join(arguments.output, name + LIBERTY_SUFFIX))
        print(f"macro_views: {name}: antenna area on {inputs} input pins, {removed} slew limits removed")
    flow_home = os.environ.get("FLOW_HOME", "")
    tech = os.path.join(flow_home, TECH_FILE)
    if not os.path.isfile(tech):
        sys.exit(f"macro_views: no layout technology file {tech} (is FLOW_HOME set?)")
    copy_tech(tech, os.path.join(arguments.output, os.path.basename(tech)))
    print(f"macro_views: {os.path.basename(tech)}: fill of {', '.join(FILL_LAYERS)} mapped to the kit's fill layers")


if __name__ == "__main__":
    main()
