import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s\w*df\w*_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__e?df\w*_\d+$")
SPARE = re.compile(r"^spare_(\d\d)_(\w+)$")
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}
PERIODS_NS = {"core_clk": 50.0, "axi_clk": 60.0, "acq_clk": 70.0}
MARGIN_BITS = 32


class CheckError(Exception):
    pass


# VERILOG READING
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#])")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise CheckError(f"unparsed text: {text[position:position + 60]!r}")
            return tokens
        tokens.append(match.group(1))
        position = match.end()


def statements_of(tokens):
    statement = []
    for token in tokens:
        statement.append(token)
        if token == ";" or (token in ("endmodule",) and len(statement) == 1):
            yield statement
            statement = []
    if statement:
        raise CheckError(f"unterminated statement: {' '.join(statement[:12])}")


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.connections = {}
        self.loads = {}
        self.drivers = {}

    def expand(self, items):
        bits = []
        index = 0
        while index < len(items):
            token = items[index]
            if token == ",":
                index += 1
                continue
            if re.fullmatch(r"\d+'[bBhHdDoO].*", token):
                width = int(token.split("'")[0])
                bits.extend(["<const>"] * width)
                index += 1
                continue
            name = bare(token)
            if index + 3 < len(items) and items[index + 1] == "[" and items[index + 3] == "]":
                bits.append(f"{name}[{items[index + 2]}]")
                index += 4
                continue
            if index + 5 < len(items) and items[index + 1] == "[" and items[index + 3] == ":":
                high, low = int(items[index + 2]), int(items[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 6
                continue
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
            index += 1
        return bits

    def declare(self, statement):
        kind = statement[0]
        body = statement[1:-1]
        width = None
        if body and body[0] == "[":
            if len(body) < 5 or body[2] != ":" or body[4] != "]":
                raise CheckError(f"unparsed declaration: {' '.join(statement)}")
            width = (int(body[1]), int(body[3]))
            body = body[5:]
        for token in body:
            if token == ",":
                continue
            name = bare(token)
            if width:
                self.widths[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def instance(self, statement):
        cell = statement[0]
        position = 1
        if statement[position] == "#":
            raise CheckError(f"parameters on instance of {cell} are not expected")
        name = bare(statement[position])
        position += 1
        if statement[position] != "(" or statement[-2] != ")":
            raise CheckError(f"unparsed instance: {' '.join(statement[:12])}")
        pins = {}
        body = statement[position + 1:-2]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise CheckError(f"unparsed connection in {name}: {' '.join(body[index:index + 8])}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = [token for token in body[index + 3:end] if token not in ("{", "}")]
            pins[pin] = self.expand(expression)
            index = end + 1
        self.cells[name] = cell
        self.connections[name] = pins

    @classmethod
    def read(cls, path, top):
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        netlist = cls(top)
        inside = False
        found = False
        for statement in statements_of(tokens):
            head = statement[0]
            if head == "module":
                inside = bare(statement[1]) == top
                found = found or inside
                continue
            if head == "endmodule":
                inside = False
                continue
            if not inside:
                continue
            if head in ("input", "output", "inout", "wire"):
                netlist.declare(statement)
            elif head == "assign":
                if "=" not in statement:
                    raise CheckError(f"unparsed assign: {' '.join(statement)}")
                split = statement.index("=")
                left = netlist.expand(statement[1:split])
                right = netlist.expand([t for t in statement[split + 1:-1] if t not in ("{", "}")])
                if len(left) != len(right):
                    raise CheckError(f"unequal assign: {' '.join(statement)}")
                for target, source in zip(left, right):
                    netlist.cells[f"<assign>{target}"] = "<assign>"
                    netlist.connections[f"<assign>{target}"] = {"A": [source], "X": [target]}
            else:
                netlist.instance(statement)
        if not found:
            raise CheckError(f"{path} has no module {top}")
        return netlist

    def link(self, directions):
        self.directions = directions
        for name, cell in self.cells.items():
            if cell == "<assign>":
                pin_directions = {"A": "input", "X": "output"}
            elif cell in directions:
                pin_directions = directions[cell]
            else:
                raise CheckError(f"no model of cell {cell} ({name})")
            for pin, bits in self.connections[name].items():
                if pin not in pin_directions:
                    raise CheckError(f"{cell} has no pin {pin} ({name})")
                for bit in bits:
                    if bit == "<const>":
                        continue
                    if pin_directions[pin] == "output":
                        if bit in self.drivers:
                            raise CheckError(f"net {bit} has two drivers")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def pin_net(self, instance, pin):
        bits = self.connections[instance].get(pin, [])
        if len(bits) != 1 or bits[0] == "<const>":
            return None
        return bits[0]

    def port_bits(self, name):
        if name not in self.ports:
            raise CheckError(f"the netlist has no port {name}")
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def pin_directions(model_files):
    directions = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
            ports = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\b[^;]*?(\w+(?:\s*,\s*\w+)*)\s*;", match.group(2),
                                          re.M):
                for pin in re.split(r"\s*,\s*", names):
                    ports[pin] = "output" if kind == "output" else "input"
            if ports:
                directions.setdefault(match.group(1), ports)
    return directions


# CHAIN TRACING
def is_buffer(cell):
    return cell == "<assign>" or BUFFER.match(cell)


def forward(netlist, net, polarity, targets):
    # Breadth-first through buffers and inverters to scan data pins and output ports
    found = []
    seen = set()
    queue = [(net, polarity)]
    while queue:
        net, polarity = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        if net in targets:
            found.append(("port", net, polarity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "A" and is_buffer(cell):
                queue.append((netlist.pin_net(instance, "X"), polarity))
            elif pin == "A" and INVERTER.match(cell):
                queue.append((netlist.pin_net(instance, "Y"), polarity ^ 1))
            elif pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(("flop", instance, polarity))
    return found


def flop_outputs(netlist, instance, polarity):
    outputs = []
    for pin, inversion in (("Q", 0), ("Q_N", 1)):
        net = netlist.pin_net(instance, pin)
        if net is not None:
            outputs.append((net, polarity ^ inversion))
    return outputs


def backward(netlist, net, stop):
    # From a net back through buffers and inverters to its source: a scan flop, the port, or nothing
    polarity = 0
    for _ in range(200):
        if net == stop:
            return ("port", net, polarity)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        cell = netlist.cells[instance]
        if is_buffer(cell):
            net = netlist.pin_net(instance, "A")
        elif INVERTER.match(cell):
            net = netlist.pin_net(instance, "A")
            polarity ^= 1
        elif SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            return ("flop", instance, polarity ^ (pin == "Q_N"))
        else:
            return None
        if net is None:
            return None
    return None


def clock_source(netlist, instance, clocks):
    net = netlist.pin_net(instance, "CLK")
    inverted = 0
    for _ in range(100):
        if net is None:
            return None, inverted
        if net in clocks:
            return net, inverted
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inverted
        driver_instance, pin = driver
        cell = netlist.cells[driver_instance]
        if is_buffer(cell):
            net = netlist.pin_net(driver_instance, "A")
        elif INVERTER.match(cell):
            net = netlist.pin_net(driver_instance, "A")
            inverted ^= 1
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            net = netlist.pin_net(driver_instance, "CLK")
        else:
            return None, inverted
    return None, inverted


def trace_chain(netlist, index, scan_in, scan_out, clocks):
    chain = {"index": index, "flops": [], "problems": [], "polarity": 0}
    start = scan_in[index]
    end = scan_out[index]
    outputs = set(scan_out)
    links = [(start, 0)]
    visited = set()
    complete = False
    while True:
        found = []
        for net, polarity in links:
            found.extend(forward(netlist, net, polarity, outputs))
        if not found:
            last = chain["flops"][-1] if chain["flops"] else start
            chain["problems"].append(f"broken after {last}: no scan data pin or scan output follows")
            break
        if len(found) > 1:
            chain["problems"].append(f"branches after {len(chain['flops'])} flops: "
                                     + ", ".join(item[1] for item in found[:4]))
            break
        kind, target, polarity = found[0]
        if kind == "port":
            if target != end:
                chain["problems"].append(f"ends at {target}, not at {end}")
            chain["polarity"] = polarity
            complete = target == end
            break
        if target in visited:
            chain["problems"].append(f"loops back to {target}")
            break
        visited.add(target)
        chain["flops"].append(target)
        links = flop_outputs(netlist, target, polarity)

    # A broken chain is measured from both ends, so that the shift still runs with its full latency
    tail = []
    if not complete:
        net = end
        tail_polarity = 0
        while True:
            source = backward(netlist, net, start)
            if source is None or source[0] == "port" or source[1] in visited or source[1] in tail:
                break
            tail.append(source[1])
            tail_polarity ^= source[2]
            net = netlist.pin_net(source[1], "SCD")
            if net is None:
                break
        chain["polarity"] = tail_polarity
    chain["length"] = len(chain["flops"]) + len(tail)
    chain["members"] = chain["flops"] + tail

    domains = set()
    for instance in chain["flops"] + tail:
        clock, inverted = clock_source(netlist, instance, clocks)
        if clock is None:
            chain["problems"].append(f"{instance} has no clock from a clock port")
        elif inverted:
            chain["problems"].append(f"{instance} takes the falling edge of {clock}")
        else:
            domains.add(clock)
    if len(domains) != 1:
        chain["problems"].append("clocks: " + (", ".join(sorted(domains)) or "none"))
    chain["clock"] = sorted(domains)[0] if domains else None
    chain["first"] = (chain["flops"] or tail[::-1] or ["-"])[0]
    chain["last"] = (tail[:1] or chain["flops"][-1:] or ["-"])[0]
    return chain


# SPARE CELLS
def spare_faults(netlist):
    """Every input of a spare cell reads a spare tie's LO directly, and every output is open."""
    spares = sorted(name for name in netlist.cells if SPARE.match(name))
    ports = {bit for port in netlist.ports for bit in netlist.port_bits(port)}
    ties = {name for name in spares if SPARE.match(name).group(2) == "tie"}
    faults = []
    for name in spares:
        cell = netlist.cells[name]
        for pin, direction in sorted(netlist.directions[cell].items()):
            if pin in SUPPLY_PINS:
                continue
            net = netlist.pin_net(name, pin)
            if direction == "input":
                source = netlist.drivers.get(net)
                if net is None:
                    faults.append(f"{name} {pin} is not driven by a net")
                elif net in ports or source is None or source[0] not in ties or source[1] != "LO":
                    faults.append(f"{name} {pin} reads {net}" + (f" from {source[0]} {source[1]}" if source else ""))
            elif net is not None and name in ties and pin == "LO":
                stray = [f"{load} {load_pin}" for load, load_pin in netlist.loads.get(net, []) if load not in spares]
                if stray or net in ports:
                    faults.append(f"{name} LO drives {', '.join(stray[:2]) or 'a port'}")
            elif net is not None and (netlist.loads.get(net) or net in ports):
                faults.append(f"{name} {pin} drives {net}")
    return spares, faults


# BENCH
def bench_text(netlist, design, chains, patterns, scan_in_name, scan_out_name):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {design["reset"]["port"]: design["reset"]["active"]}
    for reset in design.get("more_resets") or []:
        resets[reset["port"]] = reset["active"]
    zero = "1'b0"
    held = {"scan_en": "1'b1", "test_mode": "1'b1"}
    for port, active in resets.items():
        held[port] = "1'b1" if active == "low" else "1'b0"

    lines = ["// generated by checks/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for clock in clocks:
        lines.append(f"reg {clock} = 1'b0;")
        lines.append(f"always #{PERIODS_NS[clock] / 2} {clock} = ~{clock};")
    lines.append("")
    connections = []
    for port, kind in sorted(netlist.ports.items()):
        width = netlist.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if port in clocks:
            connections.append(f"    .{port}({port})")
        elif port == scan_in_name:
            lines.append(f"reg  {vector}{port} = 0;")
            connections.append(f"    .{port}({port})")
        elif kind == "output":
            lines.append(f"wire {vector}{port};")
            connections.append(f"    .{port}({port})")
        elif port in held:
            connections.append(f"    .{port}({held[port]})")
        elif kind == "input":
            connections.append(f"    .{port}({'0' if width else zero})")
        else:
            raise CheckError(f"port {port} is {kind}")
    lines += ["", f"{netlist.top} dut (", ",\n".join(connections), ");", "", "integer done = 0;", ""]

    cycles = []
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        pattern = patterns[index]
        bits = "".join(str(bit) for bit in reversed(pattern))
        clock = chain["clock"] or clocks[0]
        total = length + len(pattern)
        cycles.append(total * PERIODS_NS[clock])
        lines += [
            f"// CHAIN {index}",
            f"reg [{len(pattern) - 1}:0] pattern_{index} = {len(pattern)}'b{bits};",
            f"integer errors_{index} = 0;",
            f"integer first_{index} = -1;",
            f"initial begin : shift_{index}",
            "    integer n;",
            f"    for (n = 0; n < {total}; n = n + 1) begin",
            f"        @(negedge {clock});",
            f"        if (n >= {length} && {scan_out_name}[{index}] !== (pattern_{index}[n - {length}] ^ 1'b{chain['polarity']})) begin",
            f"            errors_{index} = errors_{index} + 1;",
            f"            if (first_{index} < 0) first_{index} = n - {length};",
            "        end",
            f"        {scan_in_name}[{index}] = n < {len(pattern)} ? pattern_{index}[n] : 1'b0;",
            "    end",
            f"    $display(\"CHAIN {index} BITS {len(pattern)} ERRORS %0d FIRST %0d\", errors_{index}, first_{index});",
            "    done = done + 1;",
            "end",
            "",
        ]
    watchdog = int(2 * max(cycles)) + 1000
    lines += [
        "initial begin",
        f"    wait (done == {len(chains)});",
        "    $finish;",
        "end",
        "",
        "initial begin",
        f"    #{watchdog};",
        "    $display(\"TIMEOUT\");",
        "    $finish;",
        "end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        raise CheckError(f"{command[0]} ended with {result.returncode}, see {log}:\n" + "".join(tail))


def main():
    parser = argparse.ArgumentParser(description="Scan shift of every chain of a netlist with stitched chains")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--sram-models", nargs="+",
                        default=["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
                                 "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        verilator = shutil.which("verilator")
        if verilator is None:
            raise CheckError("verilator is not on PATH")
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
        cell_models = [os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v")]
        for path in [arguments.netlist, arguments.design] + cell_models + arguments.sram_models:
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        with open(arguments.design) as handle:
            design = json.load(handle)
        clocks = [clock["port"] for clock in design["clocks"]]
        for clock in clocks:
            if clock not in PERIODS_NS:
                raise CheckError(f"no shift period for clock {clock}")

        # TRACE
        netlist = Netlist.read(arguments.netlist, design["top"])
        netlist.link(pin_directions(cell_models + arguments.sram_models))
        scan_in = netlist.port_bits(arguments.scan_in)
        scan_out = netlist.port_bits(arguments.scan_out)
        if len(scan_in) != len(scan_out):
            raise CheckError(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
        chains = [trace_chain(netlist, index, scan_in, scan_out, clocks) for index in range(len(scan_in))]
        spares, faults = spare_faults(netlist)
        spare_flops = sorted(name for name in spares if SCAN_FLOP.match(netlist.cells[name])
                             or PLAIN_FLOP.match(netlist.cells[name]))
        flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and not SPARE.match(name)}
        plain = sorted(name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell) and not SPARE.match(name))
        members = {name for chain in chains for name in chain["members"]}
        off_chain = sorted(flops - members)
        spares_on_chains = sorted(members & set(spare_flops))

        # SIMULATION
        os.makedirs(arguments.work, exist_ok=True)
        generator = random.Random(arguments.seed)
        patterns = {}
        for chain in chains:
            length = chain["length"] + MARGIN_BITS
            patterns[chain["index"]] = [generator.randint(0, 1) for _ in range(length)]
        bench = os.path.join(arguments.work, "scan_shift_tb.v")
        with open(bench, "w") as handle:
            handle.write(bench_text(netlist, design, chains, patterns, arguments.scan_in, arguments.scan_out))

        build = os.path.join(arguments.work, "obj")
        if os.path.isdir(build):
            shutil.rmtree(build)
        started = time.time()
        run([verilator, "--binary", "--timing", "-j", str(arguments.threads), "--x-initial", "unique",
             "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift",
             *cell_models, *arguments.sram_models, os.path.abspath(arguments.netlist), bench],
            os.path.join(arguments.work, "build.log"))
        built = time.time()
        log = os.path.join(arguments.work, "sim.log")
        run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"], log)
        finished = time.time()

        results = {}
        with open(log) as handle:
            for line in handle:
                line = line.rstrip("\n")
                match = re.fullmatch(r"CHAIN (\d+) BITS (\d+) ERRORS (\d+) FIRST (-?\d+)", line)
                if match:
                    results[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
                elif not line.startswith("- ") and line.strip():
                    raise CheckError(f"unparsed line in {log}: {line}")
        if sorted(results) != [chain["index"] for chain in chains]:
            raise CheckError(f"the simulation reported chains {sorted(results)}, expected {len(chains)}")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_shift: FAIL: {error}", file=sys.stderr)
        return 1

    # REPORT
    passed = True
    print(f"scan_shift: {arguments.netlist}, {len(flops)} functional scan flops, {len(flops & members)} in chains, "
          f"build {built - started:.0f} s, run {finished - built:.0f} s")
    print(f"{'chain':>5} {'clock':<9} {'length':>6} {'bits':>5} {'errors':>6}  result")
    for chain in chains:
        bits, errors, first = results[chain["index"]]
        good = not chain["problems"] and errors == 0
        passed = passed and good
        print(f"{chain['index']:>5} {chain['clock'] or '-':<9} {chain['length']:>6} {bits:>5} {errors:>6}  "
              f"{'PASS' if good else 'FAIL'}")
        for problem in chain["problems"]:
            print(f"      {problem}")
        if errors:
            print(f"      first wrong bit {first} of the pattern")

    # SPARES AND COVERAGE
    def verdict(name, good, figure):
        print(f"scan_shift: {'PASS' if good else 'FAIL'} {name}: {figure}")
        return bool(good)

    print(f"scan_shift: spare flops: {len(spare_flops)} apart from the {len(flops) + len(plain)} functional flops" +
          (f": {' '.join(spare_flops)}" if spare_flops else ""))
    passed &= verdict("spare ties", not faults,
                      f"inputs of the {len(spares)} spare cells read a spare tie's LO directly, outputs open" +
                      (f"; against it: {'; '.join(faults[:4])}" if faults else "") +
                      (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))
    passed &= verdict("functional flops", not plain, f"{len(flops)} scan flops, {len(plain)} without scan" +
                      (f" {plain[:3]}" if plain else ""))
    passed &= verdict("chain coverage", not off_chain,
                      f"{len(flops) - len(off_chain)} of {len(flops)} functional scan flops on a chain" +
                      (f"; off {' '.join(off_chain[:3])}" if off_chain else ""))
    passed &= verdict("spare flops off chains", not spares_on_chains,
                      f"{len(spares_on_chains)} of {len(spare_flops)} spare flops on a chain" +
                      (f" {' '.join(spares_on_chains[:3])}" if spares_on_chains else ""))
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
