#!/usr/bin/env python3
"""Worst slacks of the hand-off with the committed and with the written constraints, a session each.

Each corner's written file, <level>.<mode>.<corner>.sdc, is timed at that corner against the committed
constraints, for every corner of the hand-off views. A written file that is missing fails."""

import argparse
import os
import re
import subprocess
import sys

RESULT = re.compile(r"^handoff_timing: (\S+) (\S+) (\S+) setup (-?[\d.]+) ns, hold (-?[\d.]+) ns", re.M)


def session(args, level, mode, corner, sdc, label):
    log = os.path.join(args.work, "%s.%s.%s.%s.log" % (level, mode, corner, label))
    environment = dict(os.environ, HANDOFF_DIR=args.handoff, KIT_TCL=args.kit, TIMING_LEVEL=level,
                       TIMING_MODE=mode, TIMING_CORNER=corner, TIMING_PARTS="liberty", TIMING_SDC=sdc)
    with open(log, "w") as out:
        status = subprocess.call(args.timer + ["scripts/handoff_timing.tcl"], env=environment, stdout=out,
                                 stderr=subprocess.STDOUT)
    text = open(log).read()
    match = RESULT.search(text)
    if status != 0 or not match:
        failure = re.search(r"^handoff_timing: FAIL: .*$", text, re.M)
        return None, "%s (see %s)" % (failure.group(0) if failure else "no result, exit %d" % status, log)
    return (float(match.group(4)), float(match.group(5))), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--kit", required=True, help="memory set (memories.tcl)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", nargs="+", default=["ppc_part", "ppc_top"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--timer", nargs="+", default=["sta", "-no_init", "-exit"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="ns, for every worst setup and hold slack")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = []
    rows = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                committed, problem = session(args, level, mode, corner, "constraints/%s.%s.sdc" % (level, mode),
                                             "committed")
                if problem:
                    failures.append("%s %s %s, committed constraints: %s" % (level, mode, corner, problem))
                written, problem = session(args, level, mode, corner,
                                           os.path.join(args.handoff, "%s.%s.%s.sdc" % (level, mode, corner)),
                                           "written")
                if problem:
                    failures.append("%s %s %s, written constraints: %s" % (level, mode, corner, problem))
                if committed is None or written is None:
                    continue
                deltas = [w - c for c, w in zip(committed, written)]
                rows.append((level, mode, corner, committed[0], written[0], committed[1], written[1]) + tuple(deltas))
                for check, before, after in zip(("setup", "hold"), committed, written):
                    if abs(after - before) > args.tolerance:
                        failures.append("%s %s %s %s: %.4f ns written against %.4f committed"
                                        % (level, mode, corner, check, after, before))

    header = ("level", "mode", "corner", "setup committed", "setup written", "hold committed", "hold written",
              "d setup", "d hold")
    print("%-9s %-6s %-6s %16s %14s %15s %13s %8s %8s" % header)
    for row in rows:
        print("%-9s %-6s %-6s %16.4f %14.4f %15.4f %13.4f %8.4f %8.4f" % row)
    deltas = [abs(delta) for row in rows for delta in row[-2:]]
    if deltas:
        print("compare_handoff_sdc: %d of %d worst slacks equal, largest difference %.4f ns, %.4f ns allowed"
              % (sum(1 for delta in deltas if delta < 0.00005), len(deltas), max(deltas), args.tolerance))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("compare_handoff_sdc: %s" % ("FAIL" if failures or not rows else "PASS"))
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
