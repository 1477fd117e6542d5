#!/usr/bin/env python3
"""Compare two Liberty timing models of the block, arc by arc, and two LEF abstracts, pin by pin."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PIN = re.compile(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
TIMING = re.compile(r"\btiming\s*\(\s*\)\s*\{")
ATTRIBUTE = re.compile(r"\b(related_pin|timing_type)\s*:\s*\"?([^\";]+)\"?\s*;")
TABLE = re.compile(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{(.*?)\}", re.S)
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def arcs(path):
    """Worst value of each arc, keyed by (pin, related pin, timing type, table), in ps."""
    text = Path(path).read_text()
    found = {}
    for pin in PIN.finditer(text):
        end = block_end(text, pin.start())
        body = text[pin.end():end]
        for timing in TIMING.finditer(body):
            group = body[timing.end():block_end(body, timing.start())]
            attributes = dict(ATTRIBUTE.findall(group))
            for kind, table in TABLE.findall(group):
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", " ".join(VALUES.findall(table)))]
                if not numbers:
                    continue
                key = (pin.group(1), attributes.get("related_pin", ""), attributes.get("timing_type", ""), kind)
                value = max(numbers)
                found[key] = max(value, found.get(key, value))
    if not found:
        raise ValueError(f"{path}: no timing arcs found")
    return found


def lef_pins(path):
    """Shapes of each pin of the abstract, as sorted text lines."""
    shapes = defaultdict(list)
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif words[:1] == ["END"] and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words and words[0] in ("LAYER", "RECT", "DIRECTION", "USE"):
            shapes[pin].append(" ".join(words))
    return {name: sorted(lines) for name, lines in shapes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, metavar=("LIB", "LEF"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("LIB", "LEF"), required=True)
    parser.add_argument("--unit-ps", type=float, default=1.0, help="ps per Liberty time unit")
    parser.add_argument("--show", type=float, default=0.5, help="list arcs that moved by more than this (ps)")
    parser.add_argument("--expected", help="arcs known to be only before or only after, one a line with its reason")
    options = parser.parse_args()

    # Known differences in kind, as "only after PIN RELATED KIND TABLE  # reason"
    expected = set()
    if options.expected:
        for line in Path(options.expected).read_text().splitlines():
            entry = line.split("#")[0].split()
            if not entry:
                continue
            if len(entry) != 6 or entry[:1] != ["only"] or entry[1] not in ("before", "after") or "#" not in line:
                print(f"compare_models: unreadable line in {options.expected}: {line}")
                return 1
            expected.add((entry[1], tuple(entry[2:])))

    before, after = arcs(options.before[0]), arcs(options.after[0])
    gone, new = sorted(set(before) - set(after)), sorted(set(after) - set(before))
    unexpected = []
    for side, keys in (("before", gone), ("after", new)):
        for key in keys:
            known = (side, key) in expected
            print(f"  only {side}  {' '.join(key)}" + ("  (expected)" if known else ""))
            if not known:
                unexpected.append(key)
    common = sorted(set(before) & set(after))
    moves = sorted(((after[k] - before[k]) * options.unit_ps, k) for k in common)
    by_type = defaultdict(list)
    for change, (pin, related, kind, table) in moves:
        by_type[(kind, table)].append(change)
    print(f"compare_models: {len(common)} arcs in both models, {len(gone)} only before, {len(new)} only after")
    for (kind, table), changes in sorted(by_type.items()):
        print(f"  {kind:<14} {table:<16} arcs {len(changes):>5}  largest rise {max(changes):+8.2f} ps  "
              f"largest fall {min(changes):+8.2f} ps")
    for change, key in moves:
        if abs(change) > options.show:
            print(f"  moved {change:+8.2f} ps  {' '.join(key)}")

    pins_before, pins_after = lef_pins(options.before[1]), lef_pins(options.after[1])
    changed = sorted(p for p in set(pins_before) | set(pins_after) if pins_before.get(p) != pins_after.get(p))
    print(f"compare_models: {len(pins_after)} abstract pins, {len(changed)} changed"
          + (f": {', '.join(changed[:10])}" if changed else ""))
    if unexpected:
        print(f"compare_models: {len(unexpected)} arcs in one model only that the expected list does not name")
    return 1 if changed or unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
