#!/usr/bin/env python3
"""Copy of a final netlist with every split clock gate merged back into its original, for the equivalence check."""

import argparse
import re
import sys

from eco_patch import read_library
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


def cone(netlist, drivers, library, roots, depth_limit):
    """Combinational cells behind the root nets in evaluation order, and the nets where the cone stops."""
    order = []
    leaves = []
    seen = set()

    def visit(net, depth):
        if net in seen:
            return
        seen.add(net)
        driver = drivers.get(net)
        cell = library.get(netlist.cells[driver[0]]) if driver and driver[0] is not None else None
        if cell is None or cell.kind != "comb" or depth >= depth_limit or re.match(r"\d+'b[01]$", net):
            leaves.append(net)
            return
        instance, pin = driver
        function = cell.functions[pin]
        inputs = [netlist.resolve(netlist.instances[instance][name]) for name in function.inputs]
        for input_net in inputs:
            visit(input_net, depth + 1)
        order.append((net, function, inputs))

    for root in roots:
        visit(root, 0)
    return order, leaves


def same_function(netlist, drivers, library, first, second, input_limit=20, depth_limit=24):
    """Whether two nets compute the same function of the nets where their common cone stops.

    Every pattern of those nets is evaluated, so a yes is a proof for the cone. A cone wider than
    input_limit gives no answer, which the caller counts as a fault."""
    order, leaves = cone(netlist, drivers, library, [first, second], depth_limit)
    free = [net for net in leaves if not re.match(r"\d+'b[01]$", net)]
    if len(free) > input_limit:
        return None, len(free)
    patterns = 1 << len(free)
    mask = (1 << patterns) - 1
    values = {}
    for net in leaves:
        if re.match(r"\d+'b[01]$", net):
            values[net] = mask if net.endswith("1") else 0
    for index, net in enumerate(free):
        block = 1 << index
        values[net] = int(("1" * block + "0" * block) * (patterns // (2 * block)), 2)
    for net, function, inputs in order:
        values[net] = function.evaluate(*[values[input_net] for input_net in inputs], mask)
    return values[first] == values[second], len(free)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="cell libraries, for copies whose pins are driven by different logic")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    drivers, _ = netlist.connectivity(is_output)
    library = read_library(args.liberty, set(netlist.cells.values()))
    proven = 0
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
            if copy_source == original_source:
                continue

            # Repair may rebuild the logic in front of a copy, so the two nets are compared by value
            equal, inputs = same_function(netlist, drivers, library, netlist.resolve(copy_pins[pin]),
                                          netlist.resolve(original_pins[pin]))
            if equal:
                proven += 1
                print(f"merge_gate_copies: {name}: pin {pin} comes from {copy_source}, the original's from "
                      f"{original_source}, equal on all {1 << inputs} patterns of {inputs} cone inputs")
            elif equal is None:
                faults.append(f"{name}: pin {pin} comes from {copy_source}, the original's from {original_source}, "
                              f"and their cone has {inputs} inputs, too many to evaluate")
            else:
                faults.append(f"{name}: pin {pin} comes from {copy_source}, the original's from {original_source}, "
                              f"and the two differ on some of the {1 << inputs} patterns of {inputs} cone inputs")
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
    print(f"merge_gate_copies: {len(copies)} clock gate copies merged into their originals, "
          f"{proven} pins of them by value")


if __name__ == "__main__":
    main()
