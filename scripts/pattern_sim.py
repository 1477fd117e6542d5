#!/usr/bin/env python3
"""Scan pattern simulation of a layout netlist through its ports: load, capture, unload and compare."""

import argparse
import hashlib
import os
import queue
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import numpy

import liberty_models
from netlist import Netlist

FORMAT = "spm-scan-patterns 1"
SETS = ("chain", "stuck_at", "transition")
CAPTURES = ("none", "clk", "cfg_clk", "tck")
CLOCKS = ("clk", "cfg_clk", "tck")
RESETS = ("rst_n", "cfg_rst_n", "trst_n")
CONTROLS = (*CLOCKS, *RESETS, "test_mode", "scan_en", "scan_in")
PATTERN_LINE = re.compile(r"PATTERN (\d+) CAPTURE (\S+) PULSES (\d+) rst_n=([01]) cfg_rst_n=([01]) trst_n=([01])$")
LISTED = 200


class FormatError(Exception):
    pass


class Pattern:
    def __init__(self, index, capture, pulses, resets):
        self.index = index
        self.capture = capture
        self.pulses = pulses
        self.resets = resets
        self.loads = {}
        self.expects = {}


class PatternSet:
    def __init__(self):
        self.header = []
        self.kind = None
        self.netlist_sum = None
        self.chains = None
        self.shift = None
        self.lengths = {}
        self.count = None
        self.patterns = []

    def expect_counts(self):
        compared = sum(len(text) - text.count("X") for pattern in self.patterns for text in pattern.expects.values())
        masked = sum(text.count("X") for pattern in self.patterns for text in pattern.expects.values())
        return compared, masked


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_patterns(path, netlist=None):
    """Every line of a pattern file, checked against the format and, if given, the netlist's sum."""
    result = PatternSet()
    pattern = None
    stage = "header"

    def fail(number, message):
        raise FormatError(f"{path}:{number}: {message}")

    def keyword(number, words, name, size):
        if words[0] != name or len(words) != size:
            fail(number, f"expected {name} with {size - 1} fields, found: {line[:80]}")

    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            words = line.split()
            if not words:
                continue
            if line.startswith("#"):
                if stage != "header":
                    fail(number, "comment line after the header")
                result.header.append(line)
                continue

            if stage == "header":
                if line != f"FORMAT {FORMAT}":
                    fail(number, f"expected 'FORMAT {FORMAT}', found: {line[:80]}")
                stage = "set"
            elif stage == "set":
                keyword(number, words, "SET", 2)
                if words[1] not in SETS:
                    fail(number, f"unknown set {words[1]}")
                result.kind = words[1]
                stage = "netlist"
            elif stage == "netlist":
                keyword(number, words, "NETLIST", 2)
                if not re.fullmatch(r"[0-9a-f]{64}", words[1]):
                    fail(number, f"NETLIST is not a sha256 sum: {words[1]}")
                result.netlist_sum = words[1]
                stage = "chains"
            elif stage == "chains":
                keyword(number, words, "CHAINS", 4)
                if words[2] != "SHIFT" or not words[1].isdigit() or not words[3].isdigit():
                    fail(number, f"expected CHAINS <count> SHIFT <cycles>, found: {line[:80]}")
                result.chains, result.shift = int(words[1]), int(words[3])
                if result.chains < 1 or result.shift < 1:
                    fail(number, "CHAINS and SHIFT must be positive")
                stage = "lengths"
            elif stage == "lengths" and words[0] == "CHAIN":
                keyword(number, words, "CHAIN", 4)
                if words[2] != "LENGTH" or not words[1].isdigit() or not words[3].isdigit():
                    fail(number, f"expected CHAIN <index> LENGTH <flops>, found: {line[:80]}")
                chain, length = int(words[1]), int(words[3])
                if chain != len(result.lengths):
                    fail(number, f"CHAIN {chain} out of order, expected chain {len(result.lengths)}")
                if not 1 <= length <= result.shift:
                    fail(number, f"chain {chain} length {length} is outside 1 to SHIFT {result.shift}")
                result.lengths[chain] = length
            elif stage == "lengths":
                if len(result.lengths) != result.chains:
                    fail(number, f"{len(result.lengths)} CHAIN lines for CHAINS {result.chains}")
                if max(result.lengths.values()) != result.shift:
                    fail(number, f"SHIFT {result.shift} is not the longest chain, "
                                 f"{max(result.lengths.values())}")
                if line != "HOLD test_mode 1":
                    fail(number, f"expected 'HOLD test_mode 1', found: {line[:80]}")
                stage = "count"
            elif stage == "count":
                keyword(number, words, "PATTERNS", 2)
                if not words[1].isdigit():
                    fail(number, f"PATTERNS is not a count: {words[1]}")
                result.count = int(words[1])
                stage = "patterns"
            elif words[0] == "PATTERN":
                if pattern is not None:
                    fail(number, f"pattern {pattern.index} has no END")
                match = PATTERN_LINE.match(line)
                if not match:
                    fail(number, f"unparsed PATTERN line: {line[:100]}")
                index, capture, pulses = int(match.group(1)), match.group(2), int(match.group(3))
                if index != len(result.patterns):
                    fail(number, f"PATTERN {index} out of order, expected pattern {len(result.patterns)}")
                if capture not in CAPTURES:
                    fail(number, f"pattern {index}: unknown capture clock {capture}")
                if pulses > 2 or (capture == "none") != (pulses == 0):
                    fail(number, f"pattern {index}: CAPTURE {capture} with PULSES {pulses}")
                resets = tuple(int(match.group(group)) for group in (4, 5, 6))
                pattern = Pattern(index, capture, pulses, resets)
                result.patterns.append(pattern)
            elif words[0] in ("LOAD", "EXPECT"):
                if pattern is None:
                    fail(number, f"{words[0]} outside a PATTERN block")
                if len(words) != 3 or not words[1].isdigit():
                    fail(number, f"expected {words[0]} <chain> <bits>, found: {line[:80]}")
                chain, bits = int(words[1]), words[2]
                if chain not in result.lengths:
                    fail(number, f"pattern {pattern.index}: no chain {chain}")
                if len(bits) != result.shift:
                    fail(number, f"pattern {pattern.index} {words[0]} {chain}: length {len(bits)}, "
                                 f"expected {result.shift}")
                table = pattern.loads if words[0] == "LOAD" else pattern.expects
                if chain in table:
                    fail(number, f"pattern {pattern.index}: a second {words[0]} for chain {chain}")
                allowed = "01" if words[0] == "LOAD" else "01X"
                if bits.strip(allowed):
                    fail(number, f"pattern {pattern.index} {words[0]} {chain}: characters other than {allowed}")
                if words[0] == "EXPECT" and bits[result.lengths[chain]:].strip("X"):
                    fail(number, f"pattern {pattern.index} EXPECT {chain}: bits past the chain's "
                                 f"{result.lengths[chain]} flops are not X")
                table[chain] = bits
            elif line == "END":
                if pattern is None:
                    fail(number, "END outside a PATTERN block")
                close(pattern, result, number, fail)
                pattern = None
            else:
                fail(number, f"unparsed line: {line[:80]}")

    if pattern is not None:
        raise FormatError(f"{path}: pattern {pattern.index} has no END (truncated file?)")
    if result.count is None:
        raise FormatError(f"{path}: no PATTERNS line (truncated file?)")
    if result.count != len(result.patterns):
        raise FormatError(f"{path}: PATTERNS {result.count}, but the file has {len(result.patterns)}")
    if netlist is not None:
        found = file_sum(netlist)
        if found != result.netlist_sum:
            raise FormatError(f"{path}: NETLIST {result.netlist_sum} is not the sum of {netlist} ({found})")
    return result


def close(pattern, result, number, fail):
    for name, table in (("LOAD", pattern.loads), ("EXPECT", pattern.expects)):
        if len(table) != result.chains:
            missing = sorted(set(range(result.chains)) - set(table))
            fail(number, f"pattern {pattern.index}: no {name} for chain {missing[0]}")


# Bench data, one memory image a chunk

def chain_words(texts, chains, wanted):
    """One word a shift cycle whose bit i is set where chain i's character is in wanted."""
    grid = numpy.frombuffer("".join(texts[chain] for chain in range(chains)).encode(), dtype=numpy.uint8)
    grid = numpy.isin(grid.reshape(chains, -1), numpy.frombuffer(wanted.encode(), dtype=numpy.uint8))
    weights = numpy.left_shift(numpy.uint64(1), numpy.arange(chains, dtype=numpy.uint64))
    return (grid.astype(numpy.uint64) * weights[:, None]).sum(axis=0)


def write_chunk(folder, patterns, patterns_set):
    """Memory images of a run of patterns: the loads, the expects under their care bits, and each setup."""
    chains = patterns_set.chains
    digits = (chains + 3) // 4
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "load.hex"), "w") as out:
        for pattern in patterns:
            out.write("".join(f"{word:0{digits}x}\n" for word in chain_words(pattern.loads, chains, "1").tolist()))
    with open(os.path.join(folder, "expect.hex"), "w") as out:
        for pattern in patterns:
            values = chain_words(pattern.expects, chains, "1").tolist()
            cares = chain_words(pattern.expects, chains, "01").tolist()
            out.write("".join(f"{care:0{digits}x}{value:0{digits}x}\n" for care, value in zip(cares, values)))
    with open(os.path.join(folder, "setup.hex"), "w") as out:
        for pattern in patterns:
            rst_n, cfg_rst_n, trst_n = pattern.resets
            word = (pattern.index << 8) | (CAPTURES.index(pattern.capture) << 5) | (pattern.pulses << 3) \
                | (rst_n << 2) | (cfg_rst_n << 1) | trst_n
            out.write(f"{word:08x}\n")


def split(patterns, jobs):
    size = -(-len(patterns) // jobs)
    return [patterns[start:start + size] for start in range(0, len(patterns), size)]


# Cell models

def own_modules(paths):
    modelled = set()
    for path in paths:
        with open(path) as source:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return modelled


def write_cells(path, netlist, liberty, models, branch=False):
    """Cell models from the Liberty; with branch, each input pin reaches the function through a wire of its own."""
    wanted = set(netlist.cells.values()) - own_modules(models)
    found = liberty_models.cells(liberty, wanted)
    missing = sorted(wanted - set(found))
    if missing:
        raise FormatError(f"no model for {', '.join(missing[:5])}")
    with open(path, "w") as out:
        out.write("// Generated by scripts/pattern_sim.py from the kit's Liberty\n`timescale 1ns / 1ps\n")
        for name in sorted(found):
            text = liberty_models.model(name, found[name])
            out.write(branch_inputs(text) if branch else text)
    return path


def branch_inputs(text):
    """A model whose input pins are read through wires named PIN_branch, which a force reaches alone.

    The simulator merges a cell's port with the net outside it, so a force on the port would act on
    every load of the net.
    """
    lines = text.rstrip("\n").split("\n")
    inputs = [re.match(r"\s*input (\w+);", line).group(1) for line in lines if re.match(r"\s*input \w+;", line)]
    body_start = max(index for index, line in enumerate(lines) if re.match(r"\s*(input|output) \w+;", line)) + 1
    body = "\n".join(lines[body_start:])
    for pin in inputs:
        body = re.sub(rf"\b{pin}\b", f"{pin}_branch", body)
    wires = [f"  wire {pin}_branch = {pin};" for pin in inputs]
    return "\n".join(lines[:body_start] + wires + [body]) + "\n"


# Bench

def port_widths(netlist):
    widths = {}
    for port, direction in netlist.ports.items():
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        name, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        low, high, _ = widths.get(name, (bit, bit, direction))
        if bit is not None:
            low, high = min(low, bit), max(high, bit)
        widths[name] = (low, high, direction)
    return widths


def connections(netlist):
    lines = []
    for name, (low, high, direction) in sorted(port_widths(netlist).items()):
        if direction != "input":
            value = "scan_out" if name == "scan_out" else ""
        elif name in CONTROLS:
            value = name
        else:
            value = "'x"
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def escape(name):
    """A netlist name as a Verilog identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


BENCH_TASKS = """
  // Ports. The three clocks are nets of one shift clock, because the simulator
  // runs about half as fast when three variables drive them.
  logic shift_clock = 1'b0;
  logic [2:0] capture_clock = 3'b000;
  wire clk = shift_clock | capture_clock[0];
  wire cfg_clk = shift_clock | capture_clock[1];
  wire tck = shift_clock | capture_clock[2];
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Memory images
  logic [CHAINS-1:0] load_bits [DEPTH * SHIFT];
  logic [2*CHAINS-1:0] expect_bits [DEPTH * SHIFT];
  logic [31:0] setup [DEPTH];

  longint compared = 0;
  longint masked = 0;
  int mismatches = 0;
  int unknowns = 0;
  int listed = 0;
  int case_mismatches = 0;
  int case_unknowns = 0;
  int first_pattern = -1;
  int first_chain = -1;
  int first_bit = -1;

  task automatic report(string kind, int pattern, int chain, int bit_index, logic seen, logic wanted);
    if (listed < LISTED) begin
      $display("%s pattern %0d chain %0d bit %0d: scan_out %b, expected %b", kind, pattern, chain, bit_index,
               seen, wanted);
    end
    listed++;
  endtask

  // Strobe, then one shift pulse on all three clocks
  task automatic shift_cycle(int slot, int cycle, int unload, bit zeros);
    logic [2*CHAINS-1:0] wanted;
    logic [CHAINS-1:0] difference;
    #1;
    if (unload >= 0) begin
      wanted = expect_bits[unload * SHIFT + cycle];
      difference = (scan_out ^ wanted[CHAINS-1:0]) & wanted[2*CHAINS-1:CHAINS];
      compared += $countones(wanted[2*CHAINS-1:CHAINS]);
      masked += CHAINS - $countones(wanted[2*CHAINS-1:CHAINS]);
      if (difference !== '0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (wanted[CHAINS + chain] && scan_out[chain] !== wanted[chain]) begin
            if (case_mismatches + case_unknowns == 0) begin
              first_pattern = setup[unload][31:8];
              first_chain = chain;
              first_bit = cycle;
            end
            if ($isunknown(scan_out[chain])) begin
              unknowns++;
              case_unknowns++;
              report("UNKNOWN", setup[unload][31:8], chain, cycle, scan_out[chain], wanted[chain]);
            end else begin
              mismatches++;
              case_mismatches++;
              report("MISMATCH", setup[unload][31:8], chain, cycle, scan_out[chain], wanted[chain]);
            end
          end
        end
      end
    end
    scan_in = zeros ? '0 : load_bits[slot * SHIFT + cycle];
    #4 shift_clock = 1'b1;
    #5 shift_clock = 1'b0;
  endtask

  // An event at the end of an activity window, which ends the run there
  bit window_mark = 1'b0;
  initial begin
    real window_ns;
    if ($value$plusargs("window_end_ns=%f", window_ns)) #(window_ns) window_mark = 1'b1;
  end

  task automatic apply_resets(int slot);
    {rst_n, cfg_rst_n, trst_n} = setup[slot][2:0];
  endtask

  // Capture with scan_en low. The two pulses of a transition pattern are one
  // functional period apart, which only orders them in a zero-delay run.
  task automatic capture(int slot);
    int kind = setup[slot][7:5];
    int pulses = setup[slot][4:3];
    if (pulses == 0) return;
    #1 scan_en = 1'b0;
    #4;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (pulse == 0 && pulses == 2) before_launch();
      capture_clock[kind - 1] = 1'b1;
      #0.5;
      capture_clock = 3'b000;
      #0.676;
      if (pulse == 0 && pulses == 2) after_launch();
    end
    after_capture();
    #4 scan_en = 1'b1;
  endtask
"""

GOOD_RUN = """
  int current;
  int count;
  bit strobes;
`ifdef FLOP_STATE
  longint shift_toggles = 0;
  longint shift_cycles = 0;
  int worst_toggles = 0;
  int worst_pattern = -1;
  int worst_cycle = -1;
  longint launch_start;
  longint load_start;
  longint cycle_start;
  longint toggle_count = 0;

  task automatic count_toggles();
    sample_flops();
    toggle_count += changed();
  endtask
`endif

  task automatic before_launch();
`ifdef FLOP_STATE
    count_toggles();
    launch_start = toggle_count;
`endif
  endtask

  task automatic after_launch();
`ifdef FLOP_STATE
    count_toggles();
    $display("LAUNCH pattern %0d toggles %0d at %0t", setup[current][31:8], toggle_count - launch_start, $realtime);
`endif
  endtask

  task automatic after_capture();
  endtask

  initial begin
    string data;
    if (!$value$plusargs("data=%s", data) || !$value$plusargs("patterns=%d", count)) begin
      $fatal(1, "PATTERN SIM FAIL: no +data or +patterns");
    end
    strobes = $test$plusargs("strobes");
    $readmemh({data, "/load.hex"}, load_bits, 0, count * SHIFT - 1);
    $readmemh({data, "/expect.hex"}, expect_bits, 0, count * SHIFT - 1);
    $readmemh({data, "/setup.hex"}, setup, 0, count - 1);
    for (int slot = 0; slot <= count; slot++) begin
      current = slot;
      if (slot < count) apply_resets(slot);
`ifdef FLOP_STATE
      $display("LOAD slot %0d pattern %0d at %0t", slot, slot < count ? setup[slot][31:8] : -1, $realtime);
      load_start = toggle_count;
`endif
      for (int cycle = 0; cycle < SHIFT; cycle++) begin
`ifdef FLOP_STATE
        if (cycle == 0) count_toggles();
        cycle_start = toggle_count;
`endif
        if (strobes && slot > 0) begin
          #1 $display("STROBE %0d %0d %b", setup[slot - 1][31:8], cycle, scan_out);
          #0 shift_cycle(slot, cycle, slot - 1, slot == count);
        end else begin
          shift_cycle(slot, cycle, slot - 1, slot == count);
        end
`ifdef FLOP_STATE
        count_toggles();
        // The first load of a chunk fills flops from unknown and the last shifts in zeros
        if (slot > 0 && slot < count) begin
          shift_toggles += toggle_count - cycle_start;
          shift_cycles++;
          if (toggle_count - cycle_start > worst_toggles) begin
            worst_toggles = toggle_count - cycle_start;
            worst_pattern = setup[slot][31:8];
            worst_cycle = cycle;
          end
        end
`endif
      end
`ifdef FLOP_STATE
      if (slot > 0 && slot < count) begin
        $display("SHIFT pattern %0d toggles %0d", setup[slot][31:8], toggle_count - load_start);
      end
`endif
      if (slot < count) capture(slot);
    end
`ifdef FLOP_STATE
    $display("SHIFT TOGGLES %0d cycles %0d worst %0d at pattern %0d cycle %0d", shift_toggles, shift_cycles,
             worst_toggles, worst_pattern, worst_cycle);
`endif
    $display("CHUNK DONE patterns %0d compared %0d masked %0d mismatches %0d unknowns %0d time %0t",
             count, compared, masked, mismatches, unknowns, $realtime);
    $finish;
  end
"""


def bench(netlist, patterns_set, depth, top, body, extra="", listed=LISTED):
    lines = [
        "`timescale 1ns / 1ps",
        f"// Generated by scripts/pattern_sim.py for a {patterns_set.kind} set",
        "module pattern_tb;",
        "",
        f"  localparam int CHAINS = {patterns_set.chains};",
        f"  localparam int SHIFT = {patterns_set.shift};",
        f"  localparam int DEPTH = {depth};",
        f"  localparam int LISTED = {listed};",
        BENCH_TASKS,
        f"  {top} dut (",
        connections(netlist),
        "  );",
        extra,
        body,
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def flop_watch(flops):
    """A task that samples the stored state of every scan flop into flop_now."""
    lines = ["`ifdef FLOP_STATE", f"  localparam int FLOPS = {len(flops)};", "  logic [FLOPS-1:0] flop_now;",
             "  logic [FLOPS-1:0] flop_before;", "", "  task automatic sample_flops();"]
    for index, flop in enumerate(flops):
        lines.append(f"    flop_now[{index}] = dut.{escape(flop)}.QN;")
    lines += ["  endtask", "", "  function automatic int changed();",
              "    changed = $countones(flop_now ^ flop_before);", "    flop_before = flop_now;", "  endfunction",
              "`endif"]
    return "\n".join(lines)


def read_flops(path):
    flops = []
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "chain":
                continue
            flops.append(fields[2])
    return flops


# Runs

def simulate(command, folder, log_name="simulation.log", cpu=None):
    """One simulator run; cpu is a CPU or a queue of free CPUs to pin it to."""
    start = time.monotonic()
    taken = cpu.get() if isinstance(cpu, queue.Queue) else cpu
    pin = (lambda: os.sched_setaffinity(0, {taken})) if taken is not None else None
    try:
        result = subprocess.run(shlex.split(command), capture_output=True, text=True, preexec_fn=pin)
    finally:
        if isinstance(cpu, queue.Queue):
            cpu.put(taken)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, log_name), "w") as log:
        log.write(command + "\n" + output)
    return result.returncode, output, time.monotonic() - start


def idle_cpus(count):
    """The most idle CPUs over half a second, so that pinned chunks land apart from other runs."""
    def sample():
        with open("/proc/stat") as source:
            rows = [line.split() for line in source if re.match(r"cpu\d+ ", line)]
        return {int(row[0][3:]): (int(row[4]) + int(row[5]), sum(int(value) for value in row[1:])) for row in rows}
    before = sample()
    time.sleep(0.5)
    after = sample()
    allowed = os.sched_getaffinity(0)
    idle = {cpu: (after[cpu][0] - before[cpu][0]) / max(1, after[cpu][1] - before[cpu][1])
            for cpu in after if cpu in before and cpu in allowed}
    return sorted(idle, key=lambda cpu: (-idle[cpu], cpu))[:count]


def cpus(jobs, given):
    chosen = [int(cpu) for cpu in given.split(",")] if given else idle_cpus(jobs)
    return [chosen[index % len(chosen)] for index in range(jobs)]


DONE = re.compile(r"CHUNK DONE patterns (\d+) compared (\d+) masked (\d+) mismatches (\d+) unknowns (\d+)")


def run_set(arguments, patterns_set, netlist):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    cells = write_cells(os.path.join(out, "cells.v"), netlist, arguments.liberty, arguments.model)
    chunks = split(patterns_set.patterns, arguments.chunks or arguments.jobs)
    depth = max(len(chunk) for chunk in chunks)
    extra = flop_watch(read_flops(arguments.map)) if arguments.map else ""
    bench_path = os.path.join(out, "pattern_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(netlist, patterns_set, depth, arguments.top, GOOD_RUN, extra))
    files = os.path.join(out, "files.f")
    with open(files, "w") as handle:
        if arguments.map:
            handle.write("+define+FLOP_STATE\n")
        for path in [cells, *arguments.model, arguments.netlist, bench_path]:
            handle.write(os.path.abspath(path) + "\n")

    jobs = []
    for number, chunk in enumerate(chunks):
        folder = os.path.join(out, f"chunk{number}")
        write_chunk(folder, chunk, patterns_set)
        plusargs = f"+data={os.path.abspath(folder)} +patterns={len(chunk)}"
        if arguments.strobes:
            plusargs += " +strobes"
        command = arguments.simulate.format(files=files, top="pattern_tb", plusargs=plusargs)
        jobs.append((folder, command, chunk))

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        free = queue.Queue()
        for cpu in cpus(arguments.jobs, arguments.cpus):
            free.put(cpu)
        futures = [pool.submit(simulate, command, folder, cpu=free) for folder, command, _ in jobs]
        results = [future.result() for future in futures]
    wall = time.monotonic() - start

    # Every pattern of a chunk is unloaded in it, so its compare counts must be the file's
    failed = []
    totals = [0, 0, 0, 0]
    cycles = 0
    for (folder, command, chunk), (code, output, seconds) in zip(jobs, results):
        for line in output.splitlines():
            if line.startswith(("MISMATCH", "UNKNOWN", "SHIFT TOGGLES", "PATTERN SIM")):
                print(line)
        done = DONE.search(output)
        cycles_here = (len(chunk) + 1) * patterns_set.shift
        cycles += cycles_here
        print(f"chunk {os.path.basename(folder)}: patterns {chunk[0].index} to {chunk[-1].index}, "
              f"{seconds:.0f} s, {cycles_here / seconds:.0f} cycles/s, exit {code}")
        if code != 0 or not done:
            failed.append(f"{os.path.basename(folder)} ended without its summary (exit {code}), see its log")
            continue
        if int(done.group(1)) != len(chunk):
            failed.append(f"{os.path.basename(folder)} ran {done.group(1)} of its {len(chunk)} patterns")
        counts = [int(value) for value in done.groups()[1:]]
        single = PatternSet()
        single.patterns = chunk
        wanted = single.expect_counts()
        if (counts[0], counts[1]) != wanted:
            failed.append(f"{os.path.basename(folder)} compared {counts[0]} and masked {counts[1]} bits, "
                          f"the file has {wanted[0]} and {wanted[1]}")
        totals = [total + value for total, value in zip(totals, counts)]
    compared, masked, mismatches, unknowns = totals
    return failed, compared, masked, mismatches, unknowns, wall, cycles, results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patterns", help="pattern file")
    parser.add_argument("--netlist", required=True, help="netlist that the patterns were made for")
    parser.add_argument("--liberty", nargs="+", help="the kit's Liberty files, read in place")
    parser.add_argument("--model", nargs="*", default=[], help="own models of macros and state-table cells")
    parser.add_argument("--map", help="chain map; with it the run counts the scan flops' toggles")
    parser.add_argument("--out", help="folder for the models, bench, memory images and logs")
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--jobs", type=int, default=1, help="chunks run side by side")
    parser.add_argument("--chunks", type=int, help="chunks of the set, if more than --jobs")
    parser.add_argument("--cpus", help="CPUs to pin the chunks to, comma separated")
    parser.add_argument("--strobes", action="store_true", help="print scan_out at every strobe into the logs")
    parser.add_argument("--read-only", action="store_true", help="check the file and stop")
    arguments = parser.parse_args(argv)

    start = time.monotonic()
    try:
        patterns_set = read_patterns(arguments.patterns, arguments.netlist)
    except (FormatError, OSError) as error:
        print(f"PATTERN SIM FAIL: {error}")
        return 1
    # The ports take each pattern's reset values at the start of its load
    changes = sum(1 for before, after in zip(patterns_set.patterns, patterns_set.patterns[1:])
                  if before.resets != after.resets)
    print(f"read {arguments.patterns}: set {patterns_set.kind}, {patterns_set.count} patterns, "
          f"{patterns_set.chains} chains, shift {patterns_set.shift}, reset values change at {changes} loads, "
          f"{time.monotonic() - start:.1f} s")
    if arguments.read_only:
        return 0
    if not patterns_set.patterns:
        print("PATTERN SIM FAIL: the set has no patterns")
        return 1
    for name in ("liberty", "out", "simulate"):
        if getattr(arguments, name) is None:
            parser.error(f"--{name} is needed to simulate")

    netlist = Netlist(arguments.netlist, arguments.top)
    try:
        failed, compared, masked, mismatches, unknowns, wall, cycles, _ = run_set(arguments, patterns_set, netlist)
    except FormatError as error:
        print(f"PATTERN SIM FAIL: {error}")
        return 1
    print(f"wall {wall:.0f} s for {cycles} shift cycles in {arguments.jobs} jobs")
    for reason in failed:
        print(f"PATTERN SIM FAIL: {reason}")
    if failed or mismatches or unknowns:
        print(f"PATTERN SIM FAIL: {patterns_set.kind}, {patterns_set.count} patterns, {mismatches} mismatches, "
              f"{unknowns} unknown bits, {compared} compared bits, {masked} masked bits")
        return 1
    print(f"PATTERN SIM PASS: {patterns_set.kind}, {patterns_set.count} patterns, {compared} compared bits, "
          f"{masked} masked bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
