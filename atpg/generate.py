#!/usr/bin/env python3
"""Scan test patterns and fault coverage of a netlist: stuck-at and transition (launch on capture)."""

import argparse
import json
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import model as test_model  # noqa: E402
import patterns as pattern_files  # noqa: E402
import sat  # noqa: E402
from model import CONST0, CONST1, GATE, SOURCE, XSRC  # noqa: E402

VERSION = "1.0"
GENERATOR = f"atpg/generate.py {VERSION}"
HERE = os.path.dirname(os.path.abspath(__file__))

SHIFT_PERIOD_NS = 10.0
CAPTURE_PERIOD_NS = 1000.0 / 850.0

# observe and source bits of the structural analysis
SEE_CLK, SEE_CFG, SEE_TCK, SEE_MACRO, SEE_OUTPUT, SEE_TAP, SEE_RESET, SEE_OTHER = (1 << n for n in range(8))
SEE_SCAN = SEE_CLK | SEE_CFG | SEE_TCK
FROM_CLK, FROM_SLOW, FROM_RESET, FROM_MACRO, FROM_INPUT, FROM_TAP, FROM_SYNC, FROM_SPARE, FROM_LATCH, FROM_UNDRIVEN = (
    1 << n for n in range(10))

CAUSE_SINK = [(SEE_MACRO, "SRAM inputs not observed (macro inputs)"),
              (SEE_OUTPUT, "functional outputs not observed"),
              (SEE_TAP, "TAP non-scan flops"),
              (SEE_RESET, "reset synchronizer flops"),
              (SEE_OTHER, "spare and other non-scan flops")]
CAUSE_SOURCE = [(FROM_MACRO, "SRAM read data (macro outputs X)"),
                (FROM_INPUT, "functional inputs X"),
                (FROM_TAP, "TAP non-scan flops"),
                (FROM_SYNC, "reset synchronizer flops"),
                (FROM_SPARE, "spare and other non-scan flops"),
                (FROM_LATCH, "lockup latches X in capture"),
                (FROM_UNDRIVEN, "undriven nets")]
SLOW_CLOCKS = "cfg_clk/tck not pulsed in transition"

UNIT_RULES = [
    (r"(g_channel|u_bank)", "bank channels"),
    (r"(u_tag|g_lane|u_plru|u_arbiter|u_maintenance)", "tag pipeline"),
    (r"u_port", "crossbar and port paths"),
    (r"(g_mshr|mshr_|u_axi|u_writeback|u_uncached)", "fill and writeback"),
    (r"u_descriptor", "descriptor engine"),
    (r"(u_cfg_bridge|u_regs)", "register bridge"),
    (r"(u_mbist|u_sync_start)", "BIST"),
    (r"(u_tap|u_reset_tck)", "TAP"),
    (r"(u_reset_core|u_reset_cfg)", "resets"),
    (r"spare_", "spares"),
    (r"(clkbuf|clknet|clkload|scan_in_buffer|scan_out_buffer|scan_lockup|scan_en)", "clock and scan network"),
]
PORT_UNITS = [(r"ls[01]_", "crossbar and port paths"), (r"axi_", "fill and writeback"), (r"dsc_", "descriptor engine"),
              (r"(rst_n|trst_n|cfg_rst_n)$", "resets"), (r"(clk|cfg_clk|tck|test_mode|scan_en|scan_in|scan_out)$",
                                                          "clock and scan network"),
              (r"cfg_", "register bridge"), (r"(tms|tdi|tdo)$", "TAP")]


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


# simulator

def build_simulator(build_dir):
    source = os.path.join(HERE, "fsim.cpp")
    binary = os.path.join(build_dir, "fsim")
    if not os.path.exists(binary) or os.path.getmtime(binary) < os.path.getmtime(source):
        os.makedirs(build_dir, exist_ok=True)
        subprocess.run(["g++", "-O2", "-pthread", "-std=c++17", "-o", binary, source], check=True)
    return binary


class Simulator:
    def __init__(self, binary, circuit, work, threads):
        self.binary = binary
        self.circuit = circuit
        self.work = work
        self.threads = threads

    def _run(self, *arguments):
        command = [self.binary, self.circuit, *arguments, "--threads", str(self.threads)]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"simulator failed: {' '.join(command)}\n{result.stderr}")

    def write_patterns(self, path, patterns):
        with open(path, "w") as out:
            out.write(f"patterns {len(patterns)}\n")
            for domain, pulses, resets, state in patterns:
                out.write(f"{domain} {pulses} {resets} {state}\n")

    def fault(self, patterns, lines, transition):
        """First detecting pattern (or -1) and the possibly-detected flag of each fault line."""
        pattern_path = os.path.join(self.work, "sim_patterns.txt")
        fault_path = os.path.join(self.work, "sim_faults.txt")
        out_path = os.path.join(self.work, "sim_result.txt")
        self.write_patterns(pattern_path, patterns)
        with open(fault_path, "w") as out:
            out.write(f"faults {len(lines)}\n")
            out.writelines(line + "\n" for line in lines)
        self._run("fault", pattern_path, fault_path, out_path, "transition" if transition else "stuck")
        result = []
        with open(out_path) as source:
            for line in source:
                _, first, possible = line.split()
                result.append((int(first), possible == "1"))
        if len(result) != len(lines):
            raise RuntimeError("simulator returned a short fault list")
        return result

    def good(self, patterns, transition):
        pattern_path = os.path.join(self.work, "sim_patterns.txt")
        out_path = os.path.join(self.work, "sim_good.txt")
        self.write_patterns(pattern_path, patterns)
        self._run("good", pattern_path, out_path, "transition" if transition else "stuck")
        with open(out_path) as source:
            responses = [line.strip() for line in source]
        if len(responses) != len(patterns):
            raise RuntimeError("simulator returned a short response list")
        return responses

    def chain(self, loads, lines):
        load_path = os.path.join(self.work, "chain_load.txt")
        fault_path = os.path.join(self.work, "chain_faults.txt")
        out_path = os.path.join(self.work, "chain_result.txt")
        with open(load_path, "w") as out:
            out.writelines(line + "\n" for line in loads)
        with open(fault_path, "w") as out:
            out.write(f"faults {len(lines)}\n")
            out.writelines(line + "\n" for line in lines)
        self._run("chain", load_path, fault_path, out_path)
        expect = {}
        detected = []
        possible = []
        with open(out_path) as source:
            for line in source:
                words = line.split()
                if words[0] == "expect":
                    expect[int(words[1])] = words[2]
                else:
                    detected.append(words[1] == "1")
                    possible.append(words[2] == "1")
        if len(detected) != len(lines):
            raise RuntimeError("simulator returned a short chain test result")
        return expect, detected, possible


# fault list

class Faults:
    """Every pin of every standard cell, both values; value is the stuck value (or the initial value of a transition)."""

    def __init__(self, model, transition):
        self.model = model
        self.transition = transition
        self.sites = list(model.cell_pins())
        self.count = 2 * len(self.sites)
        self.classes = [None] * self.count
        self.reasons = [""] * self.count
        self.first = [None] * self.count
        self._collapse()

    def site(self, fault):
        return self.sites[fault // 2]

    def value(self, fault):
        return fault % 2

    def kind_name(self, fault):
        if self.transition:
            return "str" if fault % 2 == 0 else "stf"
        return f"sa{fault % 2}"

    def _collapse(self):
        model = self.model
        parent = list(range(self.count))

        def find(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        index = {(instance, pin): number for number, (instance, cell, pin) in enumerate(self.sites)}
        library = model.library

        # single-load nets
        for net, loads in model.loads.items():
            if len(loads) != 1 or loads[0] not in index:
                continue
            driver = model.driver.get(net)
            if driver is None or driver not in index:
                continue
            for value in (0, 1):
                union(2 * index[driver] + value, 2 * index[loads[0]] + value)

        # controlling values inside a cell; for transitions only buffers and inverters
        forcing = {}
        for number, (instance, cell, pin) in enumerate(self.sites):
            if library.kind[cell] != "comb" or pin not in library.inputs(cell):
                continue
            outputs = library.outputs(cell)
            if len(outputs) != 1:
                continue
            if (cell, pin) not in forcing:
                gate_type = library.functions[(cell, outputs[0])]
                position = library.inputs(cell).index(pin)
                forced = {}
                if not self.transition or gate_type.count == 1:
                    for value in (0, 1):
                        results = {gate_type.value([(m >> i) & 1 for i in range(gate_type.count)])
                                   for m in range(1 << gate_type.count) if (m >> position) & 1 == value}
                        if len(results) == 1:
                            forced[value] = results.pop()
                forcing[(cell, pin)] = forced
            output = index[(instance, outputs[0])]
            for value, result in forcing[(cell, pin)].items():
                union(2 * number + value, 2 * output + result)
        self.representative = [find(fault) for fault in range(self.count)]
        self.representatives = sorted(set(self.representative))


# structural analysis on the node graph

class Structure:
    def __init__(self, model, transition):
        self.model = model
        self.transition = transition
        count = len(model.kind)
        self.flop_of_ns = {node: flop for flop, node in enumerate(model.flop_ns)}
        self.flop_of_state = {node: flop for flop, node in enumerate(model.flop_state)}
        self.tied = self._constants(ties_only=True)
        self.constant = self._constants(ties_only=False)
        self.sensitive_cache = {}

        # structural usefulness: any path to a scan flop, a sink or a port
        self.useful = [False] * count
        for node in self.flop_of_ns:
            self.useful[node] = True
        for node, _, _ in model.sinks:
            self.useful[node] = True
        for node in range(count - 1, -1, -1):
            if self.useful[node]:
                for source in model.inputs[node]:
                    self.useful[source] = True

        # what each node can be seen at, through inputs that the test-mode constants leave sensitive
        sink_bits = {}
        for node, kind, what in model.sinks:
            if kind == "macro":
                sink_bits[node] = SEE_MACRO
            elif kind == "output":
                sink_bits[node] = SEE_OUTPUT
            elif kind == "scan_out":
                sink_bits[node] = 0
            else:
                sink_bits[node] = self._storage_bit(what, SEE_TAP, SEE_RESET, SEE_OTHER)
        self.seen = [0] * count
        domain_bits = {"clk": SEE_CLK, "cfg_clk": SEE_CFG, "tck": SEE_TCK}
        for node, flop in self.flop_of_ns.items():
            self.seen[node] = domain_bits.get(model.domains[model.flop_domain[flop]], SEE_OTHER)
        for node, bits in sink_bits.items():
            self.seen[node] |= bits
        for node in range(count - 1, -1, -1):
            bits = self.seen[node]
            if not bits or model.kind[node] != GATE:
                continue
            for position, source in enumerate(model.inputs[node]):
                if self.sensitive(node, position):
                    self.seen[source] |= bits

        # which sources each node depends on, in the launch frame and (transition) in the capture frame
        self.sources = self._sources(None)
        self.constant_last, self.sources_last = self.constant, self.sources
        if transition:
            self.constant_last = self._constants(ties_only=False, launched=self.constant)
            self.sources_last = self._sources(self.sources)

    def _sources(self, launch):
        """Source bits of every node; with launch given, clk flops hold what the launch frame gave them."""
        model = self.model
        count = len(model.kind)
        sources = [0] * count
        constant = self.constant if launch is None else self.constant_last
        for node in range(count):
            kind = model.kind[node]
            if kind == SOURCE:
                flop = self.flop_of_state.get(node)
                if flop is not None:
                    clocked = model.domains[model.flop_domain[flop]] == "clk"
                    if launch is not None and clocked:
                        sources[node] = launch[model.flop_ns[flop]]
                    else:
                        sources[node] = FROM_CLK if clocked else FROM_SLOW
                elif model.name[node] in test_model.RESET_PORTS and not self.transition:
                    sources[node] = FROM_RESET
            elif kind == XSRC or (kind == GATE and model.capture_x[node]):
                sources[node] = self._source_bit(node)
            elif kind == GATE and constant[node] is None:
                bits = 0
                for position, source in enumerate(model.inputs[node]):
                    if sources[source] and self.sensitive(node, position):
                        bits |= sources[source]
                sources[node] = bits
        return sources

    def side_class(self, node, control):
        value = self.constant_last[node]
        if value is not None:
            return value
        return "F" if self.sources_last[node] & control else "X"

    def passes(self, node, position, control):
        """Whether a difference at one input can reach the output with X sides kept X and free sides chosen."""
        model = self.model
        sides = tuple(self.side_class(source, control) if index != position else None
                      for index, source in enumerate(model.inputs[node]))
        key = ("pass", model.gate_type[node], position, sides)
        if key in self.sensitive_cache:
            return self.sensitive_cache[key]
        gate_type = model.types[model.gate_type[node]]
        free = [index for index, value in enumerate(sides) if value == "F"]
        result = False
        for assignment in range(1 << len(free)):
            values = [None if value == "X" else value for value in sides]
            for slot, index in enumerate(free):
                values[index] = (assignment >> slot) & 1
            values[position] = 0
            low = gate_type.ternary(values)
            values[position] = 1
            high = gate_type.ternary(values)
            if low is not None and high is not None and low != high:
                result = True
                break
        self.sensitive_cache[key] = result
        return result

    def x_paths(self, injections, control, observe_domain):
        """Observe points that a binary fault effect can reach in the real model, X side inputs kept X.

        A gate reached on two or more inputs is passed without a check, so the list holds every observe point
        where the fault could be seen, and an empty list proves that X blocks it."""
        model = self.model
        reached_inputs = defaultdict(set)
        start = set()
        for what, node, position in injections:
            if what == "S":
                start.add(node)
            else:
                reached_inputs[node].add(position)
        reached = set()
        seen_at = []
        pending = set(start) | set(reached_inputs)
        levels = model.level
        import heapq
        heap = [(levels[node], node) for node in pending]
        heapq.heapify(heap)
        queued = set(pending)
        stopped = 0
        while heap:
            _, node = heapq.heappop(heap)
            if node in start:
                ok = True
            elif model.kind[node] != GATE or model.capture_x[node]:
                ok = False
            else:
                positions = reached_inputs[node]
                if len(positions) >= 2:
                    ok = True
                else:
                    position = next(iter(positions))
                    ok = self.passes(node, position, control)
                    if not ok:
                        for index, source in enumerate(model.inputs[node]):
                            if index != position and self.side_class(source, control) == "X":
                                stopped |= self.sources_last[source]
            if not ok:
                continue
            reached.add(node)
            flop = self.flop_of_ns.get(node)
            if flop is not None and (observe_domain is None or model.flop_domain[flop] == observe_domain):
                seen_at.append(node)
            for target in model.fanout[node]:
                position_list = [index for index, source in enumerate(model.inputs[target]) if source == node]
                reached_inputs[target].update(position_list)
                if target not in queued:
                    queued.add(target)
                    heapq.heappush(heap, (levels[target], target))
        return seen_at, stopped

    def _storage_bit(self, instance, tap, reset, other):
        if instance.startswith("u_tap"):
            return tap
        if instance.startswith("u_reset"):
            return reset
        return other

    def _source_bit(self, node):
        category = self.model.category[node]
        if category.startswith("macro"):
            return FROM_MACRO
        if category == "functional inputs":
            return FROM_INPUT
        if category.startswith("nonscan:"):
            return self._storage_bit(category[8:], FROM_TAP, FROM_SYNC, FROM_SPARE)
        if category == "spare flops":
            return FROM_SPARE
        if category == "undriven":
            return FROM_UNDRIVEN
        if self.model.kind[node] == GATE:
            return FROM_LATCH
        return 0

    def _constants(self, ties_only, launched=None):
        model = self.model
        values = [None] * len(model.kind)
        for node in range(len(model.kind)):
            kind = model.kind[node]
            category = model.category[node]
            if kind in (CONST0, CONST1):
                if not ties_only or category in ("tie", "enable"):
                    values[node] = 1 if kind == CONST1 else 0
            elif kind == SOURCE:
                name = model.name[node]
                flop = self.flop_of_state.get(node)
                if launched is not None and flop is not None and model.domains[model.flop_domain[flop]] == "clk":
                    values[node] = launched[model.flop_ns[flop]]
                    continue
                if ties_only or flop is not None:
                    continue
                if name == "scan_en" or name.startswith("scan_in"):
                    values[node] = 0
                elif name in test_model.RESET_PORTS and self.transition:
                    values[node] = 1
            elif kind == GATE and not (model.capture_x[node] and not ties_only):
                inputs = [values[source] for source in model.inputs[node]]
                if all(value is None for value in inputs):
                    continue
                values[node] = model.types[model.gate_type[node]].ternary(inputs)
        return values

    def sensitive(self, node, position):
        """Whether a change at this input can change the output, with the test-mode constants on the others."""
        model = self.model
        inputs = model.inputs[node]
        constants = tuple(self.constant[source] if index != position else None for index, source in enumerate(inputs))
        key = (model.gate_type[node], position, constants)
        if key in self.sensitive_cache:
            return self.sensitive_cache[key]
        gate_type = model.types[model.gate_type[node]]
        free = [index for index, value in enumerate(constants) if value is None and index != position]
        result = False
        for assignment in range(1 << len(free)):
            bits = [value if value is not None else 0 for value in constants]
            for slot, index in enumerate(free):
                bits[index] = (assignment >> slot) & 1
            bits[position] = 0
            low = gate_type.value(bits)
            bits[position] = 1
            if gate_type.value(bits) != low:
                result = True
                break
        self.sensitive_cache[key] = result
        return result


def unit_of_name(name):
    for pattern, unit in UNIT_RULES:
        if re.match(pattern, name):
            return unit
    return None


def port_unit(port):
    base = port.split("[")[0]
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, base):
            return unit
    return "other"


def units(model):
    """Unit of every instance: registers and macros by name, cells by the registers they drive (or are driven by)."""
    design = model.design
    kinds = model.library.kind
    unit = {}
    logic = ("comb", "tie0", "tie1")
    for instance in design.instances:
        kind = kinds[design.cells[instance]]
        if kind not in logic or instance.startswith(("spare_", "clkbuf", "clkload", "scan_in_buffer", "scan_out_buffer")):
            named = unit_of_name(instance)
            if named:
                unit[instance] = named
    network = {instance for instance, pin in model.clock_pins} | {instance for instance, _, _ in model.scan_enable_pins}
    for instance in network:
        if kinds[design.cells[instance]] in ("comb", "icg"):
            unit[instance] = "clock and scan network"
    for instance in design.instances:
        if instance not in unit and kinds[design.cells[instance]] not in logic:
            unit[instance] = unit_of_name(instance) or "other"
    output_nets = defaultdict(list)
    for instance, pins in model.instance_pins.items():
        cell = design.cells[instance]
        if kinds[cell] not in logic or instance in unit:
            continue
        for pin in model.library.outputs(cell):
            if pin in pins:
                output_nets[instance].append(pins[pin])
    counts_forward = {}

    def forward(instance, depth=0):
        if instance in counts_forward:
            return counts_forward[instance]
        counts_forward[instance] = Counter()
        total = Counter()
        for net in output_nets[instance]:
            for load, pin in model.loads.get(net, []):
                if load is None:
                    total[port_unit(pin)] += 1
                elif load in unit:
                    total[unit[load]] += 1
                elif depth < 400:
                    sub = forward(load, depth + 1)
                    if sub:
                        best = max(sorted(sub), key=lambda name: sub[name])
                        total[best] += 1
        counts_forward[instance] = total
        return total

    pending = [instance for instance in design.instances if instance not in unit]
    sys.setrecursionlimit(10000)
    for instance in pending:
        votes = forward(instance)
        if votes:
            unit[instance] = max(sorted(votes), key=lambda name: votes[name])
    for instance in pending:
        if instance in unit:
            continue
        votes = Counter()
        for pin, net in model.instance_pins[instance].items():
            driver = model.driver.get(net)
            if driver and driver[0] != instance:
                if driver[0] is None:
                    votes[port_unit(driver[1])] += 1
                elif driver[0] in unit:
                    votes[unit[driver[0]]] += 1
        unit[instance] = max(sorted(votes), key=lambda name: votes[name]) if votes else "other"
    return unit


# the run of one fault model

class Run:
    def __init__(self, model, simulator, arguments, transition, pool, context, twin=None):
        self.model = model
        self.twin = twin
        self.simulator = simulator
        self.arguments = arguments
        self.transition = transition
        self.name = "transition" if transition else "stuck_at"
        self.pool = pool
        self.context = context
        self.rng = random.Random(f"{arguments.seed}:{self.name}")
        self.conflicts = arguments.transition_conflicts if transition else arguments.conflicts
        self.sat_limit = arguments.transition_sat_limit if transition else arguments.sat_limit
        self.retry_conflicts = arguments.transition_retry_conflicts if transition else 0
        self.faults = Faults(model, transition)
        self.structure = context.structures[transition]
        self.patterns = []
        self.chain_possible = set()
        self.sat_stats = Counter()
        self.macro_cap = set()
        self.causes = {}
        self.checks = []

    # fault sites as simulator lines

    def injections(self, fault):
        instance, cell, pin = self.faults.site(fault)
        site = self.model.pin_site.get((instance, pin))
        if site is None or site[0] == "clock":
            return []
        if site[0] == "stem":
            return [("S", site[1], 0)]
        return [("P", node, position) for node, position in site[1]]

    def fault_line(self, fault, injections, value, chains=(), need_data=(), need_enable=()):
        parts = [str(fault), str(value), str(len(injections))]
        for what, node, position in injections:
            if what == "S":
                parts += ["S", str(node), str(value)]
            elif what == "P":
                parts += ["P", str(node), str(position), str(value)]
            elif what == "K":
                parts += ["K", str(node)]
            else:
                parts += ["L", str(node)]
        for group in (chains, need_data, need_enable):
            parts.append(str(len(group)))
            parts += [str(item) for item in group]
        return " ".join(parts)

    def site_net_node(self, injections):
        what, node, position = injections[0]
        return node if what == "S" else self.model.inputs[node][position]

    # structural classes

    def classify_structure(self, candidates):
        model = self.model
        structure = self.structure
        faults = self.faults
        chain_list = self.chain_test_list() if not self.transition else set()
        clock_pins = model.clock_pins
        generation = []
        chain_faults = []
        for fault in candidates:
            instance, cell, pin = faults.site(fault)
            value = faults.value(fault)
            if (instance, pin) in clock_pins:
                if self.transition:
                    self.set_class(fault, "UT", "blocked: clock held low in the capture frame")
                else:
                    chain_faults.append(fault)
                continue
            injections = self.injections(fault)
            if not injections:
                self.set_class(fault, "UT", "unused: pin has no path in the test model")
                continue
            net = self.site_net_node(injections)
            tie = structure.tied[net]
            if tie is not None and (tie == value or self.transition):
                self.set_class(fault, "UT", "tied")
                continue
            if not any(structure.useful[node] for _, node, _ in injections):
                self.set_class(fault, "UT", "unused")
                continue
            if fault in chain_list:
                chain_faults.append(fault)
                continue
            verdict = self.structural_verdict(fault, injections, value)
            if verdict:
                self.set_class(fault, *verdict)
            else:
                generation.append(fault)
        return chain_faults, generation

    def no_effect(self, injections, value):
        """Whether forcing the pin changes no output of its cell, as when its net also drives another input pin."""
        model = self.model
        for what, node, position in injections:
            if what != "P" or model.kind[node] != GATE:
                return False
            inputs = model.inputs[node]
            if inputs.count(inputs[position]) < 2:
                return False
            gate_type = model.types[model.gate_type[node]]
            nets = sorted(set(inputs))
            for assignment in range(1 << len(nets)):
                bits = [(assignment >> nets.index(source)) & 1 for source in inputs]
                forced = list(bits)
                forced[position] = value
                if gate_type.value(bits) != gate_type.value(forced):
                    return False
        return bool(injections)

    def structural_verdict(self, fault, injections, value):
        model = self.model
        structure = self.structure
        if self.no_effect(injections, value):
            return ("UT", "redundant: its net drives another input of the cell too")
        net = self.site_net_node(injections)
        constant = structure.constant[net]
        if constant is not None and (self.transition or constant == value):
            return ("UT", "blocked: constant in test mode")
        seen = 0
        for what, node, position in injections:
            if what == "S":
                seen |= structure.seen[node]
            elif model.kind[node] == GATE and structure.sensitive(node, position):
                seen |= structure.seen[node]
        if not seen:
            return ("UT", "blocked: no sensitive path in test mode")
        observe = SEE_CLK if self.transition else SEE_SCAN
        if not seen & observe:
            if self.transition and seen & SEE_SCAN:
                return ("UTG", SLOW_CLOCKS)
            for bit, cause in CAUSE_SINK:
                if seen & bit:
                    if bit == SEE_MACRO:
                        self.macro_cap.add(fault)
                    return ("UTG", cause)
        sources = structure.sources[net]
        control = FROM_CLK if self.transition else (FROM_CLK | FROM_SLOW | FROM_RESET)
        if self.transition and constant is None and sources & control:
            last = structure.sources_last[net]
            if structure.constant_last[net] is not None:
                return ("UTG", SLOW_CLOCKS if sources & FROM_SLOW else "launch on capture (frame 2 follows from frame 1)")
            if not last & (FROM_CLK | FROM_SLOW):
                sources = last
        if constant is None and not sources & control:
            if self.transition and sources & FROM_SLOW:
                return ("UTG", SLOW_CLOCKS)
            for bit, cause in CAUSE_SOURCE:
                if sources & bit:
                    if bit == FROM_MACRO and not sources & ~FROM_MACRO:
                        self.macro_cap.add(fault)
                    return ("UTG", cause)
            return ("UT", "blocked: constant in test mode")
        return None

    def inherit_from_twin(self, generation):
        """Transition faults whose stuck-at twin no capture pattern can detect.

        A slow-to-rise fault needs its net at 0 from the loaded state, and is then seen only as a stuck-at 0 in the
        frame between launch and capture (slow-to-fall likewise as stuck-at 1). That frame is a stuck-at capture of
        clk with the reset ports high and the clk states set by the launch, so a UT or UTG stuck-at fault leaves its
        transition twin undetectable as well. UT carries over because the ideal-access proof covers that frame too."""
        twin = self.twin
        rest = []
        inherited = []
        for fault in generation:
            name = twin.classes[twin.representative[fault]]
            if name in ("UT", "UTG"):
                reason = twin.reasons[twin.representative[fault]]
                self.set_class(fault, name, f"{reason} (stuck-at twin)")
                inherited.append(fault)
            else:
                rest.append(fault)
        counts = Counter(self.faults.classes[fault] for fault in inherited)
        log(f"{self.name}: {counts['UT']} UT and {counts['UTG']} UTG from their stuck-at twins, {len(rest)} left")
        return rest, inherited

    def set_class(self, fault, name, reason, first=None):
        self.faults.classes[fault] = name
        self.faults.reasons[fault] = reason
        self.faults.first[fault] = first

    # chain test

    def chain_test_list(self):
        model = self.model
        faults = self.faults
        wanted = set()
        pins = set(model.chain_pins) | set(model.chain_only_pins) | set(model.clock_pins)
        for number, (instance, cell, pin) in enumerate(faults.sites):
            if (instance, pin) in pins:
                wanted.add(2 * number)
                wanted.add(2 * number + 1)
        for instance, pin, shift_value in model.scan_enable_pins:
            key = (instance, pin)
            for number in self._site_numbers(key):
                wanted.add(2 * number + 1 - shift_value)
        return {faults.representative[fault] for fault in wanted}

    def _site_numbers(self, key):
        if not hasattr(self, "_site_index"):
            self._site_index = defaultdict(list)
            for number, (instance, cell, pin) in enumerate(self.faults.sites):
                self._site_index[(instance, pin)].append(number)
        return self._site_index.get(key, [])

    def chain_effects(self, fault):
        """Injections and the chains, flop data and clock gate enables that a scan-path fault can reach in shift."""
        model = self.model
        design = model.design
        kinds = model.library.kind
        instance, cell, pin = self.faults.site(fault)
        value = self.faults.value(fault)
        flop_chain = self.context.flop_chain
        lockup_chain = self.context.lockup_chain
        if (instance, pin) in model.clock_pins:
            return self.clock_effects(instance, pin, value)
        injections = self.injections(fault)
        chains, need_data, need_enable = set(), set(), set()

        def reach_from_net(net):
            pending = [net]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen or net is None:
                    continue
                seen.add(net)
                for load, load_pin in model.loads.get(net, []):
                    reach_pin(load, load_pin, pending)

        def reach_pin(load, load_pin, pending):
            if load is None:
                if load_pin.startswith("scan_out["):
                    chains.add(int(load_pin[9:-1]))
                return
            kind = kinds[design.cells[load]]
            if load in model.flop_index:
                if load_pin == "SI":
                    chains.add(flop_chain[load])
                elif load_pin == "SE":
                    chains.add(flop_chain[load])
                    need_data.add(model.flop_index[load])
            elif kind == "lockup" and load_pin == "D":
                chains.add(lockup_chain[load])
            elif kind == "icg" and load_pin == "SE":
                need_enable.add(model.icg_enable[load])
                chains.update(self.context.icg_chains.get(load, ()))
            elif kind == "comb" and re.match(r"(BUF|HB|INV|CKINV)", design.cells[load]):
                pending.append(model.instance_pins[load].get("Y"))

        if model.is_output_pin(instance, pin):
            if instance in model.flop_index:
                chains.add(flop_chain[instance])
            if instance in lockup_chain:
                chains.add(lockup_chain[instance])
            reach_from_net(model.pin_net(instance, pin))
        else:
            reach_pin(instance, pin, pending := [])
            for net in pending:
                reach_from_net(net)
        return injections, sorted(chains), sorted(need_data), sorted(need_enable)

    def clock_effects(self, instance, pin, value):
        """Scan flops and lockup latches whose clock stops under a stuck clock pin."""
        model = self.model
        design = model.design
        kinds = model.library.kind
        injections = []
        chains = set()

        def stop(load, load_pin, level):
            kind = kinds[design.cells[load]]
            if load in model.flop_index and load_pin == "CLK":
                injections.append(("K", model.flop_ns[model.flop_index[load]], 0))
                if load in self.context.flop_chain:
                    chains.add(self.context.flop_chain[load])
            elif kind == "lockup" and load_pin == "CLK":
                if level == 1:
                    injections.append(("L", model.pin_site[(load, "Q")][1], 0))
                    chains.add(self.context.lockup_chain[load])
            elif kind == "icg" and load_pin == "CLK":
                walk(model.instance_pins[load].get("GCLK"), None)
            elif kind == "comb" and load_pin == "A":
                walk(model.instance_pins[load].get("Y"), None if level is None else level ^ ("INV" in design.cells[load]))

        def walk(net, level):
            if net is None:
                return
            for load, load_pin in model.loads.get(net, []):
                if load is not None:
                    stop(load, load_pin, level)

        if model.is_output_pin(instance, pin):
            walk(model.pin_net(instance, pin), value)
        else:
            stop(instance, pin, value)
        return injections, sorted(chains), [], []

    def run_chain_test(self, chain_faults):
        model = self.model
        length = max(len(chain["cells"]) for chain in model.chains)
        state = pattern_files.chain_test_state(model)
        loads = [pattern_files.load_line(model, chain, state, length) for chain in model.chains]
        # faults that reach the same chains share simulation words, which then simulate only those chains
        entries = []
        for fault in chain_faults:
            injections, chains, need_data, need_enable = self.chain_effects(fault)
            held = any(what in "KL" for what, _, _ in injections)
            key = (bool(need_data or need_enable), len(chains) > 1, held, chains[:1], len(chains), fault)
            line = self.fault_line(fault, injections, self.faults.value(fault), chains, need_data, need_enable)
            entries.append((key, fault, line))
        entries.sort()
        chain_faults = [fault for _, fault, _ in entries]
        lines = [line for _, _, line in entries]
        expect, detected, possible = self.simulator.chain(loads, lines)
        self.chain_possible = {fault for fault, maybe in zip(chain_faults, possible) if maybe}
        for index, chain in enumerate(model.chains):
            written = pattern_files.expect_line(model, chain, state, length)[:len(chain["cells"])]
            if expect[index] != written:
                self.checks.append(f"chain {index}: simulated flush {expect[index][:16]}... differs from the writer's "
                                   f"{written[:16]}...")
        rest = []
        for fault, seen in zip(chain_faults, detected):
            if seen:
                self.set_class(fault, "DC", "", 0)
            else:
                rest.append(fault)
        log(f"{self.name}: chain test detects {sum(detected)} of {len(chain_faults)} scan-path faults")
        return state

    def leftover_scan_path(self, faults_left):
        """Scan-path faults that the flush missed: clock pins get a reason here, the rest go on to capture."""
        rest = []
        for fault in faults_left:
            instance, cell, pin = self.faults.site(fault)
            if (instance, pin) in self.model.clock_pins:
                injections, chains, _, _ = self.clock_effects(instance, pin, self.faults.value(fault))
                if injections and not self.model.chains:
                    self.set_class(fault, "ND", "clock fault, no chain test without a chain map")
                elif injections:
                    self.set_class(fault, "ND", "clock fault not detected by the chain test")
                elif self.model.library.kind[cell] == "macro" or self._feeds_macro_clock(instance, pin):
                    self.set_class(fault, "UTG", "SRAM clock (macro inputs not observed)")
                    self.macro_cap.add(fault)
                else:
                    self.set_class(fault, "UTG", "TAP non-scan flops" if instance.startswith("u_tap")
                                   else "non-scan flop clock")
                continue
            injections = self.injections(fault)
            verdict = self.structural_verdict(fault, injections, self.faults.value(fault))
            if verdict and verdict[0] == "UT" and fault in self.chain_possible:
                self.set_class(fault, "PT", "chain test: scan_out X where the flush is known", 0)
            elif verdict:
                self.set_class(fault, *verdict)
            else:
                rest.append(fault)
        return rest

    def _feeds_macro_clock(self, instance, pin):
        model = self.model
        net = model.pin_net(instance, pin)
        if not model.is_output_pin(instance, pin):
            cell = model.design.cells[instance]
            outputs = model.library.outputs(cell)
            net = model.instance_pins[instance].get(outputs[0]) if outputs else None
        pending, seen = [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, load_pin in model.loads.get(net, []):
                if load is None:
                    continue
                kind = model.library.kind[model.design.cells[load]]
                if kind == "macro":
                    return True
                for output in model.library.outputs(model.design.cells[load]) if kind in ("comb", "icg") else []:
                    pending.append(model.instance_pins[load].get(output))
        return False

    # capture patterns

    def random_pattern(self):
        rng = self.rng
        flops = len(self.model.scan_flops)
        state = format(rng.getrandbits(flops), f"0{flops}b")
        if self.transition:
            return (0, 2, "111", state)
        roll = rng.random()
        domain = 0 if roll < 0.8 else (1 if roll < 0.9 else 2)
        domain = min(domain, len(self.model.domains) - 1)
        resets = "".join("0" if rng.random() < 0.125 else "1" for _ in range(3))
        return (domain, 1, resets, state)

    def simulate(self, patterns, faults):
        lines = [self.fault_line(fault, self.injections(fault), self.faults.value(fault)) for fault in faults]
        return self.simulator.fault(patterns, lines, self.transition)

    def random_phase(self, targets):
        """Random patterns in rounds of 1024 with fault dropping, until the last quarter of a round finds few faults."""
        remaining = list(targets)
        size = 1024
        total = 0
        kept = []
        while remaining and total < self.arguments.random_limit:
            batch = [self.random_pattern() for _ in range(size)]
            total += size
            result = self.simulate(batch, remaining)
            useful = set()
            still = []
            late = 0
            for fault, (first, possible) in zip(remaining, result):
                if first >= 0:
                    useful.add(first)
                    late += first >= size * 3 // 4
                else:
                    still.append(fault)
            kept += [batch[index] for index in sorted(useful)]
            remaining = still
            if late < max(self.arguments.random_stop, 1) * 4:
                break
        log(f"{self.name}: {total} random patterns, {len(kept)} kept, {len(targets) - len(remaining)} faults detected, "
            f"{len(remaining)} left")
        self.patterns += kept
        return remaining

    def fill(self, pattern, seed):
        rng = random.Random(seed)
        flops = len(self.model.scan_flops)
        bits = list(format(rng.getrandbits(flops), f"0{flops}b"))
        for flop, bit in pattern["state"].items():
            bits[flop] = str(bit)
        state = "".join(bits)
        if self.transition:
            return (0, 2, "111", state)
        resets = "".join(str(pattern["resets"].get(index, 1)) for index in range(3))
        return (pattern["domain"], 1, resets, state)

    def sat_phase(self, targets, conflicts, limit, label=""):
        """SAT on each fault's cone in fixed batches; chunks of a batch run in parallel and merge in order."""
        arguments = self.arguments
        pending = list(targets)
        random.Random(f"{arguments.seed}:{self.name}{label}:order").shuffle(pending)
        unsat = []
        aborted = {}
        attempted = 0
        chunk = arguments.chunk
        batch_size = chunk * 16
        batch_number = 0
        while pending:
            if attempted >= limit:
                # past the limit only the X-path proof runs, so that blocked faults still get their class
                tasks = [([(fault, self.injections(fault), self.faults.value(fault))
                           for fault in pending[start:start + chunk]], self.transition, "paths", 0, 0)
                         for start in range(0, len(pending), chunk)]
                for _, statuses in self.pool.map(solve_chunk, tasks, chunksize=4):
                    for fault, status in statuses:
                        self.sat_stats[status] += 1
                        if status == "x_blocked":
                            unsat.append(fault)
                        else:
                            aborted[fault] = "not attempted: SAT fault limit reached"
                log(f"{self.name}: {len(pending)} faults past the SAT limit, "
                    f"{len(pending) - sum(1 for f in pending if f in aborted)} of them blocked by X")
                break
            batch, pending = pending[:batch_size], pending[batch_size:]
            attempted += len(batch)
            tasks = []
            for start in range(0, len(batch), chunk):
                items = [(fault, self.injections(fault), self.faults.value(fault)) for fault in batch[start:start + chunk]]
                tasks.append((items, self.transition, False, conflicts, arguments.merge_tries))
            results = self.pool.map(solve_chunk, tasks, chunksize=1)
            new_patterns = []
            promised = []
            for task_number, (chunk_patterns, statuses) in enumerate(results):
                for fault, status in statuses:
                    self.sat_stats[status] += 1
                    if status in ("unsat", "x_blocked"):
                        unsat.append(fault)
                    elif status == "abort":
                        aborted[fault] = f"aborted at {conflicts} conflicts"
                    else:
                        promised.append(fault)
                for number, pattern in enumerate(chunk_patterns):
                    seed = f"{arguments.seed}:{self.name}{label}:{batch_number}:{task_number}:{number}"
                    new_patterns.append(self.fill(pattern, seed))
            batch_number += 1
            if new_patterns:
                check = promised + pending
                result = self.simulate(new_patterns, check)
                detected = {fault for fault, (first, _) in zip(check, result) if first >= 0}
                useful = sorted({first for first, _ in result if first >= 0})
                self.patterns += [new_patterns[index] for index in useful]
                pending = [fault for fault in pending if fault not in detected]
                missed = [fault for fault in promised if fault not in detected]
                for fault in missed:
                    self.checks.append(f"fault {self.describe(fault)} has a SAT test that the simulation does not confirm")
            log(f"{self.name}: SAT{label} batch {batch_number}: {len(self.patterns)} patterns, {len(pending)} faults to try, "
                f"{len(unsat)} unsat, {len(aborted)} aborted")
        return unsat, aborted

    def retry(self, aborted):
        """Aborted faults that no pattern detects yet get one more SAT try with the larger conflict limit."""
        tried = sorted(fault for fault, reason in aborted.items() if reason.startswith("aborted"))
        result = self.simulate(self.patterns, tried) if self.patterns and tried else [(-1, False)] * len(tried)
        again = [fault for fault, (first, _) in zip(tried, result) if first < 0]
        for fault in tried:
            del aborted[fault]
        log(f"{self.name}: {len(tried)} aborted faults, {len(again)} not yet detected go to SAT again at "
            f"{self.retry_conflicts} conflicts")
        unsat, still = self.sat_phase(again, self.retry_conflicts, len(again), ":retry")
        aborted.update(still)
        return unsat

    def describe(self, fault):
        instance, cell, pin = self.faults.site(fault)
        return f"{instance}/{pin} {self.faults.kind_name(fault)}"

    def ideal_phase(self, faults):
        """Faults that no real pattern can detect, tried with ideal access; a second proof with the test-mode
        constants released tells a fault blocked by them from a redundant one."""
        verdicts = self._ideal(faults, False)
        unsat = [fault for fault in faults if verdicts[fault] == "unsat"]
        released = self._ideal(unsat, True)
        for fault in unsat:
            if released[fault] not in ("unsat", "abort"):
                verdicts[fault] = "blocked"
        log(f"{self.name}: ideal access: {sum(v == 'unsat' for v in verdicts.values())} redundant, "
            f"{sum(v == 'blocked' for v in verdicts.values())} blocked by test-mode constants, "
            f"{sum(v == 'abort' for v in verdicts.values())} aborted, of {len(faults)}")
        return verdicts

    def _ideal(self, faults, release):
        arguments = self.arguments
        tasks = []
        chunk = arguments.chunk
        for start in range(0, len(faults), chunk):
            items = [(fault, self.injections(fault), self.faults.value(fault)) for fault in faults[start:start + chunk]]
            tasks.append((items, self.transition, "release" if release else True, self.conflicts, 0))
        results = self.pool.map(solve_chunk, tasks, chunksize=1)
        verdicts = {}
        for _, statuses in results:
            for fault, status in statuses:
                verdicts[fault] = status
        return verdicts

    def compact_and_grade(self, targets):
        """Reverse-order simulation drops patterns that detect nothing new, then a forward pass grades every fault."""
        if self.patterns:
            reverse = list(reversed(self.patterns))
            result = self.simulate(reverse, targets)
            needed = sorted({first for first, _ in result if first >= 0})
            kept = sorted(len(reverse) - 1 - index for index in needed)
            log(f"{self.name}: reverse-order simulation keeps {len(kept)} of {len(self.patterns)} patterns")
            self.patterns = [self.patterns[index] for index in kept]
        result = self.simulate(self.patterns, targets) if self.patterns else [(-1, False)] * len(targets)
        outcome = {}
        for fault, (first, possible) in zip(targets, result):
            outcome[fault] = (first, possible)
        return outcome

    # the whole flow

    def execute(self, sample):
        started = time.time()
        faults = self.faults
        model = self.model
        representatives = faults.representatives
        if sample:
            chosen = random.Random(f"{self.arguments.seed}:sample:{self.name}").sample(representatives,
                                                                                        min(sample, len(representatives)))
            representatives = sorted(chosen)
        self.selected = representatives
        log(f"{self.name}: {faults.count} faults, {len(faults.representatives)} after collapsing"
            + (f", sample of {len(representatives)}" if sample else ""))

        chain_faults, generation = self.classify_structure(representatives)
        self.macro_cap_structural = len(self.macro_cap)
        log(f"{self.name}: structural classes done, {len(chain_faults)} scan-path faults, {len(generation)} to generate, "
            f"macro cap {len(self.macro_cap)}")
        self.chain_state = None
        if not self.transition and model.chains:
            self.chain_state = self.run_chain_test(chain_faults)
        left = [fault for fault in chain_faults if faults.classes[fault] is None]
        generation = sorted(generation + self.leftover_scan_path(left))
        self.macro_cap_structural = len(self.macro_cap)

        inherited = []
        if self.transition and self.twin is not None:
            generation, inherited = self.inherit_from_twin(generation)
        targets = list(generation)
        remaining = self.random_phase(targets)
        unsat, aborted = self.sat_phase(remaining, self.conflicts, self.sat_limit)
        if self.retry_conflicts and aborted:
            unsat += self.retry(aborted)
        unsat = sorted(unsat)
        verdicts = self.ideal_phase(unsat) if unsat else {}
        outcome = self.compact_and_grade(targets + inherited)

        # an inherited class is a proof, so a detection here is a model error
        for fault in inherited:
            first, possible = outcome[fault]
            if first >= 0:
                self.checks.append(f"fault {self.describe(fault)} is detected although its stuck-at twin is "
                                   f"{self.faults.classes[fault]}")
                self.set_class(fault, "DT", "", first + (1 if model.chains else 0))
            elif possible:
                self.set_class(fault, "PT", "faulty value X at an observe point")

        for fault in targets:
            first, possible = outcome[fault]
            if first >= 0:
                self.set_class(fault, "DT", "", first + (1 if model.chains else 0))
            elif possible or fault in self.chain_possible:
                self.set_class(fault, "PT", "faulty value X at an observe point")
            elif fault in verdicts:
                verdict = verdicts[fault]
                if verdict == "unsat":
                    self.set_class(fault, "UT", "redundant")
                elif verdict == "blocked":
                    self.set_class(fault, "UT", "blocked: test-mode constants (SAT-proven)")
                elif verdict == "abort":
                    self.set_class(fault, "ND", "aborted in the ideal-access proof")
                else:
                    self.set_class(fault, "UTG", verdict)
            elif fault in aborted:
                self.set_class(fault, "ND", aborted[fault])
            else:
                self.set_class(fault, "ND", "test not confirmed by simulation")
        for fault in self.selected:
            if faults.classes[fault] is None:
                self.set_class(fault, "ND", "not classified")
                self.checks.append(f"fault {self.describe(fault)} was left without a class")
        self.responses = self.simulator.good(self.patterns, self.transition) if self.patterns else []
        self.run_time = time.time() - started
        log(f"{self.name}: {len(self.patterns)} patterns, done in {self.run_time:.0f} s")


# SAT workers

CONTEXT = None
OBSERVE_FIRST = 8


class Context:
    def __init__(self, model):
        self.model = model
        self.flop_of_ns = {node: flop for flop, node in enumerate(model.flop_ns)}
        self.flop_of_state = {node: flop for flop, node in enumerate(model.flop_state)}
        self.sink_nodes = {node for node, kind, _ in model.sinks if kind != "scan_out"}
        self.reset_index = {name: index for index, name in enumerate(test_model.RESET_PORTS)}
        self.flop_chain = {}
        self.lockup_chain = {}
        for index, chain in enumerate(model.chains):
            for row in chain["cells"]:
                self.flop_chain[row["flop"]] = index
                if row["lockup"]:
                    self.lockup_chain[row["lockup"]] = index
        self.structures = {False: Structure(model, False), True: Structure(model, True)}
        self.control_bits = {False: FROM_CLK | FROM_SLOW | FROM_RESET, True: FROM_CLK | FROM_SLOW}
        self.icg_chains = defaultdict(set)
        for flop in model.scan_flops:
            for gate in model.clock_of[(flop, "CLK")][2]:
                if flop in self.flop_chain:
                    self.icg_chains[gate].add(self.flop_chain[flop])


def cause_of_solution(problem, solution):
    model = problem.model
    seen_nodes = problem.seen_at(solution)
    if seen_nodes and not any(node in problem.context.flop_of_ns for node in seen_nodes):
        kinds = {kind for node, kind, _ in model.sinks if node in seen_nodes}
        if "macro" in kinds:
            return "SRAM inputs not observed (macro inputs)"
        if "output" in kinds:
            return "functional outputs not observed"
        return "TAP non-scan flops" if any(model.name[n].startswith("u_tap") for n in seen_nodes) else \
            "reset synchronizer flops"
    used = problem.used_x(solution)
    counts = Counter()
    for node in used:
        category = model.category[node]
        if category.startswith("macro"):
            counts["SRAM read data (macro outputs X)"] += 1
        elif category == "functional inputs":
            counts["functional inputs X"] += 1
        elif category.startswith("nonscan:u_tap"):
            counts["TAP non-scan flops"] += 1
        elif category.startswith("nonscan:u_reset"):
            counts["reset synchronizer flops"] += 1
        elif model.kind[node] == GATE:
            counts["lockup latches X in capture"] += 1
        else:
            counts["spare and other non-scan flops"] += 1
    if counts:
        return max(sorted(counts), key=lambda name: counts[name])
    if problem.transition:
        return "launch on capture (frame 2 follows from frame 1)"
    return "X sources (unclassified)"


def solve_chunk(task):
    """SAT for a fixed list of faults with dynamic compaction into the chunk's own test cubes."""
    items, transition, ideal, conflicts, merge_tries = task
    release = ideal == "release"
    paths_only = ideal == "paths"
    ideal = bool(ideal) and not paths_only
    context = CONTEXT
    patterns = []
    statuses = []
    structure = context.structures[transition]
    control = context.control_bits[transition]
    for fault, injections, value in items:
        observe = None
        if not ideal:
            observe, _ = structure.x_paths(injections, control, 0 if transition else None)
            if not observe:
                statuses.append((fault, "x_blocked"))
                continue
            if paths_only:
                statuses.append((fault, "skipped"))
                continue
        problem = sat.Problem(context, injections, value, transition, ideal, observe, release, OBSERVE_FIRST)
        if problem.empty:
            statuses.append((fault, "unsat"))
            continue
        solver = problem.solver()
        solver.conf_budget(conflicts)
        answer = solver.solve_limited()
        for wider in (OBSERVE_FIRST * 8, None):
            if answer is not False or len(problem.observed) >= problem.total_observe:
                break
            # the first tries see only the nearest observe points, so only a try with all of them proves anything
            solver.delete()
            problem = sat.Problem(context, injections, value, transition, ideal, observe, release, wider)
            solver = problem.solver()
            solver.conf_budget(conflicts)
            answer = solver.solve_limited()
        try:
            if answer is None:
                statuses.append((fault, "abort"))
                continue
            if not answer:
                statuses.append((fault, "unsat"))
                continue
            if ideal:
                statuses.append((fault, cause_of_solution(problem, solver.get_model())))
                continue
            statuses.append((fault, "detected"))
            own = problem.cube(solver.get_model())
            merged = False
            for pattern in reversed(patterns[-merge_tries:] if merge_tries else []):
                assumptions = problem.assumptions(pattern)
                if assumptions is None:
                    continue
                solver.conf_budget(max(conflicts // 10, 50))
                if solver.solve_limited(assumptions=assumptions):
                    state, resets, domain = problem.cube(solver.get_model())
                    pattern["state"].update(state)
                    pattern["resets"].update(resets)
                    merged = True
                    break
            if not merged:
                state, resets, domain = own
                patterns.append({"state": state, "resets": resets, "domain": domain})
        finally:
            solver.delete()
    return patterns, statuses


# reports

def test_time(patterns, length):
    pulses = sum(pattern[1] for pattern in patterns)
    shift_ns = (len(patterns) + 1) * length * SHIFT_PERIOD_NS
    return (shift_ns + pulses * CAPTURE_PERIOD_NS) * 1e-9


def summarize(run, unit_of, length, pattern_count, pulses_total):
    faults = run.faults
    model = run.model
    selected = set(run.selected)
    members = defaultdict(list)
    for fault in range(faults.count):
        representative = faults.representative[fault]
        if representative in selected:
            members[representative].append(fault)
    classes = Counter()
    reasons = defaultdict(Counter)
    unit_counts = defaultdict(Counter)
    causes = Counter()
    rows = []
    for representative in sorted(members):
        name = faults.classes[representative]
        reason = faults.reasons[representative]
        for fault in members[representative]:
            instance, cell, pin = faults.site(fault)
            classes[name] += 1
            if name in ("UT", "UTG", "ND", "PT"):
                reasons[name][reason.split(":")[0] if name == "UT" else reason] += 1
            unit = unit_of.get(instance, "other")
            unit_counts[unit][name] += 1
            if name in ("UTG", "ND", "PT"):
                causes[reason] += 1
    total = sum(classes.values())
    detected = classes["DC"] + classes["DT"]
    testable = total - classes["UT"]
    by_unit = {}
    for unit, counts in sorted(unit_counts.items()):
        unit_total = sum(counts.values())
        unit_testable = unit_total - counts["UT"]
        by_unit[unit] = {"faults": unit_total, "detected": counts["DC"] + counts["DT"], "untestable": counts["UT"],
                         "test_coverage": round(100.0 * (counts["DC"] + counts["DT"]) / unit_testable, 2)
                         if unit_testable else None}
    collapsed_selected = len(selected)
    if run.transition:
        collapsing = ("slow-to-rise/fall of a driver and its only load pin; buffer input and output (same direction), "
                      "inverter input and output (opposite directions); no controlling-value rule")
    else:
        collapsing = ("stuck-at of a driver and its only load pin; an input at its controlling value and the output "
                      "value it forces, in single-output combinational cells")
    return {
        "collapsing": collapsing,
        "faults_uncollapsed": faults.count,
        "faults_collapsed": len(faults.representatives),
        "faults_graded": total,
        "collapsed_graded": collapsed_selected,
        "classes": {name: classes[name] for name in ("DC", "DT", "PT", "UT", "UTG", "ND")},
        "ut_reasons": dict(reasons["UT"].most_common()),
        "utg_reasons": dict(reasons["UTG"].most_common()),
        "nd_reasons": dict(reasons["ND"].most_common()),
        "test_coverage": round(100.0 * detected / testable, 3) if testable else None,
        "fault_coverage": round(100.0 * detected / total, 3) if total else None,
        "patterns": pattern_count,
        "capture_pulses": pulses_total,
        "test_time_s": None,
        "units": by_unit,
        "causes": [{"cause": cause, "faults": count} for cause, count in causes.most_common(10)],
        "macro_cap_collapsed": len(run.macro_cap),
        "macro_cap": sum(len(members[fault]) for fault in run.macro_cap if fault in members),
        "masked_observe_points": 0,
        "sat": dict(run.sat_stats),
        "self_checks": run.checks,
        "run_time_s": round(run.run_time, 1),
    }


def write_fault_table(path, run, unit_of):
    faults = run.faults
    selected = set(run.selected)
    with open(path, "w") as out:
        out.write(f"# Generated by atpg/generate.py from {run.model.netlist_path}\n")
        out.write("instance\tpin\tnet\tkind\tclass\treason\tfirst_pattern\tunit\n")
        for fault in range(faults.count):
            representative = faults.representative[fault]
            if representative not in selected:
                continue
            instance, cell, pin = faults.site(fault)
            first = faults.first[representative]
            out.write("\t".join([instance, pin, run.model.pin_net(instance, pin) or "-", faults.kind_name(fault),
                                 faults.classes[representative], faults.reasons[representative] or "-",
                                 "-" if first is None else str(first), unit_of.get(instance, "other")]) + "\n")


def write_text_report(path, report):
    lines = [f"Scan test report of {report['netlist']}",
             f"netlist sha256 {report['sha256']}",
             f"generator {report['generator']}, seed {report['seed']}, threads {report['threads']}, "
             f"run time {report['run_time_s']} s" + (f", sample of {report['sample']} collapsed faults"
                                                      if report['sample'] else ""),
             f"test time = (patterns + 1) x L shift cycles at {SHIFT_PERIOD_NS:g} ns + capture pulses at "
             f"{CAPTURE_PERIOD_NS:.3f} ns (850 MHz), L = {report['shift_length']}",
             f"undriven nets read as X: {report['undriven_count']}",
             ""]
    for name, data in report["models"].items():
        lines.append(f"== {name}")
        lines.append(f"faults {data['faults_uncollapsed']} uncollapsed, {data['faults_collapsed']} collapsed"
                     + (f" (graded {data['faults_graded']} uncollapsed in the sample)" if report["sample"] else ""))
        lines.append(f"collapsing: {data['collapsing']}")
        lines.append("classes " + ", ".join(f"{key} {value}" for key, value in data["classes"].items()))
        for key in ("ut_reasons", "utg_reasons", "nd_reasons"):
            if data[key]:
                lines.append(f"{key.split('_')[0].upper()} by reason: " + ", ".join(f"{reason} {count}"
                                                                                    for reason, count in data[key].items()))
        lines.append(f"test coverage {data['test_coverage']} %, fault coverage {data['fault_coverage']} %")
        lines.append(f"patterns {data['patterns']} (chain test included), test time {1000 * data['test_time_s']:.3f} ms")
        lines.append(f"macro cap {data['macro_cap']} faults ({data['macro_cap_collapsed']} collapsed; structural, "
                     f"before generation), "
                     f"masked observe points {data['masked_observe_points']}")
        lines.append(f"SAT outcomes {data['sat']}")
        lines.append("largest causes of lost coverage:")
        for item in data["causes"]:
            lines.append(f"  {item['faults']:8d}  {item['cause']}")
        lines.append("coverage by unit:")
        for unit, counts in data["units"].items():
            lines.append(f"  {unit:28s} faults {counts['faults']:7d}  test coverage {counts['test_coverage']}")
        lines.append(f"self-check problems: {len(data['self_checks'])}")
        for problem in data["self_checks"][:20]:
            lines.append(f"  {problem}")
        lines.append(f"run time {data['run_time_s']} s")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain map (TSV from scripts/scan_chains.py)")
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", help="folder for the compiled simulator (default: OUT)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--models", default="stuck_at,transition")
    parser.add_argument("--sample", type=int, default=0, help="grade a seeded sample of this many collapsed faults")
    parser.add_argument("--all-flops-scan", action="store_true",
                        help="every DFFHQN flop without asynchronous reset is a scan cell; no chain map, no pattern files")
    parser.add_argument("--conflicts", type=int, default=300, help="SAT conflict limit per stuck-at fault")
    parser.add_argument("--transition-conflicts", type=int, default=150, help="SAT conflict limit per transition fault")
    parser.add_argument("--sat-limit", type=int, default=30000, help="most stuck-at faults given to SAT")
    parser.add_argument("--transition-sat-limit", type=int, default=6144, help="most transition faults given to SAT")
    parser.add_argument("--transition-retry-conflicts", type=int, default=1000,
                        help="SAT conflict limit of the second try at an aborted transition fault (0: no second try)")
    parser.add_argument("--chunk", type=int, default=32)
    parser.add_argument("--merge-tries", type=int, default=4)
    parser.add_argument("--random-limit", type=int, default=16384)
    parser.add_argument("--random-stop", type=int, default=10)
    parser.add_argument("--check-patterns", type=int, default=4, help="patterns re-simulated by the plain evaluator")
    arguments = parser.parse_args()
    if not arguments.all_flops_scan and not arguments.chains:
        parser.error("--chains is needed unless --all-flops-scan is given")

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.join(arguments.out, "work")
    os.makedirs(work, exist_ok=True)
    try:
        binary = build_simulator(arguments.build or work)
        log("reading the netlist and the Liberty files")
        model = test_model.Model(arguments.netlist, None if arguments.all_flops_scan else arguments.chains,
                                 top=arguments.top, all_flops_scan=arguments.all_flops_scan)
    except (test_model.ModelError, OSError, ValueError, KeyError) as error:
        print(f"ATPG FAIL: {error}")
        return 1
    circuit = os.path.join(work, "circuit.txt")
    model.write_circuit(circuit)
    log(f"model: {len(model.kind)} nodes, {len(model.scan_flops)} scan flops, {len(model.chains)} chains, "
        f"{len(model.undriven)} undriven nets")
    simulator = Simulator(binary, circuit, work, arguments.threads)
    unit_of = units(model)

    global CONTEXT
    CONTEXT = Context(model)
    pool = multiprocessing.get_context("fork").Pool(arguments.threads)
    length = max((len(chain["cells"]) for chain in model.chains), default=0)
    report = {"generator": GENERATOR, "netlist": arguments.netlist, "sha256": model.netlist_sha, "seed": arguments.seed,
              "threads": arguments.threads, "sample": arguments.sample, "shift_length": length,
              "all_flops_scan": arguments.all_flops_scan, "undriven_nets": model.undriven[:50],
              "undriven_count": len(model.undriven), "models": {}}
    header = [f"Generated by {GENERATOR} from {arguments.netlist}", f"netlist sha256 {model.netlist_sha}",
              f"seed {arguments.seed}, threads {arguments.threads}"]
    write_files = not arguments.all_flops_scan
    failed = False
    chain_pattern = None
    finished = {}
    try:
        for name in arguments.models.split(","):
            transition = name == "transition"
            twin = finished["stuck_at"].faults if transition and "stuck_at" in finished else None
            run = Run(model, simulator, arguments, transition, pool, CONTEXT, twin)
            run.execute(arguments.sample)
            set_patterns = []
            set_responses = []
            if model.chains:
                state = pattern_files.chain_test_state(model)
                chain_pattern = (("none", 0, "111", state), state)
                set_patterns.append(chain_pattern[0])
                set_responses.append(state)
            for (domain, pulses, resets, state), response in zip(run.patterns, run.responses):
                set_patterns.append((model.domains[domain], pulses, resets, state))
                set_responses.append(response)
            data = summarize(run, unit_of, length, len(set_patterns), sum(p[1] for p in set_patterns))
            data["test_time_s"] = test_time(set_patterns, length)
            if write_files:
                path = os.path.join(arguments.out, f"{name}.pat")
                pattern_files.write(path, name, model, set_patterns, set_responses, header)
                evaluator = pattern_files.Evaluator(model)
                numbers = pattern_files.sample_numbers(len(set_patterns), 64, arguments.seed)
                problems = evaluator.check(path, numbers[:arguments.check_patterns], transition)
                data["self_check_patterns"] = numbers[:arguments.check_patterns]
                data["self_checks"] += problems
                log(f"{name}: plain re-simulation of patterns {numbers[:arguments.check_patterns]}: "
                    f"{len(problems)} mismatches")
            if data["self_checks"]:
                failed = True
            write_fault_table(os.path.join(arguments.out, f"faults_{name}.tsv"), run, unit_of)
            report["models"][name] = data
            finished[name] = run
        if write_files and chain_pattern:
            path = os.path.join(arguments.out, "chain.pat")
            pattern_files.write(path, "chain", model, [chain_pattern[0]], [chain_pattern[1]], header)
    finally:
        pool.terminate()
    report["run_time_s"] = round(time.time() - started, 1)
    with open(os.path.join(arguments.out, "report.json"), "w") as out:
        json.dump(report, out, indent=1)
    write_text_report(os.path.join(arguments.out, "report.txt"), report)
    log(f"done in {report['run_time_s']} s")
    if failed:
        print("ATPG FAIL: self-check problems, see report.txt")
        return 1
    print("ATPG DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
