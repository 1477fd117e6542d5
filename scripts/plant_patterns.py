#!/usr/bin/env python3
"""A copy of a pattern file with one expected bit flipped, and the mismatch line that its simulation must print."""

import argparse
import random
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--expect-line", required=True, help="file for the line that the simulation must print")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keep", type=int, help="patterns kept from the start of the set, to shorten its run")
    arguments = parser.parse_args(argv)

    with open(arguments.patterns) as source:
        lines = source.readlines()
    if arguments.keep:
        end = next((number for number, line in enumerate(lines) if line.startswith(f"PATTERN {arguments.keep} ")),
                   None)
        if end is not None:
            lines = [f"PATTERNS {arguments.keep}\n" if line.startswith("PATTERNS ") else line
                     for line in lines[:end]]
    places = [(number, offset) for number, line in enumerate(lines) if line.startswith("EXPECT ")
              for offset in [len(line.split()[0]) + len(line.split()[1]) + 2]]
    if not places:
        print(f"PLANT FAIL: {arguments.patterns} has no EXPECT line")
        return 1

    # A care bit of a late pattern, so that the chunk that holds it is not the first
    generator = random.Random(arguments.seed)
    candidates = [(number, offset) for number, offset in places[len(places) // 2:]
                  if lines[number][offset:].strip().strip("X")]
    number, offset = generator.choice(candidates)
    bits = lines[number][offset:].rstrip("\n")
    cycle = generator.choice([index for index, bit in enumerate(bits) if bit != "X"])
    flipped = "1" if bits[cycle] == "0" else "0"
    lines[number] = lines[number][:offset + cycle] + flipped + lines[number][offset + cycle + 1:]
    pattern = next(line.split()[1] for line in reversed(lines[:number]) if line.startswith("PATTERN "))
    chain = lines[number].split()[1]

    with open(arguments.output, "w") as out:
        out.writelines(lines)
    expected = f"MISMATCH pattern {pattern} chain {chain} bit {cycle}: scan_out {bits[cycle]}, expected {flipped}"
    with open(arguments.expect_line, "w") as out:
        out.write(expected + "\n")
    print(f"planted: {expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
