#!/usr/bin/env python3
"""Copies of a layout netlist with one planted scan rule fault each, for the scan rules to fail on."""

import argparse
import os
import re
import sys

import scan_chains
from netlist import Netlist

LOGIC = ("AND", "OR", "NAND", "NOR", "AO", "OA", "XOR", "XNOR")


def statement_span(text, name):
    pattern = re.escape(name) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else r"\\" + re.escape(name)
    match = re.search(r"(?m)^\s*\w+\s+" + pattern + r"\s*\(", text)
    if match is None:
        raise ValueError(f"instance {name} is not in the netlist text")
    return match.start(), text.index(");", match.end()) + 2


def connection(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        raise ValueError(f"instance {name} has no pin {pin} in the netlist text")
    return match.group(1)


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise ValueError(f"instance {name} pin {pin} is connected {count} times")
    return text[:start] + statement + text[end:]


def add_cell(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "".join(f" {line}\n" for line in lines) + text[end:]


def first(names, test):
    for name in names:
        if test(name):
            return name
    raise ValueError("no instance fits the planted fault")


def is_logic(netlist, name):
    return netlist.cells[name].startswith(LOGIC) and "Y" in netlist.instances[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--out", required=True, help="folder for the planted netlists")
    parser.add_argument("--chain", type=int, default=5, help="chain whose flops trade places or take an inverter")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        good = source.read()
    netlist = Netlist(arguments.netlist, arguments.top)
    drivers, loads = netlist.connectivity(scan_chains.is_output)
    names = sorted(netlist.instances)
    cells = netlist.cells
    flops = [name for name in names if cells[name].startswith("SDFH")]
    planted = {}

    # Scan flop clocked from logic
    flop = flops[0]
    gate = first(names, lambda name: cells[name].startswith("AND2") and netlist.instances[name].get("Y"))
    planted["clocks_logic"] = (reconnect(good, flop, "CLK", connection(good, gate, "Y")),
                               f"{flop} CLK moved to the output of {cells[gate]} {gate}")

    # Clock gate whose SE is tied low
    clock_gate = first(names, lambda name: cells[name].startswith("ICG"))
    tie = first(names, lambda name: cells[name].startswith("TIELO"))
    planted["clocks_gate"] = (reconnect(good, clock_gate, "SE", connection(good, tie, "L")),
                              f"{clock_gate} SE tied low by {tie}")

    # Reset pin on a flop output
    def reset_from_port(name):
        if not cells[name].startswith("DFFASRHQN"):
            return False
        driver = drivers.get(netlist.resolve(netlist.instances[name]["RESETN"]), (None, None))[0]
        return driver is None or not cells[driver].startswith("TIE")
    register = first(names, reset_from_port)
    planted["resets"] = (reconnect(good, register, "RESETN", connection(good, flops[0], "QN")),
                         f"{register} RESETN moved to {flops[0]} QN")

    # Gate input on a net in its own fanout
    def loop_pair(name):
        if not is_logic(netlist, name) or "A" not in netlist.instances[name]:
            return False
        return any(instance and is_logic(netlist, instance)
                   for instance, _ in loads.get(netlist.resolve(netlist.instances[name]["Y"]), []))
    source = first(names, loop_pair)
    target = next(instance for instance, _ in loads[netlist.resolve(netlist.instances[source]["Y"])]
                  if instance and is_logic(netlist, instance))
    planted["loops"] = (reconnect(good, source, "A", connection(good, target, "Y")),
                        f"{cells[source]} {source} A moved to the output of {cells[target]} {target}, which it drives")

    # Two flops of a chain trade places, by swapping their SI pins and those of the flops after them
    rows, _ = scan_chains.trace(netlist, drivers, loads, arguments.chain)
    length = len(rows)
    early, late = length // 4, length // 2
    if late <= early + 1:
        raise ValueError(f"chain {arguments.chain} is too short for two flops to trade places")
    if any(rows[index]["lockup"] for index in (early, early + 1, late, late + 1)):
        raise ValueError(f"chain {arguments.chain} has a lockup latch where its flops would trade places")
    text = good
    for one, other in ((early, late), (early + 1, late + 1)):
        one_name, other_name = rows[one]["flop"], rows[other]["flop"]
        one_net, other_net = connection(good, one_name, "SI"), connection(good, other_name, "SI")
        text = reconnect(text, one_name, "SI", other_net)
        text = reconnect(text, other_name, "SI", one_net)
    planted["chains_order"] = (text, f"chain {arguments.chain}: {rows[early]['flop']} (position {early}) and "
                                     f"{rows[late]['flop']} (position {late}) trade places")

    # Inverter before a flop's SI
    flop = rows[length * 3 // 4]["flop"]
    text = reconnect(good, flop, "SI", "planted_inverted")
    text = text.replace("\n wire ", "\n wire planted_inverted;\n wire ", 1)
    text = add_cell(text, [f"INVx1_ASAP7_75t_L planted_inverter (.A({connection(good, flop, 'SI')}),",
                           "    .Y(planted_inverted));"])
    planted["chains_polarity"] = (text, f"chain {arguments.chain}: inverter before the SI of {flop} "
                                        f"(position {length * 3 // 4})")

    os.makedirs(arguments.out, exist_ok=True)
    for case, (text, fault) in planted.items():
        path = os.path.join(arguments.out, f"{case}.v")
        with open(path, "w") as out:
            out.write(f"// Generated by scripts/plant_netlist.py from {arguments.netlist}: {fault}\n")
            out.write(text)
        print(f"{case}: {fault}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"PLANT FAIL: {error}")
        sys.exit(1)
