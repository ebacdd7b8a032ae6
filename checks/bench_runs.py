#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
CELL_MODELS = ["primitives.v", "sky130_fd_sc_hd.v"]


def build(design, work, netlist, threads, dump):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [str(kit / name) for name in CELL_MODELS] + sorted(str(path) for path in (PROJECT / "tb/models").glob("*.v"))
    design_files = [netlist] if netlist else [str(PROJECT / name) for name in design["files"]]
    bench_files = [str(PROJECT / name) for name in design["bench"]["files"]]
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(threads),
               "--output-split-cfuncs", "1000", "--Mdir", str(work / "obj"), "--top-module", design["bench"]["top"],
               "-o", "bench"]
    if dump:
        command += ["--trace-saif" if dump.endswith(".saif") else "--trace-vcd", "--trace-underscore"]
        bench_files.append(str(PROJECT / "tests/activity_dump.sv"))
    command += models + design_files + bench_files
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return False

    # The bench's main task is one long function, which the C++ compiler takes minutes to optimise
    command = ["make", "-s", "-C", str(work / "obj"), "-f", "V%s.mk" % design["bench"]["top"], "-j", str(threads),
               "OPT_FAST=-O0", "OPT_GLOBAL=-O1"]
    with open(work / "compile.log", "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0


def run(work, name, plusargs, seed, period, timeout_s, random_start, dump):
    log_path = work / ("%s.seed%d.log" % (name, seed))
    command = [str(work / "obj/bench"), "+verilator+rand+reset+%d" % (2 if random_start else 0), "+verilator+seed+%d" % seed]
    command += plusargs.split()
    if dump:
        command.append("+dump=%s" % dump)
    command.append("+period_ns=%g" % period)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s).returncode
        except subprocess.TimeoutExpired:
            return name, seed, "time-out after %d s" % timeout_s
    if dump and not pathlib.Path(dump).is_file():
        return name, seed, "no activity file"
    lines = log_path.read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines if line.startswith("BENCH")]
    if status != 0:
        return name, seed, "exit %d" % status
    if any("Assertion failed" in line or line.startswith("%Error") for line in lines):
        return name, seed, "assertion or error"
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench_lines):
        return name, seed, "no BENCH PASS"
    return name, seed, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="synthesized or routed netlist in place of the RTL")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs; the bench's own runs when left out")
    parser.add_argument("--seeds", type=int, default=1)
    parser.add_argument("--extra", help="plusargs of one run that is repeated from more seeds")
    parser.add_argument("--extra-seeds", type=int, default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--zero-start", action="store_true", help="start from zeros instead of random values")
    parser.add_argument("--dump", help="activity file (.saif or .vcd) of the run")
    args = parser.parse_args()

    design = json.loads((PROJECT / "design.json").read_text())
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    dump = str(pathlib.Path(args.dump).resolve()) if args.dump else None
    if not build(design, work, args.netlist, args.threads, dump):
        print("bench runs: build failed, see %s" % work)
        return 1

    runs = args.runs if args.runs else design["bench"]["plusargs"]
    starts = [(plusargs, seed) for plusargs in runs for seed in range(1, args.seeds + 1)]
    if args.extra:
        starts += [(args.extra, seed) for seed in range(1, args.extra_seeds + 1) if (args.extra, seed) not in starts]
    period = design["clocks"][0]["period_ns"]
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for plusargs, seed in starts:
            name = plusargs.replace("+", "").replace(" ", ",")
            jobs.append(pool.submit(run, work, name, plusargs, seed, period, args.timeout, not args.zero_start, dump))
    failures = [job.result() for job in jobs if job.result()[2]]
    for name, seed, reason in failures:
        print("bench runs: %s seed %d fails: %s" % (name, seed, reason))
    print("bench runs: %d of %d runs pass" % (len(jobs) - len(failures), len(jobs)))
    return 1 if failures or not jobs else 0


if __name__ == "__main__":
    sys.exit(main())
