#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bench_runs

PROJECT = bench_runs.PROJECT


def copy_rtl(work, patch):
    source = work / "source"
    shutil.copytree(PROJECT / "rtl", source / "rtl")
    if not patch:
        return source
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(source),
               "-i", str(patch)]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "patch.log").write_text(result.stdout + result.stderr)
    return source if result.returncode == 0 else None


def copy_design(design, work, source, without_assertions, probes, bench):
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise SystemExit("mutant copy: design file %s lies outside rtl/" % name)
        files.append(str(source / name))

    # Modules that a patch adds for one instance
    files += sorted(str(path) for path in (source / "rtl").glob("*.v") if str(path) not in files)

    # The sign-off reads the RTL as synthesis does, and every assertion stands behind ifndef SYNTHESIS
    if without_assertions:
        header = work / "without_assertions.vh"
        header.write_text("`define SYNTHESIS\n")
        files.insert(0, str(header))
    copied = dict(design)
    copied["files"] = files
    copied["bench"] = dict(design["bench"])
    if bench:
        top, _, path = bench.partition(":")
        copied["bench"]["top"] = top
        copied["bench"]["files"] = [path]
    copied["bench"]["files"] = copied["bench"]["files"] + [str(probe) for probe in probes]
    return copied


def outcome(work, name, reason):
    log_path = work / ("%s.seed1.log" % name)
    if not log_path.is_file():
        return None, "no log"
    lines = log_path.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")
                or "Assertion failed" in line]
    if reason is None:
        return "PASS", ""
    if reason.startswith("time-out"):
        return "FAIL", reason
    if failures:
        return "FAIL", "%s: %s" % (reason, failures[0])
    return None, reason


def marked_lines(log_path, prefix):
    if not log_path.is_file():
        return None
    return [line for line in log_path.read_text(errors="replace").splitlines() if line.startswith(prefix)]


# The bench prints TIMING lines where the interface leaves the cycle of a column free, and a probe prints PROBE lines
# of state behind the ports. A mutant that acts there moves them against the frozen RTL's run, even when every check
# passes.
def compare_lines(work, reference, names, prefixes):
    differing = 0
    parts = []
    for prefix in prefixes:
        compared = 0
        apart = 0
        for name in names:
            ours = marked_lines(work / ("%s.seed1.log" % name), prefix)
            theirs = marked_lines(reference / ("%s.seed1.log" % name), prefix)
            if ours is None or theirs is None:
                return None, "no log of %s in both folders" % name
            if len(ours) != len(theirs):
                return None, "%s has %d %s lines, the reference %d" % (name, len(ours), prefix.strip(), len(theirs))
            compared += len(ours)
            apart += sum(mine != other for mine, other in zip(ours, theirs))
        if compared == 0:
            return None, "no %s lines in any run" % prefix.strip()
        differing += apart
        parts.append("%d of %d %s lines" % (apart, compared, prefix.strip()))
    return differing, "%s differ from %s" % (" and ".join(parts), reference)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="unified diff against rtl/, applied with patch -p1")
    parser.add_argument("--expect", choices=["caught", "survives"], default="survives")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs; the bench's own runs when left out")
    parser.add_argument("--without-assertions", action="store_true",
                        help="leave out the RTL's assertions, as the sign-off's mutants do")
    parser.add_argument("--probe", action="append", default=[],
                        help="module bound into the bench, which prints PROBE lines; may be given more than once")
    parser.add_argument("--bench", help="another bench of the RTL as TOP:FILE, run in place of the design's")
    parser.add_argument("--compare-with", help="work folder of the frozen RTL's copy run, whose TIMING lines, and PROBE "
                                               "lines with --probe, are compared with this run's")
    parser.add_argument("--expect-compare", choices=["differs", "same"], help="expected outcome of that comparison")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    if not args.patch and args.expect != "survives":
        parser.error("the frozen RTL must pass every run, so --expect caught needs --patch")
    if bool(args.compare_with) != bool(args.expect_compare):
        parser.error("--compare-with and --expect-compare go together")
    if args.bench and not args.runs:
        parser.error("--bench needs --runs")

    label = pathlib.Path(args.patch).stem if args.patch else "frozen RTL"
    design = json.loads((PROJECT / "design.json").read_text())
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ["source", "obj"]:
        shutil.rmtree(work / stale, ignore_errors=True)
    for stale in work.glob("*.log"):
        stale.unlink()

    patch = pathlib.Path(args.patch).resolve() if args.patch else None
    if patch and not patch.is_file():
        print("mutant copy %s: no patch file %s" % (label, patch))
        return 2
    source = copy_rtl(work, patch)
    if source is None:
        print("mutant copy %s: the patch does not apply, see %s" % (label, work / "patch.log"))
        return 2
    probes = [pathlib.Path(name).resolve() for name in args.probe]
    for probe in probes:
        if not probe.is_file():
            print("mutant copy %s: no probe file %s" % (label, probe))
            return 2
    if args.bench:
        top, _, path = args.bench.partition(":")
        if not top or not (PROJECT / path).is_file():
            print("mutant copy %s: no bench %s" % (label, args.bench))
            return 2
    if not bench_runs.build(copy_design(design, work, source, args.without_assertions, probes, args.bench), work, None,
                            args.threads, None):
        print("mutant copy %s: build failed, see %s" % (label, work))
        return 2

    runs = args.runs if args.runs else design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        jobs = [pool.submit(bench_runs.run, work, plusargs.replace("+", "").replace(" ", ","), plusargs, 1, period,
                            args.timeout, False, None) for plusargs in runs]
    results = [job.result() for job in jobs]

    failed = 0
    unread = 0
    for name, _, reason in results:
        verdict, detail = outcome(work, name, reason)
        if verdict is None:
            unread += 1
            print("mutant copy %s %s: log not understood (%s)" % (label, name, detail))
            continue
        failed += verdict == "FAIL"
        print("mutant copy %s %s: %s%s" % (label, name, verdict, " (%s)" % detail if detail else ""))
    if unread or not results:
        print("mutant copy %s: %d of %d run logs not understood" % (label, unread, len(results)))
        return 2

    caught = failed > 0
    as_expected = caught == (args.expect == "caught")
    if args.compare_with:
        names = [name for name, _, _ in results]
        prefixes = ["TIMING "] + (["PROBE "] if probes else [])
        differing, detail = compare_lines(work, pathlib.Path(args.compare_with).resolve(), names, prefixes)
        if differing is None:
            print("mutant copy %s: not compared with the frozen RTL (%s)" % (label, detail))
            return 2
        compare_expected = (differing > 0) == (args.expect_compare == "differs")
        print("mutant copy %s: %s, expected %s: %s" % (label, detail, "a difference" if args.expect_compare == "differs"
                                                        else "none", "as expected" if compare_expected else "NOT as expected"))
        as_expected = as_expected and compare_expected
    if patch:
        found = "the mutant %s; expected %s" % ("is caught" if caught else "survives", args.expect)
    else:
        found = "expected none"
    print("mutant copy %s: %d of %d runs fail, %s: %s" % (label, failed, len(results), found,
                                                          "as expected" if as_expected else "NOT as expected"))
    return 0 if as_expected else 1


if __name__ == "__main__":
    sys.exit(main())
