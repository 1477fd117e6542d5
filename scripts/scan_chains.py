#!/usr/bin/env python3
"""Chain map of the scan chains in a layout netlist or DEF, traced from each scan_in port to its scan_out port."""

import argparse
import re
import sys

from def_netlist import DefNetlist
from netlist import Netlist

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MAX_SPREAD = 8


def is_output(cell, pin):
    return pin in OUTPUTS


def kind(cell):
    for prefix, name in (("SDFH", "rise_flop"), ("SDFL", "fall_flop"), ("DLL", "lockup"), ("DHL", "latch"),
                         ("ICG", "gate"), ("BUF", "buffer"), ("HB", "buffer"), ("CKINV", "inverter"),
                         ("INV", "inverter")):
        if cell.startswith(prefix):
            return name
    return "other"


def clock_of(netlist, drivers, net):
    """Port that a clock net comes from, through buffers, inverters and clock gates, and its inversion."""
    inverted = False
    for _ in range(100):
        instance, pin = drivers.get(net, (None, None))
        if instance is None:
            return pin, inverted
        what = kind(netlist.cells[instance])
        if what == "gate":
            net = netlist.resolve(netlist.instances[instance]["CLK"])
        elif what in ("buffer", "inverter"):
            net = netlist.resolve(netlist.instances[instance]["A"])
            inverted ^= what == "inverter"
        else:
            raise ValueError(f"clock net {net} is driven by {netlist.cells[instance]} {instance}")
    raise ValueError(f"clock net {net} loops")


def next_stage(netlist, loads, net, inverted):
    """The scan input, lockup latch or scan_out port that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, inverted)]
    while pending:
        net, inverted = pending.pop()
        for instance, pin in loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out"):
                    found.append((None, pin, inverted))
                continue
            what = kind(netlist.cells[instance])
            if what in ("rise_flop", "fall_flop") and pin == "SI":
                found.append((instance, pin, inverted))
            elif what == "lockup" and pin == "D" and instance.startswith("scan_lockup"):
                found.append((instance, pin, inverted))
            elif what in ("buffer", "inverter") and pin == "A":
                output = netlist.resolve(netlist.instances[instance]["Y"])
                pending.append((output, inverted ^ (what == "inverter")))
    return found


def trace(netlist, drivers, loads, chain):
    net = netlist.resolve(f"scan_in[{chain}]")
    inverted = False
    rows = []
    lockup = ""
    while True:
        found = next_stage(netlist, loads, net, inverted)
        if len(found) != 1:
            where = ", ".join(f"{i or 'port'}/{p}" for i, p, _ in found) or "nothing"
            raise ValueError(f"chain {chain}: after {rows[-1]['flop'] if rows else 'scan_in'} the chain reaches {where}")
        instance, pin, inverted = found[0]
        if instance is None:
            if pin != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {pin}")
            return rows, inverted
        pins = netlist.instances[instance]
        clock, clock_inverted = clock_of(netlist, drivers, netlist.resolve(pins["CLK"]))
        if kind(netlist.cells[instance]) == "lockup":
            lockup = instance
            net = netlist.resolve(pins["Q"])
            continue
        falling = (kind(netlist.cells[instance]) == "fall_flop") != clock_inverted
        rows.append({"chain": chain, "order": len(rows), "flop": instance, "cell": netlist.cells[instance],
                     "clock": clock, "edge": "fall" if falling else "rise", "lockup": lockup,
                     "lockup_clock": "", "polarity": "inverted" if inverted else "true"})
        if lockup:
            lockup_pins = netlist.instances[lockup]
            rows[-1]["lockup_clock"] = clock_of(netlist, drivers, netlist.resolve(lockup_pins["CLK"]))[0]
        lockup = ""
        inverted = not inverted
        net = netlist.resolve(pins["QN"])
        if len(rows) > 100000:
            raise ValueError(f"chain {chain} does not end")


def check(rows_by_chain, scan_flops):
    problems = []
    lengths = [len(rows) for rows in rows_by_chain]
    if max(lengths) - min(lengths) > MAX_SPREAD:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {MAX_SPREAD}")
    seen = [row["flop"] for rows in rows_by_chain for row in rows]
    if len(seen) != len(set(seen)):
        problems.append("a flop sits in two chains")
    missing = sorted(set(scan_flops) - set(seen))
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    for rows in rows_by_chain:
        for previous, row in zip(rows, rows[1:]):
            if previous["clock"] != row["clock"]:
                if not row["lockup"]:
                    problems.append(f"no lockup latch from {previous['flop']} ({previous['clock']}) to {row['flop']} ({row['clock']})")
                elif row["lockup_clock"] != previous["clock"]:
                    problems.append(f"lockup {row['lockup']} is not clocked by the launching clock {previous['clock']}")
            elif row["lockup"]:
                problems.append(f"lockup {row['lockup']} inside the clock {row['clock']}")
        for index, row in enumerate(rows):
            if re.search(r"sync.*first_stage", row["flop"]):
                follower = rows[index + 1] if index + 1 < len(rows) else None
                if follower is None:
                    problems.append(f"chain {row['chain']} ends on the synchronizer stage {row['flop']}")
                elif follower["lockup"]:
                    problems.append(f"synchronizer stage {row['flop']} feeds the lockup {follower['lockup']}")
        for row in rows:
            if row["edge"] == "fall":
                problems.append(f"falling-edge flop {row['flop']} in chain {row['chain']}, whose SE has half a shift cycle")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--def", dest="layout", help="trace the DEF's connections instead of a netlist's")
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--map", help="chain map to write (TSV)")
    arguments = parser.parse_args()
    if (arguments.netlist is None) == (arguments.layout is None):
        parser.error("give either a netlist or --def")
    source = arguments.layout or arguments.netlist

    try:
        netlist = DefNetlist(source) if arguments.layout else Netlist(source, arguments.top)
        drivers, loads = netlist.connectivity(is_output)
        rows_by_chain = []
        polarity = []
        for chain in range(arguments.chains):
            rows, inverted = trace(netlist, drivers, loads, chain)
            rows_by_chain.append(rows)
            polarity.append(inverted)
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    scan_flops = [name for name, cell in netlist.cells.items() if kind(cell) in ("rise_flop", "fall_flop")]
    if arguments.map:
        columns = ["chain", "order", "flop", "cell", "clock", "edge", "lockup", "polarity"]
        with open(arguments.map, "w") as out:
            out.write(f"# Generated by scripts/scan_chains.py from {source}\n")
            out.write("\t".join(columns) + "\n")
            for rows in rows_by_chain:
                for row in rows:
                    out.write("\t".join(str(row[column]) for column in columns) + "\n")
            for chain, inverted in enumerate(polarity):
                out.write(f"# chain {chain}: scan_out is {'inverted' if inverted else 'true'}\n")

    lockups = sum(1 for rows in rows_by_chain for row in rows if row["lockup"])
    lengths = [len(rows) for rows in rows_by_chain]
    print(f"chains {len(rows_by_chain)}, flops {sum(lengths)} of {len(scan_flops)}, "
          f"lengths {min(lengths)} to {max(lengths)}, lockup latches {lockups}")
    for rows, inverted in zip(rows_by_chain, polarity):
        clocks = []
        for row in rows:
            if not clocks or clocks[-1] != row["clock"]:
                clocks.append(row["clock"])
        print(f"chain {rows[0]['chain']:2d}: {len(rows)} flops, clocks {' > '.join(clocks)}, "
              f"scan_out {'inverted' if inverted else 'true'}")
    problems = check(rows_by_chain, scan_flops)
    for problem in problems:
        print(f"MISS  {problem}")
    print("SCAN CHAINS FAIL" if problems else "SCAN CHAINS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
