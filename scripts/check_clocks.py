#!/usr/bin/env python3
"""Insertion delay and skew of each clock tree, from the clock reports of a layout at each corner."""

import argparse
import re
import sys

TREE = re.compile(r"^clock_report: (\S+)\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\d+)$")
SRAM = re.compile(r"^clock_report: (\S+)\s+(\S+)\s+([-\d.]+) ps,\s+([-+\d.]+) ps from the clk mean$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="logs of flow/clock_report.tcl, one a corner")
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk", "tck"])
    parser.add_argument("--max-offset", type=float, required=True,
                        help="ps that any register of a tree may lie from the tree's mean arrival")
    args = parser.parse_args()

    trees = {}
    srams = []
    for path in args.reports:
        with open(path) as report:
            for line in report:
                line = line.strip()
                match = TREE.match(line)
                if match and match.group(2) != "clock":
                    corner, clock = match.group(1), match.group(2)
                    low, mean, high, skew = (float(match.group(n)) for n in range(3, 7))
                    trees[corner, clock] = (low, mean, high, skew, int(match.group(7)))
                    continue
                match = SRAM.match(line)
                if match:
                    srams.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))

    corners = sorted({corner for corner, _ in trees})
    failures = []
    if not corners:
        failures.append("no clock report lines found")
    print(f"{'corner':6} {'clock':8} {'insertion':>9} {'min':>7} {'max':>7} {'skew':>6} {'sinks':>6}")
    for corner in corners:
        for clock in args.clocks:
            if (corner, clock) not in trees:
                failures.append(f"{corner}: no registers on clock {clock}")
                continue
            low, mean, high, skew, sinks = trees[corner, clock]
            print(f"{corner:6} {clock:8} {mean:9.1f} {low:7.1f} {high:7.1f} {skew:6.1f} {sinks:6d}")
            if low <= 0.0:
                failures.append(f"{corner} {clock}: a register clock pin arrives at {low:.1f} ps, so the tree is missing")
            offset = max(high - mean, mean - low)
            if offset > args.max_offset:
                failures.append(f"{corner} {clock}: a register lies {offset:.1f} ps from the mean, over {args.max_offset:g} ps")

    if srams:
        print()
        print(f"{'corner':6} {'SRAM clock pin':28} {'arrival':>8} {'from clk mean':>13}")
    for corner, name, arrival, offset in srams:
        print(f"{corner:6} {name:28} {arrival:8.1f} {offset:+13.1f}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
