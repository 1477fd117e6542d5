#!/usr/bin/env python3
"""Scan design rules of a layout netlist: clocks, asynchronous set and reset, combinational loops and chains."""

import argparse
import csv
import gzip
import itertools
import os
import re
import sys
import time
from collections import Counter

import scan_chains
from netlist import Netlist

CLOCK_PORTS = ("clk", "cfg_clk", "tck")
RESET_PORTS = ("rst_n", "cfg_rst_n", "trst_n")
TEST_MODE = "test_mode"
SCAN_ENABLE = "scan_en"
RULES = ("clocks", "resets", "loops", "chains")
CONSTANTS = {"1'b0": 0, "1'b1": 1}
SHOWN = 20


class RuleError(Exception):
    """A rule that cannot be decided, which fails like a broken one."""


# Liberty

ITEM = re.compile(r"\b(cell|pin|bus|ff|latch|statetable|timing)\s*\(([^)]*)\)\s*\{"
                  r"|\b(direction|function|state_function|clear|preset|clocked_on|next_state|enable|data_in"
                  r"|clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin"
                  r"|clock_gate_out_pin|related_pin|timing_type)\s*:\s*\"?([^\";]*)\"?\s*;")

TABLES = re.compile(r"\b(?:values|index_\d)\s*\([^)]*\)")


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.pins = {}
        self.functions = {}
        self.registers = []
        self.state_table = False
        self.gate_pins = {}
        self.arcs = []
        self.buses = set()

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(paths, macro=False, library=None):
    """Pins, functions, registers and clock gate roles of every cell, from the first file that has it."""
    library = {} if library is None else library
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()

        # Tables make up two thirds of the text and hold nothing read here, so they are cut first to save time.
        text = TABLES.sub("", text)
        cell = pin = register = None
        found = {}
        for match in ITEM.finditer(text):
            group, argument, name, value = match.groups()
            if group == "cell":
                cell = Cell(argument.strip().strip('"'), macro)
                found[cell.name] = cell
                pin = register = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument.strip().strip('"')
                register = None
                if group == "bus":
                    cell.buses.add(pin)
            elif group in ("ff", "latch"):
                register = {"kind": group}
                cell.registers.append(register)
                pin = None
            elif group == "statetable":
                cell.state_table = True
                pin = register = None
            elif group == "timing":
                if pin is not None:
                    cell.arcs.append([pin, None, None])
            elif name == "clock_gating_integrated_cell":
                cell.gate_pins["style"] = value.strip()
            elif name == "direction" and pin is not None:
                cell.pins[pin] = value.strip()
            elif name in ("function", "state_function") and pin is not None:
                cell.functions[pin] = value.strip()
            elif name.startswith("clock_gate_") and pin is not None and value.strip() == "true":
                cell.gate_pins[name[len("clock_gate_"):-len("_pin")]] = pin
            elif name in ("related_pin", "timing_type") and cell.arcs and cell.arcs[-1][0] == pin:
                cell.arcs[-1][1 if name == "related_pin" else 2] = value.strip()
            elif register is not None and name in ("clear", "preset", "clocked_on", "next_state", "enable", "data_in"):
                register[name] = value.strip()
        if not found:
            raise ValueError(f"no cells in the Liberty file {path}")
        for name, cell in found.items():
            library.setdefault(name, cell)
    return library


# Boolean functions in three values: 0, 1 and None for unknown

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise ValueError(f"Liberty function {text!r} is not understood")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        terms = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"Liberty function {text!r} is not understood")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"Liberty function {text!r} is not understood")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = either()
    if peek() is not None:
        raise ValueError(f"Liberty function {text!r} is not understood")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(term) for term in node[1]))


def evaluate(node, values):
    what = node[0]
    if what == "var":
        return values.get(node[1])
    if what == "const":
        return node[1]
    if what == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in node[1]]
    if what == "and":
        return 0 if 0 in results else (None if None in results else 1)
    if what == "or":
        return 1 if 1 in results else (None if None in results else 0)
    if None in results:
        return None
    return sum(results) % 2


# The netlist with the library's view of each cell

class Design:
    def __init__(self, netlist, library):
        if netlist.unread:
            raise RuleError(f"the netlist has a statement that is not read: {netlist.unread[0][:80]}")
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.role = {}
        self.parsed = {}
        missing = sorted({cell for cell in netlist.cells.values() if cell not in library})
        if missing:
            where = next(name for name, cell in netlist.cells.items() if cell == missing[0])
            raise RuleError(f"no Liberty cell for {', '.join(missing[:5])} (instance {where})")

        for name, pins in netlist.instances.items():
            cell = library[netlist.cells[name]]
            for pin, net in self.connections(name, cell, pins):
                direction = cell.pins.get(pin)
                if direction is None:
                    raise RuleError(f"instance {name} connects pin {pin}, which {cell.name} does not have")
                net = netlist.resolve(net)
                if direction == "output":
                    if net in self.drivers:
                        raise RuleError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.role[name] = self.classify(cell)
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                if net in self.drivers:
                    raise RuleError(f"input port {port} drives net {net}, which {self.drivers[net][0]} drives too")
                self.drivers[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))

    def connections(self, name, cell, pins):
        buses = self.netlist.buses.get(name, {})
        for pin, net in pins.items():
            if net is not None:
                yield pin, net
            elif pin in buses:
                for bit_net in self.bus_bits(name, cell, pin, buses[pin]):
                    yield pin, bit_net

    @staticmethod
    def bus_bits(name, cell, pin, tokens):
        """Nets of a macro bus connection, written as a concatenation of single nets."""
        bits = tokens[1:-1:2]
        separators = tokens[2:-1:2]
        if not cell.macro or pin not in cell.buses or tokens[0] != "{" or tokens[-1] != "}" \
                or any(separator != "," for separator in separators) \
                or any(bit in ("{", "}", ",", "[", "]", ":") for bit in bits):
            raise RuleError(f"instance {name} pin {pin} has a connection that is not read: {' '.join(tokens)[:60]}")
        return bits

    def classify(self, cell):
        if cell.macro:
            return "register"
        if "style" in cell.gate_pins:
            return "gate"
        if cell.registers or cell.state_table:
            return "register"
        outputs = cell.outputs()
        missing = [pin for pin in outputs if pin not in cell.functions]
        if missing:
            raise RuleError(f"{cell.name} has no function for its output {missing[0]}")
        if len(outputs) != 1:
            return "logic"
        node = self.function(cell, outputs[0])
        if node[0] == "const":
            return "constant"
        if len(cell.inputs()) == 1 and node == ("var", cell.inputs()[0]):
            return "buffer"
        if len(cell.inputs()) == 1 and node == ("not", ("var", cell.inputs()[0])):
            return "inverter"
        return "logic"

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.parsed:
            self.parsed[key] = parse_function(cell.functions[pin])
        return self.parsed[key]

    def cell(self, name):
        return self.library[self.netlist.cells[name]]

    def net(self, name, pin):
        net = self.netlist.instances[name].get(pin)
        return None if net is None else self.netlist.resolve(net)

    def input_net(self, name):
        return self.net(name, self.cell(name).inputs()[0])


# Rule 1: clocks

def trace_test_enable(design, net, memo):
    """(inverters, None) when the net is scan_en through buffers and inverter pairs, else (0, its source)."""
    # The repair step builds the scan_en tree with inverter pairs as well as buffers, so an even
    # number of inverters is taken as a buffer. The count per gate is reported.
    path = []
    inverters = 0
    while True:
        if net in memo:
            result = memo[net]
            break
        if any(step == net for step, _ in path):
            result = (0, f"a loop of buffers at {net}")
            break
        path.append((net, inverters))
        if net in CONSTANTS:
            result = (0, f"the constant {net}")
            break
        driver = design.drivers.get(net)
        if driver is None:
            result = (0, f"the undriven net {net}")
            break
        instance, pin = driver
        if instance is None:
            result = (0, None) if pin == SCAN_ENABLE else (0, f"the port {pin}")
            break
        role = design.role[instance]
        if role in ("buffer", "inverter"):
            inverters += role == "inverter"
            net = design.input_net(instance)
            continue
        cell = design.netlist.cells[instance]
        result = (0, f"the constant of {cell} {instance}" if role == "constant" else f"{role} {cell} {instance}")
        break
    for step, step_inverters in path:
        memo[step] = (result[0] + inverters - step_inverters, result[1]) if result[1] is None else result
    found = memo[path[0][0]] if path else result
    if found[1] is None and found[0] % 2:
        return found[0], f"scan_en through an odd number of inverters ({found[0]})"
    return found


def ports_in_cone(design, net, limit=20000):
    ports = set()
    pending = [net]
    seen = set()
    while pending and len(seen) < limit:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            continue
        instance, pin = driver
        if instance is None:
            ports.add(pin)
        elif design.role[instance] != "register":
            pending.extend(design.net(instance, input_pin) for input_pin in design.cell(instance).inputs()
                           if design.net(instance, input_pin) is not None)
    return sorted(ports)


def trace_clock(design, net, memo, enable_memo):
    """(port, gates, inverted) of a clock net, or the reason it is no clean test clock."""
    path = []
    gates = 0
    inverted = False
    for _ in range(1000):
        if net in memo:
            result = memo[net]
            break
        path.append((net, gates, inverted))
        if net in CONSTANTS:
            result = f"the constant {net}"
            break
        driver = design.drivers.get(net)
        if driver is None:
            result = f"the undriven net {net}"
            break
        instance, pin = driver
        if instance is None:
            result = (pin, 0, False) if pin in CLOCK_PORTS else f"the port {pin}, which is no clock"
            break
        role = design.role[instance]
        cell = design.netlist.cells[instance]
        if role in ("buffer", "inverter"):
            inverted ^= role == "inverter"
            net = design.input_net(instance)
        elif role == "gate":
            test_pin = design.cell(instance).gate_pins.get("test")
            if test_pin is None:
                result = f"the clock gate {instance}, whose {cell} has no test enable"
                break
            _, source = trace_test_enable(design, design.net(instance, test_pin), enable_memo)
            if source is not None:
                result = f"the clock gate {instance}, whose {test_pin} comes from {source}"
                break
            gates += 1
            net = design.net(instance, design.cell(instance).gate_pins["clock"])
        elif role == "constant":
            result = f"the constant of {cell} {instance}"
            break
        else:
            ports = ports_in_cone(design, net)
            result = f"{role} {cell} {instance} (ports {', '.join(ports) or 'none'} in its cone)"
            break
    else:
        result = f"a clock path longer than 1000 cells at {net}"
    for step, step_gates, step_inverted in path:
        if isinstance(result, tuple):
            port, total_gates, total_inverted = result
            memo[step] = (port, total_gates + gates - step_gates, total_inverted ^ inverted ^ step_inverted)
        else:
            memo[step] = result
    return memo[path[0][0]] if path else result


def scan_cells(design):
    found = []
    for name, cell_name in design.netlist.cells.items():
        cell = design.library[cell_name]
        if cell.registers and "SI" in cell.pins and "SE" in cell.pins:
            found.append((name, "flop"))
        elif name.startswith("scan_lockup") and any(register["kind"] == "latch" for register in cell.registers):
            found.append((name, "lockup"))
    return found


def rule_clocks(design, report=None):
    memo = {}
    enable_memo = {}
    problems = []
    rows = []
    cells = scan_cells(design)
    if not any(kind == "flop" for _, kind in cells):
        raise RuleError("the netlist has no scan flops")
    for name, kind in cells:
        register = design.cell(name).registers[0]
        clock_pins = sorted(variables(parse_function(register["clocked_on" if kind == "flop" else "enable"])))
        if len(clock_pins) != 1:
            raise RuleError(f"{design.netlist.cells[name]} has no single clock pin")
        clock_pin = clock_pins[0]
        net = design.net(name, clock_pin)
        if net is None:
            problems.append(f"{kind} {name} has no clock")
            continue
        result = trace_clock(design, net, memo, enable_memo)
        if isinstance(result, str):
            problems.append(f"{kind} {name} {clock_pin} is reached from {result}")
            continue
        port, gates, inverted = result
        rows.append((name, design.netlist.cells[name], port, gates, "inverted" if inverted else "true"))
    clock_gates = [name for name, role in design.role.items() if role == "gate"]
    gates_on_paths = [name for name in clock_gates
                      if isinstance(memo.get(design.net(name, design.cell(name).gate_pins["out"])), tuple)]
    paired = Counter(trace_test_enable(design, design.net(name, design.cell(name).gate_pins["test"]), enable_memo)[0]
                     for name in gates_on_paths)
    if report:
        with open(report, "w") as out:
            out.write("# Clock of each scan flop and lockup latch in test mode\n")
            out.write("instance\tcell\tclock\tgates\tclock_polarity\n")
            for row in sorted(rows):
                out.write("\t".join(str(value) for value in row) + "\n")
    counts = Counter((port, gates, polarity) for _, _, port, gates, polarity in rows)
    info = [f"{counts[key]:5d} on {key[0]} through {key[1]} clock gate{'s' if key[1] != 1 else ''}"
            f"{', inverted' if key[2] == 'inverted' else ''}" for key in sorted(counts)]
    info += [f"{count:5d} clock gates with {inverters} inverters from {SCAN_ENABLE} to SE"
             for inverters, count in sorted(paired.items())]
    summary = f"{len(rows)} scan flops and lockup latches on {', '.join(sorted({row[2] for row in rows}))}, " \
              f"{len(gates_on_paths)} of {len(clock_gates)} clock gates on their paths, each opened by {SCAN_ENABLE}"
    return problems, info, summary


# Rule 2: asynchronous set and reset

def asynchronous_pins(design):
    """(instance, pin, inactive value) of every pin that a register's clear or preset names."""
    found = []
    levels = {}
    for name, cell_name in design.netlist.cells.items():
        cell = design.library[cell_name]
        if cell_name not in levels:
            levels[cell_name] = {}
            for register in cell.registers:
                for kind in ("clear", "preset"):
                    if kind not in register:
                        continue
                    node = parse_function(register[kind])
                    for pin in sorted(variables(node)):
                        inactive = [value for value in (0, 1) if evaluate(node, {pin: value}) == 0]
                        if len(inactive) != 1:
                            raise RuleError(f"{cell_name} {kind} {register[kind]!r} has no inactive level for {pin}")
                        levels[cell_name][pin] = inactive[0]
        for pin, inactive in levels[cell_name].items():
            found.append((name, pin, inactive))
    return found


def cone_value(design, net, values, memo, busy):
    if net in memo:
        return memo[net]
    if net in CONSTANTS:
        return CONSTANTS[net]
    if net in busy:
        return None
    driver = design.drivers.get(net)
    if driver is None:
        memo[net] = None
        return None
    instance, pin = driver
    if instance is None:
        memo[net] = values.get(pin)
        return memo[net]
    role = design.role[instance]
    if role in ("register", "gate"):
        memo[net] = None
        return None
    busy.add(net)
    cell = design.cell(instance)
    node = design.function(cell, pin)
    inputs = {}
    for input_pin in variables(node):
        input_net = design.net(instance, input_pin)
        inputs[input_pin] = None if input_net is None else cone_value(design, input_net, values, memo, busy)
    busy.discard(net)
    memo[net] = evaluate(node, inputs)
    return memo[net]


def rule_resets(design, report=None):
    pins = asynchronous_pins(design)
    if not pins:
        raise RuleError("the netlist has no asynchronous set or reset pin")
    missing = [port for port in RESET_PORTS + (TEST_MODE,) if port not in design.netlist.ports]
    if missing:
        raise RuleError(f"the netlist has no port {', '.join(missing)}")
    # Every combination of the reset port levels is tried, so that a pin that follows one port
    # can be told from one that needs two of them.
    cases = []
    for levels in itertools.product((0, 1), repeat=len(RESET_PORTS)):
        values = dict(zip(RESET_PORTS, levels))
        values[TEST_MODE] = 1
        cases.append((values, {}))
    problems = []
    kinds = Counter()
    for name, pin, inactive in pins:
        net = design.net(name, pin)
        if net is None:
            problems.append(f"{name} {pin} is not connected")
            continue
        results = [cone_value(design, net, values, memo, set()) for values, memo in cases]
        unknown = [values for (values, _), result in zip(cases, results) if result is None]
        if unknown:
            levels = " ".join(f"{port}={unknown[0][port]}" for port in RESET_PORTS)
            problems.append(f"{name} {pin} (net {net}) is unknown in test mode with {levels}")
            continue
        if all(result == inactive for result in results):
            kinds["held inactive"] += 1
            continue
        followed = [port for port in RESET_PORTS
                    if all(result == values[port] for (values, _), result in zip(cases, results))]
        inverse = [port for port in RESET_PORTS
                   if all(result != values[port] for (values, _), result in zip(cases, results))]
        if followed or inverse:
            kinds[f"follow {followed[0]}" if followed else f"follow the inverse of {inverse[0]}"] += 1
        elif len(set(results)) == 1:
            problems.append(f"{name} {pin} (net {net}) is held active in test mode")
        else:
            problems.append(f"{name} {pin} (net {net}) depends on more than one reset port")
    info = [f"{count:5d} {kind}" for kind, count in sorted(kinds.items())]
    summary = f"{len(pins)} asynchronous pins on {len({name for name, _, _ in pins})} registers, " \
              f"each held inactive or following one reset port in test mode"
    return problems, info, summary


# Rule 3: combinational loops

def arcs(design, name):
    """(input pin, output pin) of every arc through which a value passes within the same clock phase."""
    cell = design.cell(name)
    role = design.role[name]
    if cell.macro:
        return []
    if role == "gate":
        return [(cell.gate_pins["clock"], cell.gate_pins["out"])]
    if cell.state_table:
        raise RuleError(f"{cell.name} ({name}) is described by a state table that is no clock gate")
    if any(register["kind"] == "ff" for register in cell.registers):
        return []
    found = []
    if cell.registers:
        sources = set()
        for register in cell.registers:
            for attribute in ("data_in", "enable", "clear", "preset"):
                if attribute in register:
                    sources |= variables(parse_function(register[attribute]))
        return [(pin, output) for output in cell.outputs() for pin in sorted(sources)]
    for output in cell.outputs():
        found.extend((pin, output) for pin in sorted(variables(design.function(cell, output))))
    return found


def check_macro_arcs(library, used):
    for cell_name in sorted(used):
        cell = library[cell_name]
        if not cell.macro:
            continue
        for pin, related, kind in cell.arcs:
            if cell.pins.get(pin) == "output" and kind not in ("rising_edge", "falling_edge"):
                raise RuleError(f"macro {cell_name} has a {kind or 'combinational'} arc from {related} to {pin}")


def rule_loops(design, report=None):
    check_macro_arcs(design.library, set(design.netlist.cells.values()))
    successors = {}
    through = {}
    cells = 0
    for name in design.netlist.instances:
        found = arcs(design, name)
        if found:
            cells += 1
        for input_pin, output_pin in found:
            source = design.net(name, input_pin)
            target = design.net(name, output_pin)
            if source is None or target is None:
                continue
            successors.setdefault(source, set()).add(target)
            through.setdefault((source, target), set()).add(name)

    # Tarjan's strongly connected components, without recursion
    index = {}
    low = {}
    stack = []
    on_stack = set()
    loops = []
    counter = 0
    for root in list(successors):
        if root in index:
            continue
        work = [(root, iter(successors.get(root, ())))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(successors.get(child, ()))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1 or node in successors.get(node, ()):
                    loops.append(component)

    problems = []
    for component in loops:
        members = set(component)
        names = sorted({name for (source, target), instances in through.items()
                        if source in members and target in members for name in instances})
        shown = ", ".join(f"{design.netlist.cells[name]} {name}" for name in names[:8])
        more = f" and {len(names) - 8} more" if len(names) > 8 else ""
        problems.append(f"combinational loop through {len(names)} cell{'s' if len(names) > 1 else ''}: {shown}{more}")
    if problems:
        return problems, [], ""

    # Topological order, whose depth is reported
    nets = set(successors) | {target for targets in successors.values() for target in targets}
    incoming = Counter(target for targets in successors.values() for target in targets)
    depth = {net: 0 for net in nets if incoming[net] == 0}
    ready = list(depth)
    ordered = 0
    while ready:
        net = ready.pop()
        ordered += 1
        for target in successors.get(net, ()):
            depth[target] = max(depth.get(target, 0), depth[net] + 1)
            incoming[target] -= 1
            if incoming[target] == 0:
                ready.append(target)
    if ordered != len(nets):
        raise RuleError(f"the topological order takes {ordered} of {len(nets)} nets, though no loop was found")
    summary = f"{cells} cells with arcs in a topological order of depth {max(depth.values(), default=0)}"
    info = ["flops and macros end every path, a clock gate passes only CLK to GCLK, "
            "and a latch is taken as transparent"]
    return problems, info, summary


# Rule 4: chains against the chain map

def read_map(path):
    chains = {}
    polarity = {}
    source = None
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines:
        raise RuleError(f"the chain map {path} is empty")
    match = re.match(r"# Generated by scripts/scan_chains.py from (\S+)", lines[0])
    if match:
        source = match.group(1)
    rows = [line for line in lines if not line.startswith("#")]
    for line in lines:
        match = re.match(r"# chain (\d+): scan_out is (true|inverted)$", line)
        if match:
            polarity[int(match.group(1))] = match.group(2)
    for row in csv.DictReader(rows, delimiter="\t"):
        if None in row.values() or None in row:
            raise RuleError(f"the chain map {path} has a row that is not read: {row}")
        chains.setdefault(int(row["chain"]), []).append(row)
    return chains, polarity, source


def trace_chain(netlist, loads, chain):
    """Rows of a chain from scan_in to scan_out, or the place where it leaves the chain form."""
    net = netlist.resolve(f"scan_in[{chain}]")
    inverted = False
    rows = []
    lockup = ""
    seen = set()
    while True:
        found = scan_chains.next_stage(netlist, loads, net, inverted)
        if len(found) != 1:
            where = ", ".join(f"{i or 'port'}/{p}" for i, p, _ in found) or "nothing"
            return rows, None, f"after {rows[-1]['flop'] if rows else 'scan_in'} the chain reaches {where}"
        instance, pin, inverted = found[0]
        if instance is None:
            if pin != f"scan_out[{chain}]":
                return rows, None, f"the chain ends at {pin}"
            return rows, "inverted" if inverted else "true", None
        if instance in seen:
            return rows, None, f"the chain comes back to {instance}"
        seen.add(instance)
        pins = netlist.instances[instance]
        if scan_chains.kind(netlist.cells[instance]) == "lockup":
            lockup = instance
            net = netlist.resolve(pins["Q"])
            continue
        rows.append({"flop": instance, "lockup": lockup, "polarity": "inverted" if inverted else "true"})
        lockup = ""
        inverted = not inverted
        net = netlist.resolve(pins["QN"])


def first_difference(rows, mapped):
    for position, (row, entry) in enumerate(zip(rows, mapped)):
        if row["flop"] != entry["flop"]:
            return f"{position}: {row['flop']} in the netlist, {entry['flop']} in the map"
        for column in ("polarity", "lockup"):
            if row[column] != entry[column]:
                return (f"{position} ({row['flop']}): {column} {row[column] or 'none'} in the netlist, "
                        f"{entry[column] or 'none'} in the map")
    return None


def rule_chains(design, report=None, chain_map=None, netlist_path=None):
    if chain_map is None:
        raise RuleError("no chain map given")
    expected, polarity, source = read_map(chain_map)
    if source and netlist_path and os.path.realpath(source) == os.path.realpath(netlist_path):
        raise RuleError(f"the chain map {chain_map} is traced from the netlist under check")
    if not expected:
        raise RuleError(f"the chain map {chain_map} has no rows")
    count = max(expected) + 1
    if sorted(expected) != list(range(count)) or sorted(polarity) != list(range(count)):
        raise RuleError(f"the chain map {chain_map} does not list chains 0 to {count - 1} with their scan_out polarity")
    netlist = design.netlist
    _, loads = netlist.connectivity(scan_chains.is_output)
    problems = []
    flops = 0
    for chain in range(count):
        rows, out_polarity, error = trace_chain(netlist, loads, chain)
        difference = first_difference(rows, expected[chain])
        if difference:
            problems.append(f"chain {chain} position {difference}")
        elif error:
            problems.append(f"chain {chain} position {len(rows)}: {error}")
        elif len(rows) != len(expected[chain]):
            problems.append(f"chain {chain} position {min(len(rows), len(expected[chain]))}: {len(rows)} flops "
                            f"in the netlist, {len(expected[chain])} in the map")
        elif out_polarity != polarity[chain]:
            problems.append(f"chain {chain} scan_out: {out_polarity} in the netlist, {polarity[chain]} in the map")
        flops += len(rows)
    extra = [port for port in netlist.ports if re.match(rf"scan_in\[(\d+)\]$", port)
             and int(port[8:-1]) >= count]
    if extra:
        problems.append(f"{extra[0]} has no chain in the map")
    lockups = sum(1 for rows in expected.values() for row in rows if row["lockup"])
    summary = f"{count} chains, {flops} flops and {lockups} lockup latches in the order and polarity of " \
              f"the map from {source or chain_map}"
    return problems, [], summary


# Runs

def run_rule(rule, design, arguments):
    if rule == "clocks":
        return rule_clocks(design, arguments.report)
    if rule == "resets":
        return rule_resets(design)
    if rule == "loops":
        return rule_loops(design)
    return rule_chains(design, chain_map=arguments.map, netlist_path=arguments.netlist)


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--map", help="chain map to compare with, written from the layout's DEF")
    parser.add_argument("--rule", choices=RULES + ("all",), default="all")
    parser.add_argument("--report", help="clock of each scan flop (TSV)")
    parser.add_argument("--expect", choices=RULES, help="pass only when this rule fails on a finding")
    arguments = parser.parse_args()
    rules = RULES if arguments.rule == "all" else (arguments.rule,)

    start = time.time()
    try:
        library = read_liberty(arguments.liberty)
        read_liberty(arguments.macro_liberty, macro=True, library=library)
        netlist = Netlist(arguments.netlist, arguments.top)
        design = Design(netlist, library)
    except (OSError, ValueError, KeyError, IndexError, RuleError) as error:
        for rule in rules:
            print(f"SCAN RULE {rule} FAIL: cannot read the inputs: {error}")
        return 1
    print(f"read {len(netlist.instances)} instances and {len(library)} Liberty cells in {time.time() - start:.1f} s")

    results = {}
    for rule in rules:
        start = time.time()
        try:
            problems, info, summary = run_rule(rule, design, arguments)
            crashed = False
        except (RuleError, ValueError, KeyError, IndexError, OSError, RecursionError) as error:
            problems, info, summary = [f"cannot run: {type(error).__name__}: {error}"], [], ""
            crashed = True
        seconds = time.time() - start
        for line in info:
            print(f"  {rule}: {line}")
        for problem in problems[:SHOWN]:
            print(f"MISS {rule}: {problem}")
        if len(problems) > SHOWN:
            print(f"MISS {rule}: and {len(problems) - SHOWN} more")
        if problems:
            count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
            print(f"SCAN RULE {rule} FAIL ({count}, {seconds:.1f} s): {problems[0]}")
        else:
            print(f"SCAN RULE {rule} PASS ({seconds:.1f} s): {summary}")
        results[rule] = "crash" if crashed else ("fail" if problems else "pass")

    if arguments.expect:
        others = [rule for rule in rules if rule != arguments.expect and results[rule] != "pass"]
        note = f"; {', '.join(others)} fail{'s' if len(others) == 1 else ''} too" if others else \
               "; the other rules pass"
        if results.get(arguments.expect) == "fail":
            print(f"PLANTED {arguments.netlist}: {arguments.expect} fails as planted{note}")
            return 0
        print(f"PLANTED {arguments.netlist}: {arguments.expect} does not fail on a finding "
              f"({results.get(arguments.expect, 'not run')}){note}")
        return 1
    return 1 if any(result != "pass" for result in results.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
