#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

# The model and the routed netlist are timed under the same port constraints, and each port's worst setup and
# hold slack (inputs) or clock-to-output slack (outputs) must agree. Reference pins are taken off the port delays,
# since the model has no inner pins, and the block keeps its derates and inner exceptions, which the model holds
# in its arcs.
#
# Tolerance, as model slack less block slack. The model is written by the router's timer and the block is timed
# here in OpenSTA. Inputs are read at a slew of 0, the first index of every table, and there the two timers differed
# by at most 2.2 ps on signoff-5. Outputs differed by at most 4.1 ps, where the model lumps the port's inner wire
# into its load index. 5 ps are allowed on the optimistic side, which the parent would take as margin it does not
# have. A pessimistic model hides no miss at the parent and only costs it margin, and up to one hold uncertainty
# (50 ps) of that is accepted. The shift models come from the same timer, database and parasitics, and are held
# to the same figures.
OPTIMISTIC_NS = 0.005
PESSIMISTIC_NS = 0.050

KEEP = {"create_clock", "create_generated_clock", "set_clock_uncertainty",
        "set_propagated_clock", "set_input_delay", "set_output_delay", "set_load", "set_case_analysis",
        "set_units"}
EXCEPTIONS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
# Design rule limits change no slack, and the wrapper has no current design of the block's name
DROP = {"current_design", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_driving_cell"}
REFERENCE_PIN = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^{}]*\}\]")


def fail(message):
    print(f"FAIL check_timing_model: {message}")
    sys.exit(1)


def read_commands(path):
    if not os.path.isfile(path):
        fail(f"no SDC {path}")
    commands = []
    pending = ""
    for line in open(path, encoding="utf-8"):
        line = line.rstrip("\n")
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(pending + line)
        pending = ""
    if pending:
        fail(f"{path} ends inside a command")
    if not any(command.startswith("create_clock") for command in commands):
        fail(f"{path} creates no clock")
    return commands


def split_constraints(commands):
    block = []
    boundary = []
    for command in commands:
        name = command.split()[0]
        if name in ("set_input_delay", "set_output_delay"):
            command = REFERENCE_PIN.sub("", command)
            if "-reference_pin" in command:
                fail(f"cannot read the reference pin of: {command[:120]}")
        if name == "set_driving_cell":
            continue
        objects = re.findall(r"\[(get_\w+)", command)
        if name in EXCEPTIONS and "-ignore_clock_latency" in command and set(objects) <= {"get_ports", "get_clocks"}:
            print(f"note: left out of both sessions, since a model's arc holds the clock latency: {command[:100]}")
            continue
        block.append(command)
        if name in KEEP:
            if name == "set_case_analysis" and set(objects) - {"get_ports"}:
                fail(f"case analysis on an inner pin, which the model cannot take: {command[:120]}")
            boundary.append(command)
        elif name in EXCEPTIONS:
            if set(objects) <= {"get_ports", "get_clocks"}:
                boundary.append(command)
        elif name == "set_timing_derate":
            if not objects:
                boundary.append(command)
        elif name not in DROP:
            fail(f"cannot judge the SDC command {name}")
    return block, boundary


def open_inputs(commands, declarations):
    """Inputs without a delay, a case or a clock get a zero delay against every clock in both sessions, so that
    their arcs are compared too. In func these are the reset ports, whose bound ignores clock latency."""
    clocks = []
    held = set()
    for command in commands:
        name = command.split()[0]
        ports = set(re.findall(r"get_ports\s+\{([^{}]*)\}", command))
        ports = {port for group in ports for port in group.split()}
        if name in ("create_clock", "create_generated_clock"):
            clocks.append(re.search(r"-name\s+(\S+)", command).group(1))
            if name == "create_clock":
                held |= ports
            else:
                held |= set(re.findall(r"get_ports\s+\{([^{}]*)\}\]\s*$", command))
        elif name in ("set_input_delay", "set_case_analysis"):
            held |= ports
    added = []
    names = []
    for direction, width, port in declarations:
        if direction != "input":
            continue
        bits = [port] if not width else [f"{port}[{bit}]" for bit in range(*bus_range(width))]
        for bit in bits:
            if bit in held:
                continue
            names.append(bit)
            for clock in clocks:
                added.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{bit}}}]")
    return names, added


def bus_range(width):
    high, low = (int(number) for number in re.findall(r"\d+", width))
    return min(high, low), max(high, low) + 1


def read_ports(netlist, top):
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    text = open(netlist, encoding="utf-8", errors="replace").read()
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^\s*(wire|assign|sky130_|endmodule)",
                       text, re.S | re.M)
    if not header:
        fail(f"no module {top} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M)
    if sorted(name for _, _, name in declarations) != sorted(names):
        fail(f"the port list and declarations of {top} differ in {netlist}")
    return names, declarations


def write_wrapper(path, top, names, declarations):
    lines = [f"module {top}_boundary ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width or ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {top} u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no port report {path}")
    rows = {}
    ended = False
    for line in open(path, encoding="utf-8"):
        words = line.split()
        if words == ["end"]:
            ended = True
            continue
        if len(words) != 4 or words[1] not in ("input", "output") or words[2] not in ("max", "min"):
            fail(f"unparsed line in {path}: {line.strip()}")
        slack = None
        if words[3] != "none":
            try:
                slack = float(words[3])
            except ValueError:
                fail(f"unparsed slack in {path}: {line.strip()}")
        rows[(words[0], words[1], words[2])] = slack
    if not ended or not rows:
        fail(f"{path} is cut short")
    return rows


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Port timing of a Liberty model against the routed block")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pune_hre")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the mode's constraints that the model was written from")
    parser.add_argument("--lib", action="append", required=True, help="the corner's cell and macro Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", default="sta")
    arguments = parser.parse_args()

    for path in [arguments.liberty, arguments.spef] + arguments.lib:
        if not os.path.isfile(path):
            fail(f"no input {path}")
    os.makedirs(arguments.work, exist_ok=True)
    block_sdc = os.path.join(arguments.work, "block.sdc")
    boundary_sdc = os.path.join(arguments.work, "boundary.sdc")
    wrapper = os.path.join(arguments.work, "boundary.v")
    commands = read_commands(arguments.sdc)
    block, boundary = split_constraints(commands)
    names, declarations = read_ports(arguments.netlist, arguments.top)
    opened, added = open_inputs(commands, declarations)
    if opened:
        print(f"note: a zero delay against every clock is given to {' '.join(opened)}")
    block += added
    boundary += added
    for path, commands in ((block_sdc, block), (boundary_sdc, boundary)):
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(commands) + "\n")
    write_wrapper(wrapper, arguments.top, names, declarations)

    sessions = {
        "block": dict(LIB_FILES=" ".join(arguments.lib), NETLIST=arguments.netlist, TOP=arguments.top,
                      SPEF_FILE=arguments.spef, SDC_FILE=block_sdc),
        "model": dict(LIB_FILES=arguments.liberty, NETLIST=wrapper, TOP=f"{arguments.top}_boundary",
                      SPEF_FILE="", SDC_FILE=boundary_sdc),
    }
    running = {}
    for name, settings in sessions.items():
        report = os.path.join(arguments.work, f"{name}.ports")
        if os.path.exists(report):
            os.remove(report)
        log = open(os.path.join(arguments.work, f"{name}.log"), "w")
        environment = dict(os.environ, REPORT=report, **settings)
        command = [arguments.timer, "-no_splash", "-threads", "2", "-exit", os.path.join(here, "port_timing.tcl")]
        running[name] = (subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT), report, log)
    rows = {}
    for name, (process, report, log) in running.items():
        status = process.wait()
        log.close()
        if status != 0:
            fail(f"the {name} timing session failed (exit {status}), see {log.name}")
        strays = [line for line in open(log.name, encoding="utf-8", errors="replace") if ".spef line" in line]
        if strays:
            fail(f"the parasitics do not fit the netlist: {strays[0].strip()[:120]}")
        rows[name] = read_report(report)

    block_rows, model_rows = rows["block"], rows["model"]
    if set(block_rows) != set(model_rows):
        only = sorted(set(block_rows) ^ set(model_rows))
        fail(f"the block and the model time other ports: {' '.join(' '.join(key) for key in only[:6])}")
    misses = 0
    compared = 0
    highest = (0.0, "-")
    lowest = (0.0, "-")
    kinds = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "clock-to-output max",
             ("output", "min"): "clock-to-output min"}
    for key in sorted(block_rows):
        port, direction, side = key
        block_slack, model_slack = block_rows[key], model_rows[key]
        if (block_slack is None) != (model_slack is None):
            misses += 1
            print(f"FAIL {kinds[(direction, side)]} {port}: block {block_slack}, model {model_slack}")
            continue
        if block_slack is None:
            continue
        compared += 1
        difference = model_slack - block_slack
        if difference > highest[0]:
            highest = (difference, f"{port} {kinds[(direction, side)]}")
        if difference < lowest[0]:
            lowest = (difference, f"{port} {kinds[(direction, side)]}")
        if difference > OPTIMISTIC_NS or difference < -PESSIMISTIC_NS:
            misses += 1
            print(f"FAIL {kinds[(direction, side)]} {port}: block slack {block_slack:.4f} ns, model "
                  f"{model_slack:.4f} ns ({difference * 1000:+.1f} ps)")
    if compared == 0:
        fail("no port has a timed path")
    untimed = sum(1 for value in block_rows.values() if value is None)
    print(f"check_timing_model: {os.path.basename(arguments.liberty)}: {compared} port checks compared, {untimed} "
          f"untimed in both, model against block from {lowest[0] * 1000:+.1f} ps ({lowest[1]}) to "
          f"{highest[0] * 1000:+.1f} ps ({highest[1]}), allowed -{PESSIMISTIC_NS * 1000:.0f} to "
          f"+{OPTIMISTIC_NS * 1000:.0f} ps, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
