#!/usr/bin/env python3
"""Count the cells of a flat gate netlist: all cells, flops, macros and the share of each threshold flavour."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}


def kind(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def count(text, top):
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise SystemExit(f"module {top} not found")
    masters = collections.Counter(cell for cell, _ in INSTANCE.findall(body.group(1)) if cell not in KEYWORDS)
    kinds = collections.Counter()
    flavours = collections.Counter()
    for cell, number in masters.items():
        kinds[kind(cell)] += number
        if kind(cell) not in ("macro", "physical"):
            flavour = next((name for suffix, name in FLAVOURS.items() if cell.endswith("_ASAP7_75t" + suffix)), "other")
            flavours[flavour] += number
    return masters, kinds, flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-max", type=float, help="fail when SLVT cells exceed this share of all cells, in percent")
    args = parser.parse_args()
    with open(args.netlist) as source:
        masters, kinds, flavours = count(source.read(), args.top)
    standard = sum(flavours.values())
    if standard == 0:
        raise SystemExit("no standard cells found")
    print(f"cells {standard} (macros {kinds['macro']}, physical {kinds['physical']} not counted)")
    for name, label in (("flop", "flops"), ("latch", "latches"), ("clock gate", "clock gates"), ("logic", "logic")):
        print(f"{label} {kinds[name]}")
    for name in ("LVT", "SLVT", "RVT", "other"):
        if flavours[name]:
            print(f"{name} {flavours[name]} ({100.0 * flavours[name] / standard:.1f}%)")

    if args.slvt_max is not None:
        share = 100.0 * flavours["SLVT"] / standard
        if share > args.slvt_max:
            print(f"SLVT share {share:.1f}% is over {args.slvt_max:g}%")
            return 1
        print(f"SLVT share {share:.1f}% is within {args.slvt_max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
