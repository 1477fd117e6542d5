#!/usr/bin/env python3
"""Faults of the pattern generator's fault table, forced into the netlist against the patterns said to detect them."""

import argparse
import os
import queue
import random
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import pattern_sim
from netlist import Netlist

KINDS = ("sa0", "sa1", "str", "stf")
CLASSES = ("DC", "DT", "PT", "UT", "UTG", "ND")
COLUMNS = ("instance", "pin", "net", "kind", "class", "reason", "pattern", "unit")
CONTROL, STUCK, HELD = 0, 1, 2
CASE_LINE = re.compile(r"^CASE (\d+) mismatches (\d+) unknowns (\d+) first (-?\d+) (-?\d+) (-?\d+) held (\S+)$", re.M)


class Fault:
    def __init__(self, row, number):
        self.row = row
        self.number = number
        self.instance, self.pin, self.net, self.kind, self.fault_class, self.reason, pattern, self.unit = row
        self.pattern = None if pattern == "-" else int(pattern)
        self.target = None
        self.problem = None
        self.unconnected = False
        self.patterns = []

    def name(self):
        return f"{self.instance or '-'}/{self.pin} {self.kind}"


def read_faults(path):
    faults = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "instance":
                named = [field.removeprefix("first_") for field in fields]
                if tuple(named) != COLUMNS:
                    raise pattern_sim.FormatError(f"{path}:{number}: columns {fields}, expected {list(COLUMNS)}")
                continue
            if len(fields) != len(COLUMNS):
                raise pattern_sim.FormatError(f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}")
            if fields[3] not in KINDS or fields[4] not in CLASSES:
                raise pattern_sim.FormatError(f"{path}:{number}: unknown kind {fields[3]} or class {fields[4]}")
            if fields[6] != "-" and not fields[6].isdigit():
                raise pattern_sim.FormatError(f"{path}:{number}: pattern {fields[6]} is not an index or -")
            if fields[4] == "DT" and fields[6] == "-":
                raise pattern_sim.FormatError(f"{path}:{number}: a DT fault without its detecting pattern")
            faults.append(Fault(fields, number))
    return faults


def stratified(faults, count, generator):
    """About count faults, at least one from each unit and the rest in proportion to the units' sizes."""
    units = {}
    for fault in faults:
        units.setdefault(fault.unit, []).append(fault)
    if len(faults) <= count:
        return list(faults)
    quota = {unit: 1 for unit in units}
    while sum(quota.values()) < count:
        spare = {unit: len(members) * count / len(faults) - quota[unit]
                 for unit, members in units.items() if quota[unit] < len(members)}
        quota[max(sorted(spare), key=spare.get)] += 1
    chosen = []
    for unit in sorted(units):
        chosen += generator.sample(units[unit], quota[unit])
    return chosen


# Targets of the forces

def module_pins(paths):
    """Direction and width of every port of every module in the model files."""
    pins = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            names = [re.findall(r"\w+", item)[-1] for item in match.group(2).split(",") if item.strip()]
            ports = {}
            for declaration in re.finditer(r"\b(input|output)\s+(?:wire|reg|logic)?\s*(\[[^\]]+\])?\s*(\w+)",
                                           match.group(2) + ";" + match.group(3)):
                if declaration.group(3) in names and declaration.group(3) not in ports:
                    ports[declaration.group(3)] = (declaration.group(1), declaration.group(2) or "")
            pins[match.group(1)] = {name: ports[name] for name in names if name in ports}
    return pins


def wrapped(text, name, ports):
    """An own model renamed NAME_core, under a wrapper whose inputs pass through wires that a force reaches alone."""
    text = re.sub(rf"\bmodule\s+{name}\b", f"module {name}_core", text)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin, (direction, width) in ports.items():
        lines.append(f"  {direction} {width} {pin};")
    for pin, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"  wire {width} {pin}_branch = {pin};")
    links = ", ".join(f".{pin}({pin}_branch)" if direction == "input" else f".{pin}({pin})"
                      for pin, (direction, _) in ports.items())
    lines += [f"  {name}_core core ({links});", "endmodule"]
    return text + "\n" + "\n".join(lines) + "\n"


def port_reference(name, netlist):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if match and name in netlist.ports:
        return f"dut.{match.group(1)}[{match.group(2)}]"
    return f"dut.{pattern_sim.escape(name)}"


def resolve(fault, netlist, pins):
    """The signal that the fault forces: a net for an output pin or a port, the pin's own wire for an input."""
    if fault.instance in ("", "-"):
        if fault.pin not in netlist.ports:
            fault.problem = f"no port {fault.pin}"
            return
        fault.target = port_reference(fault.pin, netlist)
        return
    if fault.instance not in netlist.instances:
        fault.problem = f"no instance {fault.instance} in the netlist"
        return
    cell = netlist.cells[fault.instance]
    base = re.match(r"(\w+)(\[\d+\])?$", fault.pin)
    if not base or cell not in pins or base.group(1) not in pins[cell]:
        fault.problem = f"{cell} has no pin {fault.pin}"
        return
    direction = pins[cell][base.group(1)][0]
    connected = netlist.instances[fault.instance].get(fault.pin)
    if direction == "output":
        if connected is None:
            fault.unconnected = True
            return
        net = netlist.resolve(connected)
        if fault.net not in ("", "-") and fault.net != net:
            fault.problem = f"the table's net {fault.net} is not the pin's net {net}"
            return
        fault.target = port_reference(net, netlist)
    else:
        fault.target = f"dut.{pattern_sim.escape(fault.instance)}.{base.group(1)}_branch{base.group(2) or ''}"


# Bench

FAULT_RUN = """
  logic fault_value;
  logic held;
  bit holding = 1'b0;
  int hold_fault = -1;
  string held_note;

  task automatic before_launch();
    if (hold_fault >= 0) hold_on(hold_fault);
  endtask

  task automatic after_launch();
  endtask

  task automatic after_capture();
    if (holding) begin
      hold_off(hold_fault);
      holding = 1'b0;
    end
  endtask

  task automatic run_case(int index);
    int first = case_first[index];
    int count = case_count[index];
    case_mismatches = 0;
    case_unknowns = 0;
    first_pattern = -1;
    first_chain = -1;
    first_bit = -1;
    held_note = "-";
    hold_fault = case_mode[index] == 2 ? case_fault[index] : -1;
    if (case_mode[index] == 1) fault_on(case_fault[index]);
    for (int step = 0; step <= count; step++) begin
      if (step < count) apply_resets(first + step);
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
        shift_cycle(first + step, cycle, step > 0 ? first + step - 1 : -1, step == count);
      end
      if (step < count) capture(first + step);
    end
    if (case_mode[index] == 1) fault_off(case_fault[index]);
    $display("CASE %0d mismatches %0d unknowns %0d first %0d %0d %0d held %s", index, case_mismatches,
             case_unknowns, first_pattern, first_chain, first_bit, held_note);
  endtask

  initial begin
    string data;
    int count;
    if (!$value$plusargs("data=%s", data) || !$value$plusargs("patterns=%d", count)) begin
      $fatal(1, "PATTERN FAULTS FAIL: no +data or +patterns");
    end
    $readmemh({data, "/load.hex"}, load_bits, 0, count * SHIFT - 1);
    $readmemh({data, "/expect.hex"}, expect_bits, 0, count * SHIFT - 1);
    $readmemh({data, "/setup.hex"}, setup, 0, count - 1);
    for (int index = 0; index < CASES; index++) run_case(index);
    $display("CHUNK DONE cases %0d time %0t", CASES, $realtime);
    $finish;
  end
"""


def fault_tasks(forced):
    """Generated force and release statements, one case a fault, since a force needs its target by name."""
    on, off, hold, unhold = [], [], [], []
    for number, fault in enumerate(forced):
        if fault is None:
            continue
        if fault.kind in ("sa0", "sa1"):
            on.append(f"      {number}: begin fault_value = 1'b{fault.kind[2]}; "
                      f"force {fault.target} = fault_value; end")
            off.append(f"      {number}: release {fault.target};")
        else:
            # A slow-to-rise net that is low before launch stays low through capture, and the
            # reverse for slow-to-fall; a net at the other value is left alone.
            start = "0" if fault.kind == "str" else "1"
            hold.append(f"      {number}: begin held = {fault.target}; $sformat(held_note, \"%b\", held); "
                        f"if (held === 1'b{start}) begin fault_value = held; force {fault.target} = fault_value; "
                        f"holding = 1'b1; end end")
            unhold.append(f"      {number}: release {fault.target};")
    lines = []
    for name, body in (("fault_on", on), ("fault_off", off), ("hold_on", hold), ("hold_off", unhold)):
        lines += [f"  task automatic {name}(int fault);", "    case (fault)", *body, "      default: ;",
                  "    endcase", "  endtask", ""]
    return "\n".join(lines)


def case_arrays(cases):
    lines = [f"  localparam int CASES = {len(cases)};"]
    for name, column in (("case_first", 0), ("case_count", 1), ("case_mode", 2), ("case_fault", 3)):
        values = ", ".join(str(case[column]) for case in cases)
        lines.append(f"  int {name} [CASES] = '{{{values}}};")
    return "\n".join(lines)


def plan_chunk(cases):
    """Memory slots for the patterns that a chunk's cases use, and each case as (first slot, count, mode, fault)."""
    slots = []
    where = {}
    planned = []
    for mode, fault_number, patterns in cases:
        key = tuple(id(pattern) for pattern in patterns)
        if key not in where:
            where[key] = len(slots)
            slots += patterns
        planned.append((where[key], len(patterns), mode, fault_number))
    return slots, planned


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", nargs="+", required=True, help="the generator's fault tables")
    parser.add_argument("--stuck-at", required=True, help="stuck-at pattern file")
    parser.add_argument("--transition", help="transition pattern file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--chunks", type=int, help="simulations, three for each job unless given")
    parser.add_argument("--cpus")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected", type=int, default=200, help="stuck-at faults of class DT")
    parser.add_argument("--untestable", type=int, default=50, help="faults of class UT or UTG")
    parser.add_argument("--transition-detected", type=int, default=100, help="transition faults of class DT")
    parser.add_argument("--untestable-patterns", type=int, default=32,
                        help="capture patterns from the start of the stuck-at set that each UT or UTG fault meets")
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.out, exist_ok=True)

    try:
        sets = {"stuck_at": pattern_sim.read_patterns(arguments.stuck_at, arguments.netlist)}
        if arguments.transition:
            sets["transition"] = pattern_sim.read_patterns(arguments.transition, arguments.netlist)
        faults = [fault for path in arguments.faults for fault in read_faults(path)]
    except (pattern_sim.FormatError, OSError) as error:
        print(f"PATTERN FAULTS FAIL: {error}")
        return 1
    stuck_at, transition = sets["stuck_at"], sets.get("transition")
    if transition and (transition.chains, transition.shift) != (stuck_at.chains, stuck_at.shift):
        print("PATTERN FAULTS FAIL: the two sets have different chains")
        return 1

    # Seeded sample
    generator = random.Random(arguments.seed)
    stuck = [fault for fault in faults if fault.kind in ("sa0", "sa1")]
    slow = [fault for fault in faults if fault.kind in ("str", "stf")]
    chosen = {
        "stuck-at DT": stratified([f for f in stuck if f.fault_class == "DT"], arguments.detected, generator),
        "UT/UTG": generator.sample([f for f in stuck if f.fault_class in ("UT", "UTG")],
                                   min(arguments.untestable,
                                       sum(1 for f in stuck if f.fault_class in ("UT", "UTG")))),
        "transition DT": stratified([f for f in slow if f.fault_class == "DT"], arguments.transition_detected,
                                    generator) if transition else [],
    }
    short = [f"{group} {len(members)} of {wanted}" for (group, members), wanted in
             zip(chosen.items(), (arguments.detected, arguments.untestable, arguments.transition_detected))
             if len(members) < wanted]
    for group, members in chosen.items():
        units = len({fault.unit for fault in members})
        print(f"sample {group}: {len(members)} faults from {units} units")

    # Models whose input pins can be forced one by one
    netlist = Netlist(arguments.netlist, arguments.top)
    try:
        cells = pattern_sim.write_cells(os.path.join(arguments.out, "cells.v"), netlist, arguments.liberty,
                                        arguments.model, branch=True)
    except pattern_sim.FormatError as error:
        print(f"PATTERN FAULTS FAIL: {error}")
        return 1
    pins = module_pins([cells, *arguments.model])
    models = []
    for path in arguments.model:
        with open(path) as source:
            text = source.read()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            text = wrapped(text, name, pins[name])
        models.append(os.path.join(arguments.out, os.path.basename(path)))
        with open(models[-1], "w") as out:
            out.write(f"// Generated by scripts/pattern_faults.py from {path}\n" + text)

    # Cases: a detected fault with its pattern, then that pattern alone without the fault
    samples = [fault for members in chosen.values() for fault in members]
    cases = []
    untestable_patterns = [p for p in stuck_at.patterns if p.capture != "none"][:arguments.untestable_patterns]
    for number, fault in enumerate(samples):
        resolve(fault, netlist, pins)
        if fault.problem or fault.unconnected:
            continue
        if fault.fault_class == "DT":
            patterns_set = stuck_at if fault.kind in ("sa0", "sa1") else transition
            if fault.pattern >= len(patterns_set.patterns):
                fault.problem = f"pattern {fault.pattern} is past the set's {len(patterns_set.patterns)}"
                continue
            fault.patterns = [patterns_set.patterns[fault.pattern]]
            mode = STUCK if fault.kind in ("sa0", "sa1") else HELD
        else:
            fault.patterns = untestable_patterns
            mode = STUCK
        cases.append((mode, number, fault.patterns))

    # Chunks of about equal length, each with the controls of its own patterns. A faulty
    # netlist can run at a third of the good one's pace, so there are more chunks than jobs.
    bins = [[] for _ in range(min(arguments.chunks or 3 * arguments.jobs, max(1, len(cases))))]
    loads = [0] * len(bins)
    for case in sorted(cases, key=lambda case: -len(case[2])):
        target = loads.index(min(loads))
        bins[target].append(case)
        loads[target] += 2 * (len(case[2]) + 1)
    chunk_jobs = []
    for number, chunk in enumerate(bins):
        runs = list(chunk)
        distinct = {}
        for _, _, patterns in runs:
            distinct.setdefault(tuple(id(p) for p in patterns), patterns)
        runs += [(CONTROL, -1, patterns) for patterns in distinct.values()]
        folder = os.path.join(arguments.out, f"chunk{number}")
        slots, planned = plan_chunk(runs)
        pattern_sim.write_chunk(folder, slots, stuck_at)
        forced = [samples[case[3]] if case[3] >= 0 else None for case in planned]
        chunk_jobs.append((folder, stuck_at, slots, planned, forced))

    start = time.monotonic()
    results = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = []
        free = queue.Queue()
        for cpu in pattern_sim.cpus(arguments.jobs, arguments.cpus):
            free.put(cpu)
        for folder, patterns_set, slots, planned, forced in chunk_jobs:
            # Controls force nothing
            planned = [(first, count, mode, index if mode != CONTROL else -1)
                       for index, (first, count, mode, _) in enumerate(planned)]
            tasks = fault_tasks(forced)
            extra = case_arrays(planned) + "\n\n" + tasks
            bench_path = os.path.join(folder, "fault_tb.sv")
            with open(bench_path, "w") as out:
                out.write(pattern_sim.bench(netlist, patterns_set, len(slots), arguments.top, FAULT_RUN, extra,
                                            listed=0))
            files = os.path.join(folder, "files.f")
            with open(files, "w") as out:
                for path in [cells, *models, arguments.netlist, bench_path]:
                    out.write(os.path.abspath(path) + "\n")
            plusargs = f"+data={os.path.abspath(folder)} +patterns={len(slots)}"
            command = arguments.simulate.format(files=files, top="pattern_tb", plusargs=plusargs)
            futures.append(pool.submit(pattern_sim.simulate, command, folder, cpu=free))
        results = [future.result() for future in futures]
    wall = time.monotonic() - start

    # Records
    failures = []
    rows = []
    tally = {group: [0, 0] for group in chosen}
    group_of = {id(fault): group for group, members in chosen.items() for fault in members}
    set_of = {id(pattern): patterns_set.kind for patterns_set in sets.values() for pattern in patterns_set.patterns}
    for fault in samples:
        if fault.problem:
            failures.append(f"{fault.name()}: {fault.problem}")
            rows.append((fault, "not run", fault.problem))
        elif fault.unconnected:
            # An output pin without a net has nothing to force and no effect
            group = group_of[id(fault)]
            tally[group][0] += 1
            rows.append((fault, "passes", "output pin without a net, not simulated"))
            if fault.fault_class == "DT":
                failures.append(f"{fault.name()} (DT) is on an output pin without a net")
    for (folder, patterns_set, slots, planned, forced), (code, output, seconds) in zip(chunk_jobs, results):
        found = {int(match[0]): match for match in CASE_LINE.findall(output)}
        cycles = sum((count + 1) * patterns_set.shift for _, count, _, _ in planned)
        print(f"{os.path.basename(folder)}: {len(planned)} cases, {seconds:.0f} s, {cycles / seconds:.0f} cycles/s, "
              f"exit {code}")
        if code != 0 or "CHUNK DONE" not in output:
            failures.append(f"{os.path.basename(folder)} ended without its summary (exit {code})")
        for index, (first, count, mode, _) in enumerate(planned):
            fault = forced[index]
            match = found.get(index)
            patterns = [slots[first + step].index for step in range(count)]
            span = f"{set_of[id(slots[first])]} pattern {patterns[0]}" if count == 1 else \
                f"{set_of[id(slots[first])]} patterns {patterns[0]} to {patterns[-1]} ({count})"
            if match is None:
                if fault is not None:
                    failures.append(f"{fault.name()}: no result")
                    rows.append((fault, "no result", span))
                continue
            mismatches, unknowns = int(match[1]), int(match[2])
            where = f"pattern {match[3]} chain {match[4]} bit {match[5]}" if int(match[3]) >= 0 else "-"
            if fault is None:
                if mismatches or unknowns:
                    failures.append(f"control of {span} fails without a fault ({mismatches} mismatches, "
                                    f"{unknowns} unknown), at {where}")
                continue
            group = group_of[id(fault)]
            if fault.fault_class == "DT":
                result = "fails" if mismatches else ("unknown only" if unknowns else "passes")
                tally[group][0] += 1
                tally[group][1] += mismatches > 0
                if not mismatches:
                    failures.append(f"{fault.name()} ({fault.fault_class}) {result} on its {span}"
                                    + (f", held {match[6]} before launch" if mode == HELD else ""))
            else:
                # Unknown bits are not counted, since the good machine has its own
                result = "fails" if mismatches else "passes"
                tally[group][0] += 1
                tally[group][1] += mismatches > 0
            detail = f"{span}, mismatches {mismatches}, unknown {unknowns}, first {where}"
            if mode == HELD:
                detail += f", value before launch {match[6]}"
            rows.append((fault, result, detail))

    with open(os.path.join(arguments.out, "faults.tsv"), "w") as out:
        out.write("# Generated by scripts/pattern_faults.py\n")
        out.write("instance\tpin\tnet\tkind\tclass\tunit\ttable_pattern\tforced\tresult\tdetail\n")
        for fault, result, detail in rows:
            out.write("\t".join([fault.instance, fault.pin, fault.net, fault.kind, fault.fault_class, fault.unit,
                                 "-" if fault.pattern is None else str(fault.pattern), fault.target or "-",
                                 result, detail]) + "\n")

    summary = ", ".join(f"{group} {failed} of {run} fail their patterns" for group, (run, failed) in tally.items())
    print(f"wall {wall:.0f} s in {len(chunk_jobs)} chunks; UT/UTG faults met the first "
          f"{len(untestable_patterns)} capture patterns of the stuck-at set")
    for line in failures:
        print(f"  FAIL {line}")
    if short:
        failures.append("sample short")
        print(f"  FAIL sample short of its size: {', '.join(short)}")
    if failures:
        print(f"PATTERN FAULTS FAIL: {len(failures)} problems; {summary}")
        return 1
    print(f"PATTERN FAULTS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
