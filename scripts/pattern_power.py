#!/usr/bin/env python3
"""Scan flop toggles of a pattern set in shift and at launch, and activity files of its worst windows."""

import argparse
import os
import re
import sys

import pattern_sim
from netlist import Netlist

SHIFT_NS = 10.0
PERIOD_NS = 1.176
LEAD = 4


def capture_ns(pattern):
    """Length of a capture in the bench: scan_en low 5 ns before the first pulse, high 4 ns after the last."""
    return 0.0 if pattern.pulses == 0 else 9.0 + PERIOD_NS * pattern.pulses


def flop_transitions(saif, nets):
    """Transitions of the given nets at the top of the activity file, summed, and how many nets have any."""
    total = touched = 0
    with open(saif) as source:
        for line in source:
            if line.startswith("(INSTANCE") and "dut" not in line and "pattern_tb" not in line:
                break
            match = re.match(r"\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)", line)
            if match and match.group(1).replace("\\", "") in nets:
                total += int(match.group(2))
                touched += int(match.group(2)) > 0
    return total, touched


def activity_run(arguments, netlist, patterns_set, patterns, name, start_ns, end_ns):
    """A run of a few patterns that writes activity for one window, and the simulator's log of it."""
    out = os.path.join(arguments.out, name)
    os.makedirs(out, exist_ok=True)
    cells = os.path.join(arguments.out, "sets", "cells.v")
    bench_path = os.path.join(out, "pattern_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(pattern_sim.bench(netlist, patterns_set, len(patterns), arguments.top, pattern_sim.GOOD_RUN,
                                       pattern_sim.flop_watch(pattern_sim.read_flops(arguments.map))))
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        handle.write("+define+FLOP_STATE\n")
        for path in [cells, *arguments.model, arguments.netlist, bench_path]:
            handle.write(os.path.abspath(path) + "\n")
    pattern_sim.write_chunk(out, patterns, patterns_set)
    saif = os.path.abspath(os.path.join(out, f"{name}.saif"))
    plusargs = f"+data={os.path.abspath(out)} +patterns={len(patterns)} +window_end_ns={end_ns:.3f}"
    command = arguments.simulate.format(files=files, top="pattern_tb", plusargs=plusargs)
    command += " " + arguments.activity.format(saif=saif, scope="pattern_tb.dut", start_ps=round(start_ns * 1000),
                                               end_ps=round(end_ns * 1000))
    code, output, seconds = pattern_sim.simulate(command, out)
    duration = None
    if os.path.exists(saif):
        with open(saif) as source:
            match = re.search(r"\(DURATION (\d+)\)", source.read(4096))
            duration = int(match.group(1)) / 1000 if match else None
    return saif, duration, output


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns", help="pattern file, usually the transition set")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--map", required=True, help="chain map, for the scan flops")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--activity", required=True,
                        help="simulator options for activity, with {saif}, {scope}, {start_ps} and {end_ps}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--cpus")
    arguments = parser.parse_args(argv)

    try:
        patterns_set = pattern_sim.read_patterns(arguments.patterns, arguments.netlist)
    except (pattern_sim.FormatError, OSError) as error:
        print(f"PATTERN POWER FAIL: {error}")
        return 1
    flops = len(pattern_sim.read_flops(arguments.map))
    netlist = Netlist(arguments.netlist, arguments.top)
    flop_nets = {netlist.resolve(netlist.instances[flop]["QN"]) for flop in pattern_sim.read_flops(arguments.map)}
    run = argparse.Namespace(**vars(arguments), strobes=False, chunks=None)
    run.out = os.path.join(arguments.out, "sets")
    failed, compared, masked, mismatches, unknowns, wall, cycles, results = \
        pattern_sim.run_set(run, patterns_set, netlist)
    if failed:
        print(f"PATTERN POWER FAIL: {'; '.join(failed)}")
        return 1
    problems = []
    if mismatches or unknowns:
        problems.append(f"the set does not pass ({mismatches} mismatches, {unknowns} unknown), see {run.out}")

    # Toggles of every load, at every launch, and the chunks' totals
    loads, launches = {}, {}
    toggles = shifted = 0
    worst_cycle = (0, -1, -1)
    for code, output, seconds in results:
        loads.update({int(p): int(t) for p, t in re.findall(r"^SHIFT pattern (\d+) toggles (\d+)$", output, re.M)})
        launches.update({int(p): int(t) for p, t, _ in
                         re.findall(r"^LAUNCH pattern (\d+) toggles (\d+) at (\d+)$", output, re.M)})
        total = re.search(r"^SHIFT TOGGLES (\d+) cycles (\d+) worst (\d+) at pattern (-?\d+) cycle (-?\d+)$",
                          output, re.M)
        if not total:
            print("PATTERN POWER FAIL: a chunk gave no toggle count")
            return 1
        toggles += int(total.group(1))
        shifted += int(total.group(2))
        worst_cycle = max(worst_cycle, (int(total.group(3)), int(total.group(4)), int(total.group(5))))
    if not loads or not shifted:
        print("PATTERN POWER FAIL: no load overlapped an unload, so no shift toggles were counted")
        return 1
    lines = [f"set {patterns_set.kind}, {patterns_set.count} patterns, {flops} scan flops, {shifted} shift cycles "
             f"counted ({len(loads)} loads; the first load of each of {len(results)} chunks and the final unload "
             f"are left out)",
             f"shift average {100 * toggles / shifted / flops:.1f}% of flops a cycle",
             f"shift worst cycle {100 * worst_cycle[0] / flops:.1f}% ({worst_cycle[0]} flops) in the load of "
             f"pattern {worst_cycle[1]}, cycle {worst_cycle[2]}"]
    worst_load = max(loads, key=loads.get)
    lines.append(f"shift worst load pattern {worst_load}: {100 * loads[worst_load] / patterns_set.shift / flops:.1f}% "
                 f"of flops a cycle over its {patterns_set.shift} cycles")
    worst_launch = max(launches, key=launches.get) if launches else None
    if worst_launch is not None:
        average = sum(launches.values()) / len(launches)
        lines.append(f"launch average {100 * average / flops:.1f}% of flops over {len(launches)} patterns")
        lines.append(f"launch worst pattern {worst_launch}: {100 * launches[worst_launch] / flops:.1f}% "
                     f"({launches[worst_launch]} flops)")

    # Activity of the worst load, after a few patterns that bring the state outside the chains
    # nearer to that of the full run
    run_in = patterns_set.patterns[max(0, worst_load - LEAD):worst_load + 1]
    start = (len(run_in) - 1) * patterns_set.shift * SHIFT_NS + sum(capture_ns(p) for p in run_in[:-1])
    saif, duration, output = activity_run(arguments, netlist, patterns_set, run_in, "shift_window", start,
                                          start + patterns_set.shift * SHIFT_NS)
    again = re.search(rf"^SHIFT pattern {worst_load} toggles (\d+)$", output, re.M)
    if duration is None or abs(duration - patterns_set.shift * SHIFT_NS) > 1:
        problems.append(f"the shift window's activity covers {duration} ns, see {os.path.dirname(saif)}")
    else:
        total, _ = flop_transitions(saif, flop_nets)
        lines.append(f"activity shift window: {saif}, {duration:.0f} ns from {start:.3f} ns, "
                     f"{total} transitions of flop outputs in the file "
                     f"({again.group(1) if again else 'no'} flop toggles counted in the run alone)")

    # Activity of the worst launch, from just before the launch edge to just before capture
    if worst_launch is not None:
        run_in = patterns_set.patterns[max(0, worst_launch - LEAD):worst_launch + 1]
        launch = len(run_in) * patterns_set.shift * SHIFT_NS + sum(capture_ns(p) for p in run_in[:-1]) + 5.0
        saif, duration, output = activity_run(arguments, netlist, patterns_set, run_in, "launch_window",
                                              launch - 0.001, launch - 0.001 + PERIOD_NS)
        if duration is None or abs(duration - PERIOD_NS) > 0.01:
            problems.append(f"the launch window's activity covers {duration} ns, see {os.path.dirname(saif)}")
        else:
            _, touched = flop_transitions(saif, flop_nets)
            lines.append(f"activity launch window: {saif}, {duration:.3f} ns from {launch - 0.001:.3f} ns, "
                         f"{touched} flop outputs switch in the file")

    with open(os.path.join(arguments.out, "power.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    for problem in problems:
        print(f"PATTERN POWER FAIL: {problem}")
    if problems:
        return 1
    print(f"PATTERN POWER PASS: figures in {arguments.out}/power.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
