#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

# Nets between the units of the top level, by the class that sizes the lanes and channels of the floorplan
CLASSES = [
    ("bank requests and write data", lambda driver, loads: driver.startswith("u_scheduler") and any(l.startswith("u_bank") for l in loads)),
    ("read data to the return path", lambda driver, loads: driver.startswith("u_bank") and loads == {"u_return"}),
    ("configuration from the register file", lambda driver, loads: driver.startswith("u_regfile") and "PORT" not in loads),
    ("acquisition and write path", lambda driver, loads: driver.split(".")[0] in ("u_acq_input", "u_fifo", "u_packer") or loads & {"u_fifo", "u_packer"}),
    ("replay, index and columns", lambda driver, loads: True),
]


def unit(cell):
    return cell.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description="Count the top level's nets between units by class")
    parser.add_argument("netlist", help="JSON netlist of the RTL with its hierarchy kept")
    parser.add_argument("--top", default="pune_hre")
    args = parser.parse_args()

    design = json.load(open(args.netlist, encoding="utf-8"))
    if args.top not in design["modules"]:
        sys.exit(f"net_classes: no module {args.top} in {args.netlist}")
    top = design["modules"][args.top]
    pins = collections.defaultdict(list)
    for name, cell in top["cells"].items():
        if cell["type"].startswith("$"):
            continue
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port)
            if direction is None:
                sys.exit(f"net_classes: no direction for {name}.{port}")
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((unit(name), direction, port))
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                pins[bit].append(("PORT", "output" if port["direction"] == "input" else "input", name))

    counts = collections.Counter()
    fanout = collections.defaultdict(int)
    edges = collections.Counter()
    clocks = 0
    for bit, ends in pins.items():
        drivers = [end for end in ends if end[1] == "output"]
        loads = {end[0] for end in ends if end[1] == "input"} - {drivers[0][0] if drivers else None}
        if len(drivers) != 1 or not loads:
            continue
        driver = drivers[0][0] + "." + drivers[0][2]
        if re.search(r"clk$", drivers[0][2]) and drivers[0][0] == "PORT":
            clocks += 1
            continue
        for name, test in CLASSES:
            if test(driver, loads):
                counts[name] += 1
                fanout[name] += len(loads)
                break
        for load in loads:
            if drivers[0][0].startswith("u_bank") or load.startswith("u_bank"):
                edges[re.sub(r"\d", "", drivers[0][0]) + " to " + re.sub(r"\d", "", load)] += 1

    print(f"{'class':40s} {'nets':>6s} {'unit loads':>10s}")
    for name, _ in CLASSES:
        print(f"{name:40s} {counts[name]:6d} {fanout[name]:10d}")
    print(f"{'clock ports':40s} {clocks:6d}")
    print()
    print("nets at the banks, over all eight")
    for name, count in sorted(edges.items()):
        print(f"  {name:38s} {count:6d}")


if __name__ == "__main__":
    main()
