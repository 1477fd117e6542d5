#!/usr/bin/env python3
"""Copy of a final netlist with every split clock gate merged back into its original, for the equivalence check."""

import argparse
import re
import sys

from netlist import Netlist

COPY = re.compile(r"^(?P<original>.+)_copy(?P<index>\d+)$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(cell, pin):
    return pin in OUTPUTS


def source(netlist, net, drivers):
    """The net behind buffers and pairs of inverters, and whether an odd number of inverters lies between."""
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        instance, pin = drivers[net]
        if instance is None:
            break
        cell = netlist.cells[instance]
        if cell.startswith(("BUF", "HB")):
            net = netlist.resolve(netlist.instances[instance]["A"])
        elif cell.startswith(("INV", "CKINV")):
            net = netlist.resolve(netlist.instances[instance]["A"])
            inverted = not inverted
        else:
            break
    return net, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    drivers, _ = netlist.connectivity(is_output)
    faults = []
    renames = {}
    for name, cell in sorted(netlist.cells.items()):
        match = COPY.match(name)
        if not match or not cell.startswith("ICG"):
            continue
        original = match.group("original")
        if original not in netlist.cells:
            faults.append(f"{name}: no original {original}")
            continue
        if netlist.cells[original] != cell:
            faults.append(f"{name}: cell {cell}, original {netlist.cells[original]}")
            continue
        copy_pins = netlist.instances[name]
        original_pins = netlist.instances[original]
        if set(copy_pins) != set(original_pins):
            faults.append(f"{name}: pins differ from {original}")
            continue
        for pin in sorted(copy_pins):
            if pin == "GCLK":
                continue
            copy_source = source(netlist, netlist.resolve(copy_pins[pin]), drivers)
            original_source = source(netlist, netlist.resolve(original_pins[pin]), drivers)
            if copy_source != original_source:
                faults.append(f"{name}: pin {pin} comes from {copy_source}, the original's from {original_source}")
        renames[copy_pins["GCLK"]] = original_pins["GCLK"]

    if faults:
        for fault in faults:
            print(f"merge_gate_copies: {fault}", file=sys.stderr)
        sys.exit(f"merge_gate_copies: {len(faults)} copies are not the same gate as their original")
    if not renames:
        print("merge_gate_copies: no clock gate copies found")

    with open(args.netlist) as netlist_file:
        lines = netlist_file.read().split("\n")

    # The copies go, and their output nets become the original's
    copies = {name for name in netlist.cells if COPY.match(name) and netlist.cells[name].startswith("ICG")}
    kept = []
    removed = 0
    skipping = False
    for line in lines:
        if skipping:
            skipping = not line.rstrip().endswith(");")
            continue
        words = line.split()
        if len(words) >= 2 and words[1].lstrip("\\") in copies:
            removed += 1
            skipping = not line.rstrip().endswith(");")
            continue
        if len(words) == 2 and words[0] == "wire" and words[1].rstrip(";") in renames:
            continue
        kept.append(line)
    if removed != len(copies):
        sys.exit(f"merge_gate_copies: {removed} of {len(copies)} copies found in the text")
    identifier = re.compile(r"(?<![\w$\\])[A-Za-z_][\w$]*(?![\w$\[])")
    text = identifier.sub(lambda found: renames.get(found.group(0), found.group(0)), "\n".join(kept))

    with open(args.output, "w") as output:
        output.write(text)
    print(f"merge_gate_copies: {len(copies)} clock gate copies merged into their originals")


if __name__ == "__main__":
    main()
