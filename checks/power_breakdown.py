#!/usr/bin/env python3
# Power of a sign-off run by kind of cell and by unit, printed as reStructuredText tables.
# Reads the sign-off's report.json and power/instances.tsv, the fixed power per SRAM from the locked limits, and,
# where given, the routed netlist, which assigns the buffers that the flow names after itself to the unit they serve.
import argparse
import collections
import json
import math
import pathlib
import re
import sys
import tomllib

PROJECT = pathlib.Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.1
UNASSIGNED_LIMIT = 0.01
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

STANDARD_CELL = re.compile(r"sky130_fd_sc_hd__\w+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
FLIP_FLOP = re.compile(r"sky130_fd_sc_hd__(s|e|se)?df\w+_\d+$")
LATCH = re.compile(r"sky130_fd_sc_hd__s?dl(x|r)\w+_\d+$")
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO", "dout0", "dout1"}

# Names that the flow gives: the clock tree builder's buffers, the clock trim and delay buffers, and the repair,
# hold, antenna and port buffers
CLOCK_TREE_NAME = re.compile(r"(clkbuf_|\w+_clk_(trim|delay)\d+$)")
FLOW_NAME = re.compile(r"(load_slew|rebuffer|remap|hold|antbuf|antload|wire|input|output)\d+$")
TOP_LEVEL_NAME = re.compile(r"_\d+_$")

CLOCK_TREE = "Clock tree"
FLOW_BUFFERS = "Repair, hold and port buffers named by the flow"
PHYSICAL_CELLS = "Fill, tap and antenna cells"
TOP_LEVEL = "Unassigned, top-level logic outside any unit"
UNASSIGNED = "Unassigned, other"
FIXED_SRAM = "SRAM macros, fixed figure of the limits"
UNITS = [
    ("Banks, SRAM macros (view)", re.compile(r"u_bank\d+\.u_macro$")),
    ("Banks, logic", re.compile(r"u_bank\d+\.")),
    ("Index, SRAM macro (view)", re.compile(r"u_index\.u_macro$")),
    ("Index, logic and port", re.compile(r"u_index(_port)?\.")),
    ("Scheduler", re.compile(r"u_scheduler\.")),
    ("Return path", re.compile(r"u_return(_(west|east)\d+)?\.")),
    ("Raster", re.compile(r"u_columns\.u_raster\.")),
    ("Resamplers and column path", re.compile(r"u_columns\.")),
    ("Register file and configuration copies",
     re.compile(r"u_(regfile|record_config|main_config|zoom_config|columns_main_config|columns_zoom_config)\.")),
    ("Write packer, FIFO and acquisition input", re.compile(r"u_(packer|fifo|acq_input)\.")),
    ("Replay controllers", re.compile(r"u_replay_(main|zoom)\.")),
    ("Reset synchronizers", re.compile(r"u_(core|axi|acq_ptr|acq)_reset\.")),
]
LOGIC_OF_MACRO = {"Banks, SRAM macros (view)": "Banks, logic", "Index, SRAM macro (view)": "Index, logic and port"}


class InputError(Exception):
    pass


# INPUTS
def read_report(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError("no report %s" % path)
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError("%s is not JSON: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError("%s has no figures section" % path)
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError("%s lacks the figures %s" % (path, ", ".join(missing)))
    return figures


def read_instances(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError("no instance table %s" % path)
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in INSTANCE_COLUMNS if name not in header]
        if missing:
            raise InputError("%s lacks the columns %s" % (path, ", ".join(missing)))
        index = {name: header.index(name) for name in INSTANCE_COLUMNS}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError("%s line %d has %d fields, not %d" % (path, number, len(fields), len(header)))
            try:
                power = [float(fields[index[name]]) for name in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except ValueError:
                raise InputError("%s line %d has a power that is not a number" % (path, number))
            if not all(math.isfinite(value) for value in power):
                raise InputError("%s line %d has a power that is not finite" % (path, number))
            if abs(sum(power[:3]) - power[3]) > 1e-9 + 1e-6 * abs(power[3]):
                raise InputError("%s line %d: internal, switching and leakage do not add up to the total"
                                 % (path, number))
            rows.append({"instance": fields[index["instance"]], "cell": fields[index["cell"]],
                         "internal": power[0] * 1e3, "switching": power[1] * 1e3, "leakage": power[2] * 1e3,
                         "total": power[3] * 1e3})
    if not rows:
        raise InputError("%s lists no instance" % path)
    return rows


def read_macro_power(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError("no limits %s" % path)
    limits = tomllib.loads(path.read_text())
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise InputError("%s has no power.macro_mw" % path)
    return macro_mw


# NETLIST
# One flat module of cells with named pin connections, as the router writes it
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def read_netlist(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError("no netlist %s" % path)
    text = re.sub(r"//[^\n]*", "", path.read_text())
    start = text.find(");")
    end = text.rfind("endmodule")
    if start < 0 or end < 0:
        raise InputError("%s holds no module" % path)
    cells = {}
    for match in INSTANCE.finditer(text, start + 2, end):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            nets = [item.strip() for item in net.strip("{}").split(",")] if net.startswith("{") else [net]
            pins[pin] = [item for item in nets if item]
        cells[name.lstrip("\\").strip()] = (cell, pins)
    if not cells:
        raise InputError("%s holds no cell" % path)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))
    return {"cells": cells, "drivers": drivers, "loads": loads}


def outputs_of(netlist, name):
    return [net for pin, nets in netlist["cells"][name][1].items() if pin in OUTPUT_PINS for net in nets]


def inputs_of(netlist, name):
    return [net for pin, nets in netlist["cells"][name][1].items() if pin not in OUTPUT_PINS for net in nets]


# KINDS
def kind_of(row, macro_mw):
    cell = row["cell"]
    if cell in macro_mw:
        return "macro"
    if not STANDARD_CELL.match(cell):
        raise InputError("instance %s is of cell %s, which is neither a standard cell nor a macro of the limits"
                         % (row["instance"], cell))
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_GATE.match(cell):
        return "clock gate"
    if CLOCK_TREE_NAME.match(row["instance"]):
        return "clock buffer"
    if FLIP_FLOP.match(cell):
        return "flip-flop"
    if LATCH.match(cell):
        return "latch"
    return "combinational"


# UNITS
def unit_by_name(row):
    name = row["instance"]
    if PHYSICAL.match(row["cell"]):
        return PHYSICAL_CELLS
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    if CLOCK_TREE_NAME.match(name):
        return CLOCK_TREE
    if FLOW_NAME.match(name):
        return FLOW_BUFFERS
    if TOP_LEVEL_NAME.match(name):
        return TOP_LEVEL
    return None


# A flow buffer serves the unit whose cells its output reaches, through any further flow buffers. A buffer that
# reaches only ports (an output buffer) takes the unit of the cell that drives it.
def trace_unit(netlist, name, unit_of_cell):
    for direction in ("loads", "drivers"):
        votes = collections.Counter()
        seen = {name}
        frontier = [name]
        while frontier:
            current = frontier.pop()
            if direction == "loads":
                reached = [load for net in outputs_of(netlist, current) for load, _ in netlist["loads"].get(net, [])]
            else:
                reached = [netlist["drivers"][net] for net in inputs_of(netlist, current) if net in netlist["drivers"]]
            for other in reached:
                if other in seen:
                    continue
                seen.add(other)
                unit = LOGIC_OF_MACRO.get(unit_of_cell.get(other), unit_of_cell.get(other))
                if unit == FLOW_BUFFERS:
                    frontier.append(other)
                elif unit is not None:
                    votes[unit] += 1
        if votes:
            return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
    return None


def assign_units(rows, netlist):
    unit_of_cell = {row["instance"]: unit_by_name(row) for row in rows}
    traced = {}
    if netlist:
        for row in rows:
            if unit_of_cell[row["instance"]] == FLOW_BUFFERS and row["instance"] in netlist["cells"]:
                traced[row["instance"]] = trace_unit(netlist, row["instance"], unit_of_cell)
    units = {}
    for row in rows:
        unit = unit_of_cell[row["instance"]]
        if row["instance"] in traced:
            unit = traced[row["instance"]]
        units[row["instance"]] = unit
    return units


# REGISTERS ON THE CORE CLOCK
# The net at the top of a flip-flop's clock: a port, or the output of a clock gate
def clock_root(netlist, name):
    net = netlist["cells"][name][1]["CLK"][0]
    for _ in range(100):
        driver = netlist["drivers"].get(net)
        if driver is None:
            return net
        cell, pins = netlist["cells"][driver]
        if CLOCK_GATE.match(cell):
            return "gated"
        if "A" not in pins:
            return driver
        net = pins["A"][0]
    raise InputError("the clock of %s does not end at a port or a clock gate" % name)


def register_group(name):
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"u_bank\d+", "u_bank*", name)


def core_registers(rows, netlist, minimum):
    groups = collections.defaultdict(lambda: [0, 0.0])
    sequential_mw = 0.0
    for row in rows:
        if not FLIP_FLOP.match(row["cell"]) and not LATCH.match(row["cell"]):
            continue
        sequential_mw += row["total"]
        if row["instance"] not in netlist["cells"]:
            raise InputError("register %s is not in the netlist" % row["instance"])
        if clock_root(netlist, row["instance"]) != "core_clk":
            continue
        group = groups[register_group(row["instance"])]
        group[0] += 1
        group[1] += row["total"]
    table = []
    small = [0, 0, 0.0]
    for name, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        if count >= minimum:
            table.append([name, count, mw(power), share(power, sequential_mw)])
        else:
            small[0] += 1
            small[1] += count
            small[2] += power
    table.append(["Other groups of fewer than %d (%d groups)" % (minimum, small[0]), small[1], mw(small[2]),
                  share(small[2], sequential_mw)])
    count = sum(item[0] for item in groups.values())
    power = sum(item[1] for item in groups.values())
    table.append(["All registers on the ungated core clock", count, mw(power), share(power, sequential_mw)])
    return ["Registers loading at every core edge", "------------------------------------", "",
            "Flip-flops whose clock comes from core_clk through no clock gate, by register, with the share of the "
            "%s mW of sequential power." % mw(sequential_mw), "",
            rst_table(["Register", "Flip-flops", "Power (mW)", "Share"], table), ""]


# TABLES
def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(item)) for item in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(items):
        return "  ".join(str(item).ljust(width) for item, width in zip(items, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(value):
    return "%.3f" % value


def share(value, total):
    return "%.1f %%" % (100.0 * value / total)


def breakdown(figures, rows, macro_mw, netlist):
    total_mw = figures["power_mw"]
    sums = {part: sum(row[part] for row in rows) for part in ("internal", "switching", "leakage", "total")}
    for part in ("internal", "switching", "leakage"):
        if abs(sums[part] - figures[part + "_power_mw"]) > TOLERANCE_MW:
            raise InputError("instances add up to %.3f mW of %s power, the report says %.3f"
                             % (sums[part], part, figures[part + "_power_mw"]))

    # Kinds
    kinds = collections.OrderedDict((kind, {"cells": 0, "dynamic": 0.0, "leakage": 0.0}) for kind in
                                    ("macro", "clock buffer", "clock gate", "flip-flop", "latch", "combinational",
                                     "physical"))
    macros = collections.Counter()
    for row in rows:
        kind = kind_of(row, macro_mw)
        kinds[kind]["cells"] += 1
        kinds[kind]["dynamic"] += row["internal"] + row["switching"]
        kinds[kind]["leakage"] += row["leakage"]
        if kind == "macro":
            macros[row["cell"]] += 1
    fixed_mw = sum(macro_mw[cell] * count for cell, count in macros.items())
    view_mw = kinds["macro"]["dynamic"] + kinds["macro"]["leakage"]
    if abs(fixed_mw + view_mw - figures["macro_power_mw"]) > TOLERANCE_MW:
        raise InputError("fixed %.3f mW and view %.3f mW of the macros differ from the report's macro power %.3f mW"
                         % (fixed_mw, view_mw, figures["macro_power_mw"]))
    kind_sum = fixed_mw + sum(item["dynamic"] + item["leakage"] for item in kinds.values())
    if abs(kind_sum - total_mw) > TOLERANCE_MW:
        raise InputError("the kinds add up to %.3f mW, the report's total is %.3f mW" % (kind_sum, total_mw))

    counts = collections.Counter()
    for cell, count in macros.items():
        counts[macro_mw[cell]] += count
    fixed_label = "%s (%s)" % (FIXED_SRAM, ", ".join("%d x %.1f mW" % (count, value)
                                                      for value, count in sorted(counts.items())))
    labels = {"macro": "SRAM macros, timing view", "clock buffer": "Clock tree, buffers and inverters",
              "clock gate": "Clock tree, clock gates", "flip-flop": "Sequential, flip-flops",
              "latch": "Sequential, latches", "combinational": "Combinational",
              "physical": PHYSICAL_CELLS}
    table = [[fixed_label, sum(macros.values()), mw(fixed_mw), "", mw(fixed_mw), share(fixed_mw, total_mw)]]
    for kind, item in kinds.items():
        power = item["dynamic"] + item["leakage"]
        table.append([labels[kind], item["cells"], mw(item["dynamic"]), mw(item["leakage"]), mw(power),
                      share(power, total_mw)])
    dynamic_mw = fixed_mw + sum(item["dynamic"] for item in kinds.values())
    table.append(["Total", len(rows), mw(dynamic_mw), mw(sums["leakage"]), mw(kind_sum), share(kind_sum, total_mw)])
    output = ["Power by kind", "-------------", "",
              rst_table(["Kind", "Cells", "Dynamic (mW)", "Leakage (mW)", "Total (mW)", "Share"], table), "",
              "Leakage total: %s mW (%s), of which the macros' views hold %s mW." % (
                  mw(sums["leakage"]), share(sums["leakage"], total_mw), mw(kinds["macro"]["leakage"])), ""]

    # The sign-off's own groups
    def group(*names):
        return sum(kinds[name]["dynamic"] + kinds[name]["leakage"] for name in names)

    groups = [["SRAM macros", mw(fixed_mw + group("macro")), mw(figures["macro_power_mw"])],
              ["Clock tree", mw(group("clock buffer", "clock gate")), mw(figures["clock_power_mw"])],
              ["Sequential", mw(group("flip-flop", "latch")), mw(figures["sequential_power_mw"])],
              ["Combinational, fill, tap and antenna", mw(group("combinational", "physical")),
               mw(figures["combinational_power_mw"])]]
    output += ["The sign-off's report groups the cells by their place in the timing graph:", "",
               rst_table(["Kind", "Here (mW)", "Sign-off's group (mW)"], groups), ""]

    # Units
    units = assign_units(rows, netlist)
    by_unit = collections.OrderedDict()
    for unit in [FIXED_SRAM] + [name for name, _ in UNITS] + [CLOCK_TREE, FLOW_BUFFERS, PHYSICAL_CELLS, TOP_LEVEL,
                                                                UNASSIGNED]:
        by_unit[unit] = {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0}
    by_unit[FIXED_SRAM]["cells"] = sum(macros.values())
    by_unit[FIXED_SRAM]["internal"] = fixed_mw
    unmatched = []
    for row in rows:
        unit = units[row["instance"]]
        if unit is None:
            unmatched.append(row)
            unit = UNASSIGNED
        item = by_unit[unit]
        item["cells"] += 1
        for part in ("internal", "switching", "leakage"):
            item[part] += row[part]
    unit_sum = sum(item["internal"] + item["switching"] + item["leakage"] for item in by_unit.values())
    if abs(unit_sum - total_mw) > TOLERANCE_MW:
        raise InputError("the units add up to %.3f mW, the report's total is %.3f mW" % (unit_sum, total_mw))
    left_mw = sum(by_unit[name]["internal"] + by_unit[name]["switching"] + by_unit[name]["leakage"]
                  for name in (TOP_LEVEL, UNASSIGNED))
    if left_mw > UNASSIGNED_LIMIT * total_mw:
        raise InputError("%.3f mW is in no unit, more than %.0f %% of the total" % (left_mw, 100 * UNASSIGNED_LIMIT))

    table = []
    for unit, item in by_unit.items():
        if item["cells"] == 0:
            continue
        power = item["internal"] + item["switching"] + item["leakage"]
        table.append([unit, item["cells"], mw(item["internal"]), mw(item["switching"]), mw(item["leakage"]),
                      mw(power), share(power, total_mw)])
    table.append(["Total", sum(item["cells"] for item in by_unit.values()) - sum(macros.values()),
                  mw(sums["internal"] + fixed_mw), mw(sums["switching"]), mw(sums["leakage"]), mw(unit_sum),
                  share(unit_sum, total_mw)])
    output += ["Power by unit", "-------------", "",
               rst_table(["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"],
                         table), ""]
    if netlist:
        traced = [row for row in rows if unit_by_name(row) == FLOW_BUFFERS]
        output.append("The %d buffers named by the flow are counted in the unit whose cells their outputs reach, "
                      "through further such buffers, or, where they reach only ports, in the unit that drives "
                      "them (%s mW)." % (len(traced), mw(sum(row["total"] for row in traced))))
    else:
        output.append("Without the routed netlist the buffers named by the flow stay in a row of their own.")
    output.append("The clock tree holds the tree builder's buffers and inverters and the clock trim and delay "
                  "buffers. The fixed figure of the limits is counted in the internal column.")
    for row in unmatched:
        output.append("Unassigned: %s (%s), %s mW" % (row["instance"], row["cell"], mw(row["total"])))
    if netlist:
        output += [""] + core_registers(rows, netlist, 8)
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--limits", default=str(PROJECT / "signoff/pune_hre.limits.toml"))
    parser.add_argument("--netlist", help="routed netlist of the same layout")
    args = parser.parse_args()
    try:
        figures = read_report(args.report)
        rows = read_instances(args.instances)
        macro_mw = read_macro_power(args.limits)
        netlist = read_netlist(args.netlist) if args.netlist else None
        print(breakdown(figures, rows, macro_mw, netlist))
    except InputError as error:
        print("power breakdown: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
