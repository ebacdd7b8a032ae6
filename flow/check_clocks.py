#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys

# Skew is the spread of register latencies within one clock. core_clk and axi_clk are timed as synchronous, so
# their trees are held to one insertion delay. Each SRAM's clock pins are held to the mean latency of the
# registers that drive or read its pins, so that no macro is clocked early or late against them.
CLOCKS = ["core_clk", "axi_clk", "acq_clk"]
CORNERS = ["slow", "fast"]
SKEW_LIMIT = 0.5
INSERTION_MATCH = 0.2
# The configuration copies run on axi_clk beside the core_clk registers that they feed, so the two trees' arrivals
# there are a local skew, held to the core's own limit
COPIES = ["u_record_config", "u_main_config", "u_zoom_config", "u_columns_main_config", "u_columns_zoom_config"]
COPY_SKEW_LIMIT = 0.5
# Every SRAM clock pin is held to 150 ps of slew at the typical corner. The tree aims at 0.2 ns at the slow corner,
# which is reported beside it and fails nothing.
SRAM_CLOCK_PINS = [f"u_bank{bank}.u_macro/clk{port}" for bank in range(8) for port in (0, 1)] + \
    ["u_index.u_macro/clk0", "u_index.u_macro/clk1"]
SLEW_LIMIT_PS = 150.0
SLEW_AIM_PS = 200.0


def fail(message):
    print(f"FAIL check_clocks: {message}")
    sys.exit(1)


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no clock report {path}")
    rows = {}
    slews = {}
    for line in open(path, encoding="utf-8"):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "slew":
            try:
                slews[(words[1], words[2])] = (float(words[3]), float(words[4]))
            except (IndexError, ValueError):
                fail(f"unparsed line in {path}: {line.strip()}")
            continue
        if len(words) == 3 and words[2] == "0":
            rows[(words[0], words[1])] = None
            continue
        if len(words) != 6:
            fail(f"unparsed line in {path}: {line.strip()}")
        rows[(words[0], words[1])] = (int(words[2]), float(words[3]), float(words[4]), float(words[5]))
    return rows, slews


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay of the final layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slow-spef", required=True, help="the sign-off's extraction at the slow corner")
    parser.add_argument("--fast-spef", required=True, help="the sign-off's extraction at the fast corner")
    parser.add_argument("--typical-spef", required=True, help="the sign-off's extraction at the typical corner")
    parser.add_argument("--report", required=True)
    parser.add_argument("--reuse", action="store_true", help="judge an existing report without a new timing session")
    arguments = parser.parse_args()

    if not arguments.reuse:
        for path in (arguments.def_file, arguments.slow_spef, arguments.fast_spef, arguments.typical_spef):
            if not os.path.isfile(path):
                fail(f"no input {path}")
        environment = dict(os.environ, DEF_FILE=arguments.def_file, SLOW_SPEF_FILE=arguments.slow_spef,
                           FAST_SPEF_FILE=arguments.fast_spef, TYPICAL_SPEF_FILE=arguments.typical_spef,
                           REPORT_FILE=arguments.report, SDC_FILE=os.path.join(here, "..", "constraints", "pune_hre.sdc"))
        for name in ("MACRO_LEFS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "TYPICAL_LIB_FILES", "FLOW_HOME"):
            if not environment.get(name):
                fail(f"{name} is not set")
        if os.path.exists(arguments.report):
            os.remove(arguments.report)
        log = arguments.report + ".log"
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_init", os.path.join(here, "clock_report.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail(f"the timing session failed (exit {result.returncode}), see {log}")

    rows, slews = read_report(arguments.report)
    misses = 0
    for corner in CORNERS:
        for clock in CLOCKS + ["sram_clk"]:
            row = rows.get((clock, corner))
            if row is None:
                fail(f"{clock} has no latency at the {corner} corner")
            count, least, mean, greatest = row
            print(f"{clock:9s} {corner:5s} {count:5d} pins, latency {least:.3f} to {greatest:.3f} ns, mean {mean:.3f} ns, "
                  f"skew {greatest - least:.3f} ns")
        for clock in CLOCKS:
            count, least, mean, greatest = rows[(clock, corner)]
            passed = greatest - least <= SKEW_LIMIT
            misses += not passed
            print(f"{'PASS' if passed else 'FAIL'} skew {clock} {corner}: {greatest - least:.3f} ns (limit {SKEW_LIMIT} ns)")
        core = rows[("core_clk", corner)]
        axi = rows[("axi_clk", corner)]
        difference = axi[2] - core[2]
        passed = abs(difference) <= INSERTION_MATCH
        misses += not passed
        print(f"{'PASS' if passed else 'FAIL'} insertion axi_clk against core_clk {corner}: {difference:+.3f} ns "
              f"(limit {INSERTION_MATCH} ns)")
        macros = sorted(name[5:] for name, row_corner in rows if name.startswith("sram:") and row_corner == corner)
        if not macros:
            fail(f"no SRAM is reported at the {corner} corner")
        for macro in macros:
            own = rows.get((f"sram:{macro}", corner))
            registers = rows.get((f"regs:{macro}", corner))
            if own is None or registers is None:
                fail(f"{macro} has no clock pin or no register latency at the {corner} corner")
            difference = own[2] - registers[2]
            passed = abs(difference) <= INSERTION_MATCH
            misses += not passed
            print(f"{'PASS' if passed else 'FAIL'} SRAM {macro} {corner}: clock pins {own[1]:.3f} to {own[3]:.3f} ns, "
                  f"{registers[0]} registers at its pins {registers[1]:.3f} to {registers[3]:.3f} ns, mean against mean "
                  f"{difference:+.3f} ns (limit {INSERTION_MATCH} ns)")
        for copy in COPIES:
            launch = rows.get((f"copy:{copy}", corner))
            capture = rows.get((f"load:{copy}", corner))
            pairs = rows.get((f"pair:{copy}", corner))
            if launch is None or capture is None or pairs is None:
                fail(f"{copy} has no axi_clk register, no core_clk load or no pair at the {corner} corner")
            worst = max(abs(pairs[1]), abs(pairs[3]))
            passed = worst <= COPY_SKEW_LIMIT
            misses += not passed
            print(f"{'PASS' if passed else 'FAIL'} copy {copy} {corner}: axi_clk at {launch[0]} registers {launch[1]:.3f} "
                  f"to {launch[3]:.3f} ns, core_clk at {capture[0]} loads {capture[1]:.3f} to {capture[3]:.3f} ns, "
                  f"load less copy over {pairs[0]} pairs {pairs[1]:+.3f} to {pairs[3]:+.3f} ns (limit {COPY_SKEW_LIMIT} ns)")

    # SRAM CLOCK PIN SLEW
    for pin in SRAM_CLOCK_PINS:
        typical = slews.get((pin, "typical"))
        slow = slews.get((pin, "slow"))
        if typical is None or slow is None or min(typical + slow) <= 0.0:
            fail(f"{pin} has no slew at the typical or the slow corner")
        worst = 1000 * max(typical)
        passed = worst <= SLEW_LIMIT_PS
        misses += not passed
        print(f"{'PASS' if passed else 'FAIL'} slew {pin} typical: {worst:.1f} ps "
              f"(rise {1000 * typical[0]:.1f}, fall {1000 * typical[1]:.1f}, limit {SLEW_LIMIT_PS:.0f} ps)")
        worst = 1000 * max(slow)
        print(f"     slew {pin} slow: {worst:.1f} ps (rise {1000 * slow[0]:.1f}, fall {1000 * slow[1]:.1f}), "
              f"{'over' if worst > SLEW_AIM_PS else 'within'} the tree's {SLEW_AIM_PS:.0f} ps aim")
    extra = sorted({pin for pin, _ in slews} - set(SRAM_CLOCK_PINS))
    if extra:
        fail(f"the report has slews of unexpected pins {extra}")
    print(f"check_clocks: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
