#!/usr/bin/env python3
import argparse
import re
import sys

# Flops with a low-active clear and their counterparts without one
PLAIN_CELL = {
    "dfrtp": "dfxtp",
    "dfrbp": "dfxbp",
    "sdfrtp": "sdfxtp",
    "sdfrbp": "sdfxbp",
}


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with the clear of one flop removed")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="instance name as written in the netlist, without the escape")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # INSTANCE
    name = re.escape("\\" + arguments.flop) + r"\s"
    pattern = re.compile(r"sky130_fd_sc_hd__(\w+?)_(\d+)\s+" + name + r"[^;]*;")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit("remove_reset: %d instances named %s" % (len(matches), arguments.flop))
    match = matches[0]
    family = match.group(1)
    if family not in PLAIN_CELL:
        sys.exit("remove_reset: %s is a %s, not a flop with a clear" % (arguments.flop, family))

    # CELL WITHOUT THE CLEAR
    instance = match.group(0)
    plain = instance.replace("sky130_fd_sc_hd__%s_%s" % (family, match.group(2)),
                             "sky130_fd_sc_hd__%s_%s" % (PLAIN_CELL[family], match.group(2)), 1)
    plain, removed = re.subn(r"\.RESET_B\s*\([^()]*\)\s*,\s*", "", plain)
    if removed == 0:
        plain, removed = re.subn(r",\s*\.RESET_B\s*\([^()]*\)", "", plain)
    if removed != 1:
        sys.exit("remove_reset: no single RESET_B connection on %s" % arguments.flop)

    with open(arguments.output, "w") as output:
        output.write(text[:match.start()] + plain + text[match.end():])
    print("remove_reset: %s is now a %s without RESET_B" % (arguments.flop, PLAIN_CELL[family]))


if __name__ == "__main__":
    main()
