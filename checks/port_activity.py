#!/usr/bin/env python3
# Accesses of each SRAM port in a testbench run and the core edges that the gated macro clocks pass, from its SAIF,
# printed as reStructuredText tables. Given a sign-off's report.json, power/instances.tsv and routed netlist as well,
# it also predicts the sign-off's power with the macro clocks and capture registers gated.
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_breakdown
from power_breakdown import InputError, mw, rst_table

BANKS = 8
PERIOD_PS = 12500
SCOPE = "pune_hre_tb/dut"
TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")
CAPTURE_FLOP = re.compile(r"u_bank(\d+)\.p([01])_capture\[\d+\]")
ENABLE_LAST_FLOP = re.compile(r"u_bank\d+\.p[01]_enable\$")
PARK_GATE = re.compile(r"u_bank\d+\.u_park_gate\.u_cell$")


# SAIF
def read_saif(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError("no SAIF %s" % path)
    stack = [[]]
    text = re.sub(r"//[^\n]*", "", path.read_text())
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise InputError("%s has an unmatched parenthesis" % path)
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token.replace("\\", ""))
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise InputError("%s is not a SAIF file" % path)
    saif = stack[0][0]
    header = {item[0]: item[1:] for item in saif[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1ps"] or "DURATION" not in header:
        raise InputError("%s lacks a 1ps time scale or a duration" % path)
    nets = {}

    def walk(node, prefix):
        for item in node:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                walk(item[2:], prefix + [item[1]])
            elif item[0] == "NET":
                for net in item[1:]:
                    values = {field[0]: int(field[1]) for field in net[1:]}
                    nets["/".join(prefix + [net[0]])] = values

    walk([item for item in saif[1:] if isinstance(item, list)], [])
    return int(header["DURATION"][0]), nets


def net(nets, name):
    values = nets.get(name)
    if values is None or not all(field in values for field in ("T0", "T1", "TC")):
        raise InputError("the SAIF has no net %s" % name)
    if values.get("TX", 0) or values.get("TZ", 0):
        raise InputError("%s is unknown or floating for part of the run" % name)
    return values


# Every net starts at 0 in the trace, so a rising edge comes first: a net of TC toggles rose ceil(TC/2) times, fell
# floor(TC/2) times and ends high when TC is odd. A chip select high from reset on counts one toggle at time zero.
def rises(values):
    return (values["TC"] + 1) // 2


def falls(values):
    return values["TC"] // 2


def cycles_high(values, name):
    cycles, rest = divmod(values["T1"], PERIOD_PS)
    if rest:
        raise InputError("%s is high for %d ps, not a whole number of core cycles" % (name, values["T1"]))
    return cycles


def cycles_low(values, name):
    cycles, rest = divmod(values["T0"], PERIOD_PS)
    if rest:
        raise InputError("%s is low for %d ps, not a whole number of core cycles" % (name, values["T0"]))
    return cycles


# PORTS
def port_access(nets, scope):
    clock = net(nets, scope + "/core_clk")
    if clock["T0"] < clock["T1"]:
        raise InputError("core_clk starts high, so its rising edges cannot be counted from the toggles")
    edges = rises(clock)
    ports = []
    for bank in range(BANKS):
        for port in (0, 1):
            ports.append(("bank %d port %d" % (bank, port), "u_bank%d/u_macro" % bank, port))
    ports.append(("index port 0", "u_index/u_macro", 0))
    ports.append(("index port 1", "u_index/u_macro", 1))

    table = {}
    for label, macro, port in ports:
        select_name = "%s/%s/csb%d" % (scope, macro, port)
        select = net(nets, select_name)
        accesses = cycles_low(select, select_name)
        runs = falls(select)
        if runs > accesses or (runs == 0) != (accesses == 0):
            raise InputError("%s: %d runs of %d accesses" % (select_name, runs, accesses))

        # The gated clock of the same port passes exactly these edges, less the close-out edge of a run that is
        # still open when the run ends. Index port 1 is never selected and is checked below.
        clock_name = "%s/%s/clk%d" % (scope, macro, port)
        passed = rises(net(nets, clock_name))
        open_run = select["TC"] % 2 == 0 and select["TC"] > 0
        if accesses + runs - passed != (1 if open_run else 0) and label != "index port 1":
            raise InputError("%s passes %d edges, the chip select gives %d accesses and %d runs"
                             % (clock_name, passed, accesses, runs))
        table[label] = {"accesses": accesses, "runs": runs, "passed": accesses + runs, "clock": passed}

    # Port 1 of the index is never selected and takes port 0's gated clock
    if table["index port 1"]["accesses"] or net(nets, scope + "/u_index/u_macro/csb1")["TC"] != 1:
        raise InputError("index port 1 is selected in the run, or its chip select is not high from time zero")
    if table["index port 1"]["clock"] != table["index port 0"]["clock"]:
        raise InputError("the index macro's two clock pins pass different edges")
    table["index port 1"]["passed"] = table["index port 0"]["passed"]
    return edges, table


def capture_loads(nets, scope):
    loads = {}
    for bank in range(BANKS):
        for port in (0, 1):
            flag_name = "%s/u_bank%d/p%d_read_macro" % (scope, bank, port)
            count = cycles_high(net(nets, flag_name), flag_name)
            clock_name = "%s/u_bank%d/u_p%d_capture_gate/gated_clk" % (scope, bank, port)
            if abs(rises(net(nets, clock_name)) - count) > 1:
                raise InputError("%s passes %d edges, %s is high in %d cycles"
                                 % (clock_name, rises(net(nets, clock_name)), flag_name, count))
            loads[(bank, port)] = count
    return loads


# Enables of further register groups that load at every core edge. Each gives the flip-flops it would gate and the
# registers that are high in the cycle before a load that matters. Bank groups take their own bank's register, and a
# request that names one bank of eight is spread over the eight.
FIR = r"u_columns\.channel\[\d+\]\.u_resampler\."
ENABLES = [
    ("products", "FIR stage 1 loaded", FIR + r"products\[", ["u_columns/u_control/fir_valid[0]"], 1),
    ("scaled", "FIR stage 2 loaded", FIR + r"scaled\[", ["u_columns/u_control/fir_valid[1]"], 1),
    ("fir_out", "FIR stage 3 loaded", FIR + r"fir_out\[", ["u_columns/u_control/fir_valid[2]"], 1),
    ("request_wdata", "Index write request", r"u_index\.request_wdata\[", ["u_packer/idx_req"], 1),
    ("capture", "Index read at the last edge", r"u_index\.capture\[",
     ["u_index_port/stage2[%d]" % bit for bit in range(3)], 1),
    ("p0_wdata", "Write request, new or parked", r"u_bank\d+\.p0_wdata\[",
     ["u_packer/wr_valid", "u_scheduler/park_valid"], BANKS),
    ("p0_tag_macro", "Port 0 read request", r"u_bank(\d+)\.p0_tag_macro\[", ["u_bank{bank}/p0_read_macro"], None),
    ("p1_tag_macro", "Port 1 request", r"u_bank(\d+)\.p1_tag_macro\[", ["u_bank{bank}/p1_enable"], None),
    ("p0_tag_capture", "Port 0 read at the last edge", r"u_bank(\d+)\.p0_tag_capture\[",
     ["u_bank{bank}/p0_read_macro"], None),
    ("p1_tag_capture", "Port 1 read at the last edge", r"u_bank(\d+)\.p1_tag_capture\[",
     ["u_bank{bank}/p1_read_macro"], None),
]


def enable_shares(nets, scope, edges):
    shares = []
    for register, label, group, names, spread in ENABLES:
        if spread is None:
            counts = {}
            for bank in range(BANKS):
                counts[bank] = sum(cycles_high(net(nets, "%s/%s" % (scope, name.format(bank=bank))), name)
                                   for name in names)
            share = {bank: count / edges for bank, count in counts.items()}
            total = sum(counts.values())
            mean = total / (BANKS * edges)
            shown = [name.replace("{bank}", "*") for name in names]
        else:
            total = sum(cycles_high(net(nets, "%s/%s" % (scope, name)), name) for name in names)
            mean = total / (spread * edges)
            share = {None: mean}
            shown = names
        shares.append({"register": register, "label": label, "group": re.compile(group), "names": shown,
                       "count": total, "mean": mean, "share": share})
    return shares


def further_groups(rows, shares):
    table = []
    for item in shares:
        count = 0
        now = after = 0.0
        for row in rows:
            match = item["group"].match(row["instance"])
            if not match:
                continue
            key = int(match.group(1)) if match.groups() else None
            count += 1
            now += row["total"]
            after += row["total"] * item["share"][key]
        if count == 0:
            raise InputError("the instance table has no register %s" % item["register"])
        table.append([item["register"], item["label"], count, mw(now), "%.2f %%" % (100.0 * item["mean"]), mw(after),
                      mw(now - after)])
    return table


# PREDICTION
# The clock cells below a macro clock pin or capture registers of one port, found by walking the tree's nets
def clock_sinks(netlist):
    sinks = {}

    def walk(name):
        if name in sinks:
            return sinks[name]
        found = []
        for output in power_breakdown.outputs_of(netlist, name):
            for load, pin in netlist["loads"].get(output, []):
                if power_breakdown.CLOCK_TREE_NAME.match(load):
                    found += walk(load)
                else:
                    found.append((load, pin))
        sinks[name] = found
        return found

    for name in netlist["cells"]:
        if power_breakdown.CLOCK_TREE_NAME.match(name):
            walk(name)
    return sinks


def sink_port(load, pin):
    match = re.match(r"u_bank(\d+)\.u_macro$", load)
    if match and pin in ("clk0", "clk1"):
        return "macro", (int(match.group(1)), int(pin[-1]))
    if load == "u_index.u_macro" and pin in ("clk0", "clk1"):
        return "index", None
    match = CAPTURE_FLOP.match(load)
    if match and pin == "CLK":
        return "capture", (int(match.group(1)), int(match.group(2)))
    return None, None


def prediction(rows, figures, netlist, edges, ports, loads):
    power = {row["instance"]: row for row in rows}
    port_share = {}
    for bank in range(BANKS):
        for port in (0, 1):
            port_share[(bank, port)] = ports["bank %d port %d" % (bank, port)]["passed"] / edges
    index_share = ports["index port 0"]["passed"] / edges
    load_share = {key: count / edges for key, count in loads.items()}

    # SRAM view, clock pin energy only, split evenly between the two pins
    bank_now = bank_after = 0.0
    for bank in range(BANKS):
        row = power.get("u_bank%d.u_macro" % bank)
        if row is None:
            raise InputError("the instance table has no u_bank%d.u_macro" % bank)
        bank_now += row["internal"]
        bank_after += row["internal"] * (port_share[(bank, 0)] + port_share[(bank, 1)]) / 2
    index_row = power.get("u_index.u_macro")
    if index_row is None:
        raise InputError("the instance table has no u_index.u_macro")
    index_now = index_row["internal"]
    index_after = index_now * index_share
    energy_pj = bank_now / BANKS / 2 * PERIOD_PS * 1e-3
    index_energy_pj = index_now / 2 * PERIOD_PS * 1e-3

    # Capture registers
    capture_now = capture_after = 0.0
    capture_count = 0
    for name, row in power.items():
        match = CAPTURE_FLOP.match(name)
        if match:
            capture_count += 1
            capture_now += row["total"]
            capture_after += row["total"] * load_share[(int(match.group(1)), int(match.group(2)))]
    if capture_count != BANKS * 64:
        raise InputError("the instance table has %d capture registers, not %d" % (capture_count, BANKS * 64))
    sequential_now = figures["sequential_power_mw"]

    # Clock cells that feed only macro clock pins or only capture registers
    macro_clock_now = macro_clock_after = 0.0
    capture_clock_now = capture_clock_after = 0.0
    mixed_now = 0.0
    macro_clock_cells = capture_clock_cells = 0
    for name, found in clock_sinks(netlist).items():
        row = power.get(name)
        if row is None or not found:
            continue
        kinds = collections.Counter()
        shares = []
        for load, pin in found:
            kind, key = sink_port(load, pin)
            kinds[kind] += 1
            if kind == "macro":
                shares.append(port_share[key])
            elif kind == "capture":
                shares.append(load_share[key])
            elif kind == "index":
                shares.append(index_share)
        if set(kinds) <= {"macro", "index"}:
            macro_clock_cells += 1
            macro_clock_now += row["total"]
            macro_clock_after += row["total"] * sum(shares) / len(shares)
        elif set(kinds) == {"capture"}:
            capture_clock_cells += 1
            capture_clock_now += row["total"]
            capture_clock_after += row["total"] * sum(shares) / len(shares)
        elif "capture" in kinds or "macro" in kinds:
            mixed_now += row["total"] * (kinds["capture"] + kinds["macro"]) / len(found)

    # Added cells, priced as the cells that do the same work today: the park gates, whose enable is rarely high,
    # and the port select registers
    gates = [row["total"] for name, row in power.items() if PARK_GATE.match(name)]
    flops = [row["total"] for name, row in power.items() if ENABLE_LAST_FLOP.match(name)]
    if not gates or not flops:
        raise InputError("the instance table has no park gates or port select registers to price the added cells")
    added_gates = 2 * BANKS + 1 + 2 * BANKS
    added_flops = 2 * BANKS + 1
    added = added_gates * sum(gates) / len(gates) + added_flops * sum(flops) / len(flops)

    changed_now = bank_now + index_now + capture_now + macro_clock_now + capture_clock_now
    changed_after = bank_after + index_after + capture_after + macro_clock_after + capture_clock_after + added
    total_now = figures["power_mw"]
    rest = total_now - changed_now
    table = [
        ["SRAM view, clock pins of the eight banks", mw(bank_now), mw(bank_after), "passed-edge share of each port"],
        ["SRAM view, clock pins of the index", mw(index_now), mw(index_after), "passed-edge share of index port 0"],
        ["Capture registers (%d flip-flops)" % capture_count, mw(capture_now), mw(capture_after),
         "share of edges after a read of the port"],
        ["Clock cells feeding only macro clock pins (%d)" % macro_clock_cells, mw(macro_clock_now),
         mw(macro_clock_after), "as their port"],
        ["Clock cells feeding only capture registers (%d)" % capture_clock_cells, mw(capture_clock_now),
         mw(capture_clock_after), "as their registers"],
        ["Added clock gates (%d) and select copies (%d)" % (added_gates, added_flops), mw(0.0), mw(added),
         "mean of like cells in the sign-off"],
        ["Everything else, with the fixed figure of the limits", mw(rest), mw(rest), "unchanged"],
        ["Total", mw(total_now), mw(rest + changed_after), ""],
    ]
    notes = [
        "The views charge %.2f pJ per clock cycle on each bank port and %.2f pJ on each index port, one half at each "
        "clock transition (internal power over two pins at one edge per %.1f ns)." % (
            energy_pj, index_energy_pj, PERIOD_PS * 1e-3),
        "The capture registers take %s mW of the %s mW of sequential power (%.1f %%)." % (
            mw(capture_now), mw(sequential_now), 100.0 * capture_now / sequential_now),
        "Clock cells that feed capture registers or macro clock pins among other loads take %s mW by their share of "
        "those loads, and are left unchanged." % mw(mixed_now),
    ]
    return table, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="SAIF of a testbench run")
    parser.add_argument("--scope", default=SCOPE, help="path of the design in the SAIF")
    parser.add_argument("--report", help="report.json of a sign-off run, for the prediction")
    parser.add_argument("--instances", help="power/instances.tsv of the same run")
    parser.add_argument("--netlist", help="routed netlist of the same layout")
    args = parser.parse_args()
    given = [args.report, args.instances, args.netlist]
    try:
        if any(given) and not all(given):
            raise InputError("the prediction needs --report, --instances and --netlist together")
        duration, nets = read_saif(args.saif)
        edges, ports = port_access(nets, args.scope)
        loads = capture_loads(nets, args.scope)
        enables = enable_shares(nets, args.scope, edges)
        output = []

        # Port table
        def percent(count, ports):
            return "%.2f %%" % (100.0 * count / (ports * edges))

        table = []
        for label, item in ports.items():
            table.append([label, item["accesses"], percent(item["accesses"], 1), item["runs"], percent(item["runs"], 1),
                          item["passed"], percent(item["passed"], 1), item["clock"]])
        banks = [item for label, item in ports.items() if label.startswith("bank")]
        for label, group in (("Banks, 16 ports", banks), ("All 18 ports", list(ports.values()))):
            counts = [sum(item[field] for item in group) for field in ("accesses", "runs", "passed", "clock")]
            table.append([label, counts[0], percent(counts[0], len(group)), counts[1], percent(counts[1], len(group)),
                          counts[2], percent(counts[2], len(group)), counts[3]])
        output += ["Port accesses", "-------------", "",
                   "%d core edges in %.2f ns." % (edges, duration * 1e-3), "",
                   rst_table(["Port", "Accesses", "Share", "Runs", "Share", "Passed edges", "Share",
                              "Gated clock edges"], table), ""]

        table = [["bank %d port %d" % key, count, "%.2f %%" % (100.0 * count / edges)]
                 for key, count in sorted(loads.items())]
        table.append(["All 16 ports", sum(loads.values()), "%.2f %%" % (100.0 * sum(loads.values()) / (16 * edges))])
        output += ["Capture register loads", "----------------------", "",
                   rst_table(["Port", "Loads", "Share"], table), ""]
        table = [[item["label"], ", ".join(item["names"]), item["count"], "%.2f %%" % (100.0 * item["mean"])]
                 for item in enables]
        output += ["Enables of further register groups", "----------------------------------", "",
                   rst_table(["Enable", "Registers", "Edges high", "Share"], table), ""]

        if all(given):
            figures = power_breakdown.read_report(args.report)
            rows = power_breakdown.read_instances(args.instances)
            netlist = power_breakdown.read_netlist(args.netlist)
            table, notes = prediction(rows, figures, netlist, edges, ports, loads)
            output += ["Predicted power with gated macro clocks", "---------------------------------------", "",
                       rst_table(["Part", "Now (mW)", "Gated (mW)", "Scaled by"], table), ""] + notes
            output += ["", "Further register groups, gated by their enables", "-----------------------------------"
                       "-------------", "",
                       rst_table(["Register", "Enable", "Flip-flops", "Now (mW)", "Enable share", "Gated (mW)",
                                  "Saved (mW)"], further_groups(rows, enables)), ""]
        print("\n".join(output))
    except InputError as error:
        print("port activity: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
