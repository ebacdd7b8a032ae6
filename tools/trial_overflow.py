#!/usr/bin/env python3
"""Global route overflow of each trial route in a log of flow/report_placed.tcl, or of the flow's own global
routing step.

A trial log holds the markers 'trial route: NAME' before each route and 'trial route: end' after the last; each
route must end in the router's final congestion report. The flow's log (5_1_grt.log) holds the first route's
report and then the incremental routes after each repair, which end in 'left an overflow of N' lines. A route
without its report, or a report without its total, fails.
"""

import argparse
import re
import sys

MARKER = re.compile(r"^trial route: (\S+)", re.M)
TOTAL = re.compile(r"Final congestion report:.*?^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)",
                   re.M | re.S)
TIGHTEST = re.compile(r"Tightest area \(([\d.]+), ([\d.]+)\) \(([\d.]+), ([\d.]+)\) um: (\d+)% of what detailed "
                      r"routing can fill; ([\d.]+)% of the die is above 100%")
INCREMENTAL = re.compile(r"left an overflow of (\d+)")


def route_figures(text):
    total = TOTAL.search(text)
    if not total:
        return None
    figures = {"overflow": int(total.group(6)), "usage_percent": float(total.group(3))}
    tightest = TIGHTEST.search(text, total.end())
    if tightest:
        figures["tightest"] = "(%s, %s) %s%%" % (tightest.group(1), tightest.group(2), tightest.group(5))
        figures["over_100_percent_of_die"] = float(tightest.group(6))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--kind", choices=("trial", "flow"), default="trial")
    parser.add_argument("--output", help="file for the figures, one line a route")
    args = parser.parse_args()
    text = open(args.log, encoding="utf-8", errors="replace").read()

    lines = []
    failed = False
    if args.kind == "trial":
        marks = list(MARKER.finditer(text))
        names = [mark.group(1) for mark in marks]
        if len(marks) < 2 or names[-1] != "end":
            print("trial_overflow: FAIL %s holds no complete set of trial routes (markers: %s)" % (args.log, names))
            return 1
        for mark, following in zip(marks, marks[1:]):
            figures = route_figures(text[mark.end():following.start()])
            if figures is None:
                print("trial_overflow: FAIL route %s in %s has no final congestion report" % (mark.group(1), args.log))
                failed = True
                continue
            lines.append("%s overflow %d usage %.2f%% tightest %s above_100 %s%%" % (
                mark.group(1), figures["overflow"], figures["usage_percent"], figures.get("tightest", "-"),
                figures.get("over_100_percent_of_die", "-")))
    else:
        figures = route_figures(text)
        if figures is None:
            print("trial_overflow: FAIL %s has no final congestion report" % args.log)
            return 1
        lines.append("first overflow %d usage %.2f%% tightest %s above_100 %s%%" % (
            figures["overflow"], figures["usage_percent"], figures.get("tightest", "-"),
            figures.get("over_100_percent_of_die", "-")))
        incremental = INCREMENTAL.findall(text)
        if incremental:
            lines.append("after_repairs overflow %s (incremental routes: %s)" % (
                incremental[-1], ", ".join(incremental)))
    for line in lines:
        print(line)
    if args.output:
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
