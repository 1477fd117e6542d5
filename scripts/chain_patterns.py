#!/usr/bin/env python3
"""Pattern files made from the chain map alone: the chain flush, and random loads for timing runs."""

import argparse
import random
import sys

from pattern_sim import file_sum, read_patterns
from scan_shift import read_map

FLUSH = "0011"


def replace_expects(path, logs, output):
    """A copy of a pattern file that expects what its simulations unloaded, masked where unknown or not alike."""
    strobes = {}
    for log in logs:
        with open(log) as source:
            for line in source:
                if line.startswith("STROBE "):
                    _, pattern, cycle, bits = line.split()
                    strobes.setdefault((int(pattern), int(cycle)), set()).add(bits)
    patterns_set = read_patterns(path)
    with open(path) as source, open(output, "w") as out:
        pattern = None
        for line in source:
            words = line.split()
            if words and words[0] == "PATTERN":
                pattern = int(words[1])
            if words and words[0] == "EXPECT":
                chain = int(words[1])
                bits = []
                for cycle in range(patterns_set.shift):
                    seen = {bits[-1 - chain] for bits in strobes[(pattern, cycle)]}
                    seen = seen.pop() if len(seen) == 1 and cycle < patterns_set.lengths[chain] else "X"
                    bits.append(seen if seen in "01" else "X")
                line = f"EXPECT {chain} {''.join(bits)}\n"
            out.write(line)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="chain map")
    parser.add_argument("--netlist", required=True, help="netlist whose sum the file carries")
    parser.add_argument("--random", type=int, default=0,
                        help="random patterns after the flush, each with one capture and every bit masked")
    parser.add_argument("--set", default="chain", choices=("chain", "stuck_at", "transition"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-from", nargs="+", metavar="LOG",
                        help="simulation logs with STROBE lines, whose values replace the EXPECT lines of --input")
    parser.add_argument("--input", help="pattern file whose expects are replaced")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args(argv)
    if arguments.expect_from:
        return replace_expects(arguments.input, arguments.expect_from, arguments.output)

    chains, inverted = read_map(arguments.map)
    lengths = [len(chains[chain]) for chain in range(len(chains))]
    shift = max(lengths)
    generator = random.Random(arguments.seed)
    capture = "clk PULSES 2" if arguments.set == "transition" else "clk PULSES 1"

    with open(arguments.output, "w") as out:
        out.write(f"# scripts/chain_patterns.py from {arguments.map}, seed {arguments.seed}\n")
        out.write(f"FORMAT spm-scan-patterns 1\nSET {arguments.set}\nNETLIST {file_sum(arguments.netlist)}\n")
        out.write(f"CHAINS {len(lengths)} SHIFT {shift}\n")
        for chain, length in enumerate(lengths):
            out.write(f"CHAIN {chain} LENGTH {length}\n")
        out.write(f"HOLD test_mode 1\nPATTERNS {1 + arguments.random}\n")

        # With no capture, bit c at scan_out is the load bit that entered n - c cycles before the end
        load = "".join(FLUSH[cycle % len(FLUSH)] for cycle in range(shift))
        out.write("PATTERN 0 CAPTURE none PULSES 0 rst_n=1 cfg_rst_n=1 trst_n=1\n")
        for chain in range(len(lengths)):
            out.write(f"LOAD {chain} {load}\n")
        for chain, length in enumerate(lengths):
            bits = "".join(str(int(load[shift - length + cycle]) ^ inverted[chain]) for cycle in range(length))
            out.write(f"EXPECT {chain} {bits}{'X' * (shift - length)}\n")
        out.write("END\n")

        for index in range(1, 1 + arguments.random):
            out.write(f"PATTERN {index} CAPTURE {capture} rst_n=1 cfg_rst_n=1 trst_n=1\n")
            for chain in range(len(lengths)):
                out.write(f"LOAD {chain} {generator.getrandbits(shift):0{shift}b}\n")
            for chain in range(len(lengths)):
                out.write(f"EXPECT {chain} {'X' * shift}\n")
            out.write("END\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
