#!/usr/bin/env python3

import argparse
import os
import re
import sys

# Every instance of the routed netlist is held to the don't-use list of the approved subset


def fail(message):
    print(f"FAIL check_cells: {message}")
    sys.exit(1)


def read_list(path):
    if not os.path.isfile(path):
        fail(f"no don't-use list {path}")
    names = set()
    for line in open(path, encoding="utf-8"):
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(line)
    if not names:
        fail(f"{path} lists no cell")
    return names


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path, encoding="utf-8", errors="replace").read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    instances = {}
    for master, name in re.findall(r"^\s*(sky130_\w+)\s+(\S+)\s*\(", text, re.M):
        instances[name] = master
    if not instances:
        fail(f"{path} holds no kit instance")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Disallowed cells in a routed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dont-use", required=True)
    arguments = parser.parse_args()

    barred = read_list(arguments.dont_use)
    instances = read_netlist(arguments.netlist)
    used = {}
    for name, master in instances.items():
        if master in barred:
            used.setdefault(master, []).append(name)
    families = {}
    for master in instances.values():
        families[master] = families.get(master, 0) + 1
    count = sum(len(names) for names in used.values())
    print(f"check_cells: {len(instances)} instances of {len(families)} cells against {len(barred)} barred cells")
    for master, names in sorted(used.items()):
        print(f"FAIL disallowed cell {master}: {len(names)} instances, {', '.join(sorted(names)[:3])}")
    if count:
        print(f"check_cells: {count} disallowed instances")
        sys.exit(1)
    print("PASS check_cells: no disallowed cell")


if __name__ == "__main__":
    main()
