#!/usr/bin/env python3
"""Copy of an activity file with its time compressed, so that each clock cycle of the simulation takes a given period."""

import argparse
import re
import sys

TIMES = re.compile(r"\((DURATION|T0|T1|TX|TZ|TB) (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("--simulated-ns", type=float, required=True, help="clock period of the simulation")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period the activity stands for")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    factor = arguments.period_ns / arguments.simulated_ns
    with open(arguments.saif) as source:
        text = source.read()
    if "(DURATION " not in text or "(TC " not in text:
        print(f"SAIF RATE FAIL: {arguments.saif} has no DURATION or no toggle counts")
        return 1
    scaled, count = TIMES.subn(lambda match: f"({match.group(1)} {round(int(match.group(2)) * factor)})", text)
    with open(arguments.output, "w") as out:
        out.write(scaled)
    duration = re.search(r"\(DURATION (\d+)\)", scaled).group(1)
    print(f"saif_rate: {count} times scaled by {factor:.4f}, duration {duration} (file time units), {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
