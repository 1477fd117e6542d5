#!/usr/bin/env python3
"""Functional ECO: patch a routed netlist so that it computes what a resynthesized one does."""

import argparse
import gzip
import json
import math
import random
import re
import sys
import time
from collections import Counter, defaultdict
from itertools import product

IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
BIT_SELECT = re.compile(r"([A-Za-z_][\w$]*)\[(\d+)\]")
CLONE_SUFFIX = r"_copy\d+$"
SCAN_PINS = ("SI", "SE")
HOLDS = ("scan_en=0", "test_mode=0")
IGNORED_OUTPUTS = ("scan_out",)
CONSTANTS = {"1'b0": 0, "1'b1": 1}
# Synthesis names a register after its RTL signal and adds its cell type, such as
# $_DFFE_PN1P_, whose letters change with the clock edge or the reset value.
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*_$")


class PatchError(Exception):
    pass


# Liberty

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, text.index("{", start)):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise PatchError("unbalanced braces in Liberty")


def attribute(body, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


HEADER = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)')


def children(text, start, end):
    """Groups directly inside text[start:end] as (kind, argument, body start, body end),
    and the text of that block with the groups cut out."""
    found = []
    own = []
    depth = 0
    position = start
    for match in BRACE.finditer(text, start, end):
        if match.group() == "{":
            if depth == 0:
                head = max(text.rfind(";", position, match.start()), text.rfind("}", position, match.start()),
                           position - 1) + 1
                own.append(text[position:head])
                header = HEADER.match(text[head:match.start()].strip())
                body = match.end()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                if header:
                    found.append((header.group(1), header.group(2).strip(), body, match.start()))
                position = match.end()
    own.append(text[position:end])
    return found, "".join(own)


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty function as a Python expression over bit-parallel ints; M is the all-ones mask."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise PatchError(f"cannot read Liberty function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = alternatives()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function {text!r}")
            result = inner
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            if token not in names:
                names.append(token)
            result = f"v{names.index(token)}"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def alternatives():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    expression = alternatives()
    if index != len(tokens):
        raise PatchError(f"cannot read Liberty function {text!r}")
    return expression, names


class Function:
    def __init__(self, text):
        self.text = text
        expression, self.inputs = parse_function(text)
        arguments = ", ".join(f"v{k}" for k in range(len(self.inputs)))
        self.evaluate = eval(f"lambda {arguments}{', ' if arguments else ''}M: {expression}")

    def bit(self, **values):
        return self.evaluate(*[values[name] for name in self.inputs], 1)


class Cell:
    def __init__(self, name, text, start, end, types):
        self.name = name
        self.direction = {}
        self.width = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.functions = {}
        self.kind = "comb"
        self.data_pins = []
        self.state_output = {}

        groups, own = children(text, start, end)
        state = None
        for kind, pin, body_start, body_end in groups:
            if kind in ("ff", "latch") and state is None:
                state = (kind, pin, children(text, body_start, body_end)[1])
            if kind not in ("pin", "bus"):
                continue
            body = children(text, body_start, body_end)[1]
            self.direction[pin] = attribute(body, "direction")
            if kind == "bus":
                width = types.get(attribute(body, "bus_type"))
                if width is None:
                    raise PatchError(f"{name}: bus {pin} has no known type")
                self.width[pin] = width
            if attribute(body, "clock") == "true" or attribute(body, "clock_gate_clock_pin") == "true":
                self.clock_pins.add(pin)
            if attribute(body, "clock_gate_enable_pin") == "true":
                self.enable_pins.add(pin)
            function = attribute(body, "function")
            if self.direction[pin] == "output" and function:
                self.functions[pin] = Function(function)

        outputs = {p for p, d in self.direction.items() if d == "output"}
        if attribute(own, "clock_gating_integrated_cell"):
            self.kind = "gate"
            self.data_pins = sorted(self.enable_pins)
        elif state:
            self.kind = "flop" if state[0] == "ff" else "latch"
            self._state(state[1], state[2])
        elif outputs and set(self.functions) != outputs:
            self.kind = "macro"
            self.data_pins = [p for p, d in self.direction.items() if d == "input" and p not in self.clock_pins]
        self.inputs = [p for p, d in self.direction.items() if d == "input"]
        self.outputs = [p for p, d in self.direction.items() if d == "output"]
        self.is_buffer = (self.kind == "comb" and len(self.inputs) == 1 and len(self.functions) == 1
                          and all(f.text.strip("() ") == self.inputs[0] for f in self.functions.values()))
        self.constant = None
        if self.kind == "comb" and len(self.functions) == 1:
            function = next(iter(self.functions.values()))
            if not function.inputs:
                self.constant = function.bit()

    def _state(self, variables, body):
        names = [v.strip() for v in variables.split(",")]
        data_key = "next_state" if self.kind == "flop" else "data_in"
        clock_key = "clocked_on" if self.kind == "flop" else "enable"
        data = Function(attribute(body, data_key))
        clock = Function(attribute(body, clock_key))
        self.clock_pins.update(clock.inputs)
        inputs = [p for p in data.inputs if p not in SCAN_PINS]
        if len(inputs) != 1:
            raise PatchError(f"{self.name}: state function {data.text!r} has no single data pin")
        pin = inputs[0]
        held = {p: 0 for p in data.inputs if p in SCAN_PINS}
        low, high = data.bit(**held, **{pin: 0}), data.bit(**held, **{pin: 1})
        if (low, high) not in ((0, 1), (1, 0)):
            raise PatchError(f"{self.name}: state function {data.text!r} ignores {pin}")
        inverted = low == 1
        asynchronous = []
        for key in ("clear", "preset"):
            text = attribute(body, key)
            if text:
                asynchronous += [p for p in Function(text).inputs if p not in asynchronous]
        self.data_pins = [pin] + asynchronous

        # Each output as a function of the stored value s: 0 keeps s, 1 inverts it
        for output, function in self.functions.items():
            values = []
            for stored in (0, 1):
                first = stored ^ inverted
                values.append(function.bit(**{names[0]: first, names[1]: 1 - first}))
            if values == [0, 1]:
                self.state_output[output] = 0
            elif values == [1, 0]:
                self.state_output[output] = 1
            else:
                raise PatchError(f"{self.name}: output {output} does not follow the stored value")


CELL = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{')


def read_library(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        first = CELL.search(text)
        types = {}
        if first:
            for kind, name, body_start, body_end in children(text, text.index("{") + 1, first.start())[0]:
                width = attribute(text[body_start:body_end], "bit_width") if kind == "type" else None
                if width:
                    types[name] = int(width)
        for match in CELL.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = block_end(text, match.start())
                cells[name] = Cell(name, text, match.end(), end - 1, types)
    return cells


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
STATEMENT = re.compile(r"[^;\\]*(?:\\\S*[^;\\]*)*;")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def is_name(token):
    return token[0] == "\\" or token[0].isalpha() or token[0] == "_"


def plain(token):
    return token[1:] if token[0] == "\\" else token


class Netlist:
    """Flat module: ports, wires, instances with their connections as bit lists, and assign aliases."""

    def __init__(self, path, top):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.top = top
        self.ports = []
        self.port_direction = {}
        self.vectors = {}
        self.wire_spans = {}
        self.instances = {}
        self.spans = {}
        self.alias = {}
        self.last_wire_end = None
        self.first_instance_start = None
        self.endmodule = None
        self._parse()

    def _parse(self):
        # Comments become blanks of the same length, so that offsets still fit the text
        text = COMMENT.sub(lambda m: " " * len(m.group()), self.text)
        header = re.search(r"\bmodule\s+\\?" + re.escape(self.top) + r"[\s(;]", text)
        if header is None:
            raise PatchError(f"{self.path}: no module {self.top}")
        begin = text.index(";", header.end() - 1) + 1
        footer = re.compile(r"\bendmodule\b").search(text, begin)
        if footer is None:
            raise PatchError(f"{self.path}: module {self.top} has no end")
        self.endmodule = footer.start()
        for match in STATEMENT.finditer(text, begin, self.endmodule):
            statement = TOKEN.findall(match.group())
            if not statement:
                continue
            span = (match.start() + len(match.group()) - len(match.group().lstrip()), match.end())
            word = statement[0]
            if word in ("input", "output", "inout"):
                self._declare(statement, word)
            elif word == "wire":
                names = self._declare(statement, None)
                if len(names) == 1:
                    self.wire_spans[names[0]] = span
                self.last_wire_end = span[1]
            elif word == "assign":
                equals = statement.index("=")
                left, _ = self._expression(statement, 1)
                right, _ = self._expression(statement, equals + 1)
                if len(left) != len(right):
                    raise PatchError(f"{self.path}: assign with unequal widths")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif word in ("supply0", "supply1", "reg", "parameter", "localparam"):
                continue
            else:
                self._instance(statement, span)

    def _range(self, statement, index):
        if statement[index] != "[":
            return None, index
        high, low = int(statement[index + 1]), int(statement[index + 3])
        return (high, low), index + 5

    def _declare(self, statement, direction):
        index = 1
        if statement[index] in ("wire", "reg", "logic"):
            index += 1
        width, index = self._range(statement, index)
        names = []
        for token in statement[index:]:
            if not is_name(token):
                continue
            text = plain(token)
            names.append(text)
            if width:
                self.vectors[text] = width
            if direction:
                self.ports.append((text, direction, width))
                for bit in self.bits(text):
                    self.port_direction[bit] = direction
        return names

    def bits(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def _expression(self, statement, index):
        token = statement[index]
        if token == "{":
            bits = []
            index += 1
            while statement[index] != "}":
                if statement[index][0].isdigit() and statement[index + 1] == "{":
                    count = int(statement[index])
                    inner, index = self._expression(statement, index + 1)
                    bits += inner * count
                else:
                    inner, index = self._expression(statement, index)
                    bits += inner
                if statement[index] == ",":
                    index += 1
            return bits, index + 1
        if token[0].isdigit():
            return self._constant(token), index + 1
        if is_name(token):
            text = plain(token)
            if statement[index + 1] == "[":
                if statement[index + 3] == ":":
                    high, low = int(statement[index + 2]), int(statement[index + 4])
                    step = -1 if high >= low else 1
                    return [f"{text}[{b}]" for b in range(high, low + step, step)], index + 6
                return [f"{text}[{statement[index + 2]}]"], index + 4
            return self.bits(text), index + 1
        if token == ")":
            return [], index
        raise PatchError(f"{self.path}: cannot read {token!r} in a connection")

    def _constant(self, text):
        if "'" not in text:
            raise PatchError(f"{self.path}: unsized constant {text} in a connection")
        size, value = text.split("'")
        base = value[0].lower()
        if base == "s":
            value = value[1:]
            base = value[0].lower()
        digits = value[1:].replace("_", "")
        if any(c in "xXzZ?" for c in digits):
            raise PatchError(f"{self.path}: constant {text} is not 0 or 1")
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]

    def _instance(self, statement, span):
        master, name = plain(statement[0]), plain(statement[1])
        if statement[2] != "(":
            raise PatchError(f"{self.path}: instance {name} has parameters or no pin list")
        pins = []
        index = 3
        while statement[index] != ")":
            if statement[index] == ".":
                pin = statement[index + 1]
                bits, index = self._expression(statement, index + 3)
                pins.append((pin, bits))
                index += 1
            elif statement[index] == ",":
                index += 1
            else:
                raise PatchError(f"{self.path}: instance {name} uses ordered connections")
        self.instances[name] = (master, pins)
        self.spans[name] = span
        if self.first_instance_start is None:
            self.first_instance_start = span[0]


class Design:
    """Pin-level view of a netlist: drivers, loads, cell kinds and the order of evaluation."""

    def __init__(self, netlist, library, instances=None):
        self.netlist = netlist
        self.library = library
        self.instances = instances if instances is not None else {
            name: (master, self.expand(master, name, raw)) for name, (master, raw) in netlist.instances.items()}
        missing = sorted({m for m, _ in self.instances.values() if m not in library})
        if missing:
            raise PatchError(f"no Liberty cell for: {', '.join(missing)}")
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if cell.direction[base(pin)] == "output":
                    if net in self.drivers:
                        raise PatchError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.port_direction.items():
            net = self.resolve(port)
            if direction == "input":
                self.drivers.setdefault(net, (None, port))
            else:
                self.loads[net].append((None, port))
        self._order()
        self._clocks()
        self._register_keys()
        self.boundary_nets = self.boundary()

    def expand(self, master, name, raw):
        cell = self.library.get(master)
        pins = {}
        for pin, bits in raw:
            width = cell.width.get(pin) if cell else None
            if width:
                if len(bits) != width:
                    raise PatchError(f"{name}: pin {pin} has {len(bits)} bits, expected {width}")
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{width - 1 - offset}]"] = net
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif not bits:
                pins[pin] = None
            else:
                raise PatchError(f"{name}: pin {pin} gets {len(bits)} bits")
        return pins

    def resolve(self, net):
        seen = 0
        while net in self.netlist.alias and seen < 1000:
            net = self.netlist.alias[net]
            seen += 1
        return net

    def cell(self, name):
        return self.library[self.instances[name][0]]

    def _order(self):
        """Combinational cells in evaluation order, as (output net, function, input nets)."""
        waiting = {}
        users = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell.kind != "comb":
                continue
            inputs = {self.resolve(pins[p]) for p in cell.inputs if pins.get(p) is not None}
            count = 0
            for net in inputs:
                driver = self.drivers.get(net)
                if driver and driver[0] is not None and self.cell(driver[0]).kind == "comb":
                    users[driver[0]].append(name)
                    count += 1
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        self.order = []
        self.level = {}
        while ready:
            name = ready.pop()
            self.order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(waiting):
            stuck = sorted(n for n, c in waiting.items() if c > 0)[:10]
            raise PatchError(f"combinational loop through {', '.join(stuck)}")
        self.operations = []
        self.unconnected = []
        for name in self.order:
            master, pins = self.instances[name]
            cell = self.library[master]
            for output, function in cell.functions.items():
                if pins.get(output) is None:
                    continue
                nets = []
                for pin in function.inputs:
                    if pins.get(pin) is None:
                        self.unconnected.append(f"{name}/{pin}")
                        nets.append("1'b0")
                    else:
                        nets.append(self.resolve(pins[pin]))
                evaluate = None if cell.is_buffer else function.evaluate
                self.operations.append((self.resolve(pins[output]), evaluate, nets))
        driven = set(self.drivers) | set(CONSTANTS)
        self.undriven = sorted({n for _, _, nets in self.operations for n in nets} - driven)
        for name in self.order:
            master, pins = self.instances[name]
            depth = 0
            for pin in self.library[master].inputs:
                driver = self.drivers.get(self.resolve(pins[pin])) if pins.get(pin) else None
                if driver and driver[0] in self.level:
                    depth = max(depth, self.level[driver[0]] + 1)
            self.level[name] = depth

    def _clocks(self):
        """Nets on the way from a clock pin back through buffers, inverters and clock gates."""
        self.clock_nets = set()
        stack = []
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            for pin in cell.clock_pins:
                if pins.get(pin) is not None:
                    stack.append(self.resolve(pins[pin]))
        while stack:
            net = stack.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.drivers.get(net)
            if not driver or driver[0] is None:
                continue
            master, pins = self.instances[driver[0]]
            cell = self.library[master]
            if cell.kind == "comb" and len(cell.inputs) == 1 or cell.kind == "gate":
                for pin in cell.inputs if cell.kind == "comb" else cell.clock_pins:
                    if pins.get(pin) is not None:
                        stack.append(self.resolve(pins[pin]))

    def _register_keys(self):
        """Registers by their RTL name, where that name is unique in the netlist."""
        names = defaultdict(list)
        for name, (master, _) in self.instances.items():
            if self.library[master].kind in ("flop", "latch"):
                names[REGISTER_SUFFIX.sub("", name)].append(name)
        self.register_key = {}
        self.register_by_key = {}
        for key, found in names.items():
            for name in found:
                self.register_key[name] = key if len(found) == 1 else name
            if len(found) == 1:
                self.register_by_key[key] = found[0]

    def clock_source(self, name):
        """Clock pin of a register, the port or pin that its clock comes from through buffers,
        inverters and clock gates, and whether it arrives inverted."""
        master, pins = self.instances[name]
        cell = self.library[master]
        clock_pins = sorted(p for p in cell.clock_pins if pins.get(p) is not None)
        if len(clock_pins) != 1:
            return None, None, None
        net = self.resolve(pins[clock_pins[0]])
        inverted = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return clock_pins[0], "undriven " + net, inverted
            if driver[0] is None:
                return clock_pins[0], driver[1], inverted
            master, pins = self.instances[driver[0]]
            cell = self.library[master]
            if cell.kind == "gate":
                source = [p for p in cell.clock_pins if pins.get(p) is not None]
            elif cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.functions) == 1:
                function = next(iter(cell.functions.values()))
                if function.bit(**{cell.inputs[0]: 0}) == function.bit(**{cell.inputs[0]: 1}):
                    return clock_pins[0], f"{driver[0]}/{driver[1]}", inverted
                inverted ^= function.bit(**{cell.inputs[0]: 0})
                source = cell.inputs
            else:
                return clock_pins[0], f"{driver[0]}/{driver[1]}", inverted
            if len(source) != 1 or pins.get(source[0]) is None:
                return clock_pins[0], f"{driver[0]}/{driver[1]}", inverted
            net = self.resolve(pins[source[0]])
        raise PatchError(f"the clock of {name} runs in a loop")

    def endpoints(self, ignored=()):
        """Endpoint name to (instance or None, pin or port, net)."""
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell.kind == "comb":
                continue
            for pin, net in pins.items():
                if base(pin) in cell.data_pins and net is not None:
                    found[f"{name}/{pin}"] = (name, pin, self.resolve(net))
        for port, direction in self.netlist.port_direction.items():
            if direction == "output" and port not in ignored and base(port) not in ignored:
                found[port] = (None, port, self.resolve(port))
        return found

    def boundary(self):
        """Nets that the simulation sets, as (net, name of the value, whether it is inverted)."""
        found = []
        for port, direction in self.netlist.port_direction.items():
            if direction == "input":
                found.append((self.resolve(port), "port " + port, 0))
        for name, (master, pins) in self.instances.items():
            cell = self.library[master]
            if cell.kind == "comb":
                continue
            for pin, net in pins.items():
                if net is None or base(pin) not in cell.outputs:
                    continue
                if cell.kind in ("flop", "latch"):
                    found.append((self.resolve(net), "state " + self.register_key[name], cell.state_output[pin]))
                else:
                    found.append((self.resolve(net), f"{cell.kind} {name}/{pin}", 0))
        found += [(net, "undriven " + net, 0) for net in self.undriven]
        return found

    def supports(self, index, holds):
        """Boundary values that each net depends on, as a bit set over the shared index."""
        support = dict.fromkeys(CONSTANTS, 0)
        for net, name, _ in self.boundary_nets:
            port = name[5:] if name.startswith("port ") else None
            if port is not None and (port in holds or base(port) in holds):
                support[net] = 0
            else:
                support[net] = 1 << index.setdefault(name, len(index))
        for output, _, nets in self.operations:
            bits = 0
            for net in nets:
                bits |= support[net]
            support[output] = bits
        return support

    def simulate(self, stimulus):
        mask = stimulus.mask
        values = {"1'b0": 0, "1'b1": mask}
        for net, name, inverted in self.boundary_nets:
            value = stimulus.value(name)
            values[net] = value ^ mask if inverted else value
        for output, evaluate, nets in self.operations:
            if evaluate is None:
                values[output] = values[nets[0]]
            else:
                values[output] = evaluate(*[values[net] for net in nets], mask)
        return values


def base(pin):
    return pin.split("[", 1)[0]


BUS_INDEX = re.compile(r"\[\d+\](?=[^\[]*$)")


class Stimulus:
    """Random values by name, in blocks of different bias.

    In about a third of the patterns the bits of a bus (port, register vector or memory
    output) are all 0 or all 1 together, because independent random bits almost never
    make a wide compare true or a SEC-DED word clean, and the all-zero word is clean."""

    MODES = ("even", "three", "even", "three", "quarter", "even", "three", "mixed")

    def __init__(self, seed, width, holds):
        self.random = random.Random(seed)
        self.block = max(64, width // len(self.MODES))
        self.width = self.block * len(self.MODES)
        self.mask = (1 << self.width) - 1
        self.holds = holds
        self.cache = {}
        self.buses = {}

    def _word(self, mode):
        bits = self.random.getrandbits
        if mode == "mixed":
            mode = self.random.choice(("even", "low", "high", "quarter", "three"))
        if mode == "even":
            return bits(self.block)
        if mode == "low":
            return bits(self.block) & bits(self.block) & bits(self.block) & bits(self.block) & bits(self.block)
        if mode == "high":
            return bits(self.block) | bits(self.block) | bits(self.block) | bits(self.block) | bits(self.block)
        if mode == "quarter":
            return bits(self.block) & bits(self.block)
        return bits(self.block) | bits(self.block)

    def _bus(self, name):
        if name not in self.buses:
            bits = self.random.getrandbits
            zeros = bits(self.width) & bits(self.width) & ~bits(self.width) & self.mask
            ones = bits(self.width) & bits(self.width) & ~zeros & self.mask
            self.buses[name] = (zeros, ones)
        return self.buses[name]

    def value(self, name):
        if name in self.cache:
            return self.cache[name]
        port = name[5:] if name.startswith("port ") else None
        if port is not None and (port in self.holds or base(port) in self.holds):
            value = self.mask if self.holds.get(port, self.holds.get(base(port))) else 0
        else:
            value = 0
            for offset, mode in enumerate(self.MODES):
                value |= self._word(mode) << (offset * self.block)
            zeros, ones = self._bus(BUS_INDEX.sub("", name))
            value = value & ~zeros | ones
        self.cache[name] = value
        return value


# Patch

class Patcher:
    def __init__(self, start, target, options):
        self.start = start
        self.target = target
        self.options = options
        self.clone = re.compile(options.clone_suffix) if options.clone_suffix else None
        self.taken = set(start.instances) | set(start.drivers) | set(start.loads)
        self.counters = Counter()
        self.nets = []
        self.cells = []
        self.copied = {}
        self.mapped = {}
        self.reused = set()
        self.inputs_count = not options.values_only
        self.forced = set(options.copy or ())
        for path in options.copy_list or ():
            with open(path) as source:
                self.forced.update(line.split("#", 1)[0].strip() for line in source if line.split("#", 1)[0].strip())

    def partner(self, endpoint, target_endpoints):
        if endpoint in target_endpoints:
            return endpoint
        if "/" not in endpoint:
            return None
        instance, pin = endpoint.rsplit("/", 1)
        if self.clone:
            original = self.clone.sub("", instance)
            if f"{original}/{pin}" in target_endpoints:
                return f"{original}/{pin}"
        other = self.target.register_by_key.get(self.start.register_key.get(instance))
        if other is not None and f"{other}/{pin}" in target_endpoints:
            return f"{other}/{pin}"
        return None

    def register_pairs(self):
        """Start register to target register, by name or by RTL name."""
        pairs = {}
        for name, key in self.start.register_key.items():
            if name in self.target.register_key:
                pairs[name] = name
            elif key in self.target.register_by_key:
                pairs[name] = self.target.register_by_key[key]
        return pairs

    def clock_changes(self):
        """Registers whose clock arrives with the other polarity in the target, as
        (register, clock pin, net at that pin). A register on another clock is refused."""
        changes = []
        for name, other in sorted(self.register_pairs().items()):
            pin, source, inverted = self.start.clock_source(name)
            _, target_source, target_inverted = self.target.clock_source(other)
            if pin is None:
                continue
            if source != target_source:
                raise PatchError(f"{name} is clocked from {source} in the start and from {target_source} "
                                 f"in the target; only a change of clock edge is supported")
            if inverted != target_inverted:
                changes.append((name, pin, self.start.resolve(self.start.instances[name][1][pin])))
        return changes

    def compare(self, seed):
        keys = signatures([self.start, self.target], seed, self.options)
        (self.start_keys, _), (self.target_keys, self.target_complements), self.constant_keys = keys
        index = {}
        self.start_support = self.start.supports(index, self.options.holds)
        self.target_support = self.target.supports(index, self.options.holds)
        self.start_endpoints = self.start.endpoints(self.options.ignored)
        self.target_endpoints = self.target.endpoints(self.options.ignored)
        self.pairs = {}
        self.start_only = []
        for endpoint in self.start_endpoints:
            other = self.partner(endpoint, self.target_endpoints)
            if other is None:
                self.start_only.append(endpoint)
            else:
                self.pairs[endpoint] = other
        matched = set(self.pairs.values())
        self.target_only = sorted(e for e in self.target_endpoints if e not in matched)
        self.changed = []
        self.by_support = []
        for endpoint, other in sorted(self.pairs.items()):
            net, target_net = self.start_endpoints[endpoint][2], self.target_endpoints[other][2]
            if self.start_keys[net] != self.target_keys[target_net]:
                self.changed.append(endpoint)
            elif endpoint in self.forced or (self.inputs_count and
                                             self.start_support[net] != self.target_support[target_net]):
                # Same values on every pattern but not the same inputs: we take it as changed,
                # since a condition that random values never meet can lie behind it.
                self.changed.append(endpoint)
                self.by_support.append(endpoint)

    def new_name(self, kind):
        while True:
            self.counters[kind] += 1
            name = f"eco_{kind}_{self.counters[kind]}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    def points(self):
        """Pins to reconnect. Where every load of a buffer's output needs the same new net, we
        reconnect the buffer's input instead, so port, hold and repair buffers stay in place."""
        needed = {}
        for endpoint in self.changed:
            instance, pin, net = self.start_endpoints[endpoint]
            needed[(instance, pin)] = self.target_endpoints[self.pairs[endpoint]][2]
        self.moved = set()
        while True:
            by_net = defaultdict(set)
            for (instance, pin), target_net in needed.items():
                net = self.start.resolve(pin if instance is None else self.start.instances[instance][1][pin])
                by_net[net].add(target_net)
            progress = False
            for net, target_nets in by_net.items():
                loads = self.start.loads[net]
                if len(target_nets) != 1 or any(load not in needed for load in loads):
                    continue
                driver = self.start.drivers.get(net)
                if driver is None or driver[0] is None:
                    continue
                cell = self.start.cell(driver[0])
                if not cell.is_buffer or net in self.start.clock_nets:
                    continue
                source = self.start.instances[driver[0]][1].get(cell.inputs[0])
                if source is None or self.start.resolve(source) in self.start.netlist.port_direction:
                    continue
                target_net = target_nets.pop()
                for load in loads:
                    del needed[load]
                needed[(driver[0], cell.inputs[0])] = target_net
                self.moved.add(driver[0])
                progress = True
            if not progress:
                break
        stuck = sorted(port for instance, port in needed if instance is None)
        if stuck:
            raise PatchError("output ports not driven through a buffer: " + ", ".join(stuck))
        self.needed = needed

    def candidates(self):
        """Best existing net for each signature, leaving out nets fed by a moved buffer."""
        forbidden = set()
        stack = [self.start.resolve(self.start.instances[b][1][self.start.cell(b).outputs[0]]) for b in self.moved]
        while stack:
            net = stack.pop()
            if net in forbidden:
                continue
            forbidden.add(net)
            for instance, pin in self.start.loads[net]:
                if instance is None:
                    continue
                master, pins = self.start.instances[instance]
                if self.start.library[master].kind == "comb":
                    stack += [self.start.resolve(pins[o]) for o in self.start.library[master].outputs if pins.get(o)]
        best = {}
        constants = {}
        for net, value in self.start_keys.items():
            if net in forbidden or net in CONSTANTS:
                continue
            driver = self.start.drivers.get(net)
            if driver is None:
                continue
            instance = driver[0]
            if value in self.constant_keys:
                if instance is not None and self.start.cell(instance).constant is not None:
                    constants.setdefault(self.start.cell(instance).constant, net)
                continue
            cell = self.start.cell(instance) if instance else None
            rank = (net in self.start.clock_nets,
                    net in self.start.netlist.port_direction,
                    bool(cell and cell.is_buffer),
                    self.start.level.get(instance, 0),
                    net)
            # Equal values over the patterns alone can hide a rare difference, so a net is
            # reused only where it also rests on the same registers, ports and memories.
            key = (value, self.start_support[net])
            if key not in best or rank < best[key][0]:
                best[key] = (rank, net)
        self.best = {key: net for key, (rank, net) in best.items()}
        self.constants = constants

    def master_with(self, function_text, fallback):
        if fallback in self.start.library:
            return fallback
        for name, cell in sorted(self.start.library.items()):
            if cell.kind == "comb" and len(cell.functions) == 1 and \
                    next(iter(cell.functions.values())).text.replace(" ", "") == function_text:
                return name
        raise PatchError(f"no cell with function {function_text} among the Liberty cells read")

    def add_cell(self, master, pins):
        name = self.new_name("cell")
        self.cells.append({"name": name, "master": master, "pins": pins})
        return name

    def add_net(self):
        name = self.new_name("net")
        self.nets.append(name)
        return name

    def existing(self, net):
        self.reused.add(net)
        return net

    def realize(self, target_net):
        """Start net carrying the function of a target net, copying target cells where needed."""
        if target_net in self.mapped:
            return self.mapped[target_net]
        support = self.target_support[target_net]
        value = (self.target_keys[target_net], support)
        complement = (self.target_complements[target_net], support)
        if value[0] in self.constant_keys and support == 0:
            constant = self.constant_keys[value[0]]
            if constant not in self.constants:
                master = self.master_with(str(constant), "TIEHIx1_ASAP7_75t_L" if constant else "TIELOx1_ASAP7_75t_L")
                net = self.add_net()
                self.add_cell(master, {self.start.library[master].outputs[0]: net})
                self.constants[constant] = net
                result = net
            else:
                result = self.existing(self.constants[constant])
        elif value in self.best:
            result = self.existing(self.best[value])
        elif complement in self.best:
            master = self.master_with("!A", self.options.inverter)
            cell = self.start.library[master]
            result = self.add_net()
            self.add_cell(master, {cell.inputs[0]: self.existing(self.best[complement]), cell.outputs[0]: result})
        else:
            driver = self.target.drivers.get(target_net)
            if driver is None or driver[0] is None or self.target.cell(driver[0]).kind != "comb":
                source = "undriven" if driver is None else (driver[1] if driver[0] is None else f"{driver[0]}/{driver[1]}")
                raise PatchError(f"no net in the start netlist carries {source}; new registers, ports or memories are not supported")
            instance, pin = driver
            if instance not in self.copied:
                master, pins = self.target.instances[instance]
                entry = {"name": self.new_name("cell"), "master": master, "pins": {}}
                self.copied[instance] = entry
                for input_pin in self.target.library[master].inputs:
                    if pins.get(input_pin) is not None:
                        entry["pins"][input_pin] = self.realize(self.target.resolve(pins[input_pin]))
                self.cells.append(entry)
            entry = self.copied[instance]
            if pin not in entry["pins"]:
                entry["pins"][pin] = self.add_net()
            result = entry["pins"][pin]
        self.mapped[target_net] = result
        return result

    def build(self):
        self.points()
        self.candidates()
        sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
        self.connect = []
        for (instance, pin), target_net in sorted(self.needed.items()):
            self.connect.append({"inst": instance, "pin": pin, "net": self.realize(target_net)})
        self.remove = dead_cells(self.start, self.cells, self.connect)


class Substitution:
    """Branches of an existing signal moved onto its new function.

    A change such as an extra term in an enable shows in the new netlist as a net whose
    function differs from an existing net in a few patterns and rests on the same inputs and
    more. Where the existing net also feeds logic that must not change, only some of its loads
    may move. Each load is tried alone: it moves when that mends some endpoints and breaks none.
    This keeps the start logic downstream of the change, with its sizes and buffers, instead of
    copying it from the new netlist."""

    def __init__(self, patcher, seed):
        self.patcher = patcher
        self.start = patcher.start
        self.target = patcher.target
        stimulus = Stimulus(seed * 1000 + 999, min(patcher.options.patterns, 4096), patcher.options.holds)
        self.mask = stimulus.mask
        self.values = self.start.simulate(stimulus)
        self.target_values = self.target.simulate(stimulus)
        self._operations()
        self._endpoints()

    def _operations(self):
        start = self.start
        self.operations = []
        self.position = {}
        for name in start.order:
            master, pins = start.instances[name]
            cell = start.library[master]
            self.position[name] = len(self.operations)
            for output, function in cell.functions.items():
                if pins.get(output) is None:
                    continue
                inputs = [(pin, start.resolve(pins[pin]) if pins.get(pin) is not None else "1'b0")
                          for pin in function.inputs]
                evaluate = None if cell.is_buffer else function.evaluate
                self.operations.append((name, start.resolve(pins[output]), evaluate, inputs))

    def _endpoints(self):
        patcher = self.patcher
        self.pairs = {}
        self.by_net = defaultdict(list)
        for endpoint, other in patcher.pairs.items():
            instance, pin, net = patcher.start_endpoints[endpoint]
            target_net = patcher.target_endpoints[other][2]
            self.pairs[endpoint] = (instance, pin, net, target_net)
            self.by_net[net].append(endpoint)
        self.wrong = {e for e, (_, _, net, other) in self.pairs.items()
                      if self.values[net] != self.target_values[other]}

    def propagate(self, overrides):
        """Values that change when the given pins see new values, as net to value."""
        changed = {}
        pins = defaultdict(dict)
        for (instance, pin), value in overrides.items():
            pins[instance][pin] = value
        first = min((self.position[i] for i in pins if i in self.position), default=len(self.operations))
        for index in range(first, len(self.operations)):
            instance, output, evaluate, inputs = self.operations[index]
            own = pins.get(instance)
            if own is None and not any(net in changed for _, net in inputs):
                continue
            arguments = []
            for pin, net in inputs:
                if own is not None and pin in own:
                    arguments.append(own[pin])
                else:
                    arguments.append(changed.get(net, self.values.get(net, 0)))
            value = arguments[0] if evaluate is None else evaluate(*arguments, self.mask)
            if value != self.values[output]:
                changed[output] = value
        return changed

    def judge(self, overrides, changed):
        """Endpoints mended and broken by a trial."""
        touched = set()
        for net in changed:
            touched.update(self.by_net.get(net, ()))
        for endpoint, (instance, pin, _, _) in self.pairs.items():
            if (instance, pin) in overrides:
                touched.add(endpoint)
        mended, broken = set(), set()
        for endpoint in touched:
            instance, pin, net, other = self.pairs[endpoint]
            value = overrides.get((instance, pin), changed.get(net, self.values[net]))
            right = value == self.target_values[other]
            if endpoint in self.wrong and right:
                mended.add(endpoint)
            elif endpoint not in self.wrong and not right:
                broken.add(endpoint)
        return mended, broken

    def fan_in(self, design, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.drivers.get(net)
            if not driver or driver[0] is None:
                continue
            master, pins = design.instances[driver[0]]
            cell = design.library[master]
            if cell.kind != "comb":
                continue
            stack += [design.resolve(pins[p]) for p in cell.inputs if pins.get(p) is not None]
        return seen

    def candidates(self, limit_support=12, limit_distance=0.25):
        patcher = self.patcher
        wrong_start = [self.pairs[e][2] for e in self.wrong]
        wrong_target = [self.pairs[e][3] for e in self.wrong]
        start_region = self.fan_in(self.start, wrong_start)
        target_region = self.fan_in(self.target, wrong_target)
        self.region = start_region
        fresh = []
        for net in target_region:
            support = patcher.target_support.get(net, 0)
            if not support or bin(support).count("1") > limit_support:
                continue
            key = (patcher.target_keys[net], support)
            complement = (patcher.target_complements[net], support)
            if key in patcher.best or complement in patcher.best:
                continue
            fresh.append(net)
        found = []
        limit = int(self.mask.bit_length() * limit_distance)
        groups = defaultdict(list)
        for net in start_region:
            if net in CONSTANTS or net in self.start.clock_nets:
                continue
            support = patcher.start_support.get(net, 0)
            if support and bin(support).count("1") < limit_support:
                groups[support].append(net)
        for target_net in fresh:
            target_support = patcher.target_support[target_net]
            new = self.target_values[target_net]
            for support, nets in groups.items():
                if support & ~target_support or support == target_support:
                    continue
                for net in nets:
                    value = self.values[net]
                    for inverted in (0, 1):
                        distance = bin(value ^ new ^ (self.mask if inverted else 0)).count("1")
                        if 0 < distance <= limit:
                            found.append((distance, net, target_net, inverted))
        found.sort(key=lambda f: (f[0], f[1], f[2]))
        print(f"substitution: {len(fresh)} new functions, {sum(len(n) for n in groups.values())} existing nets, "
              f"{len(found)} pairs", file=sys.stderr)
        return found

    def branch(self, net):
        """Nets that carry the value of net or its complement through buffers and inverters,
        with the polarity of each, and the loads beyond them."""
        value = self.values[net]
        support = self.patcher.start_support[net]
        members = {net: 0}
        stack = [net]
        loads = []
        while stack:
            current = stack.pop()
            for instance, pin in self.start.loads.get(current, ()):
                if instance is None:
                    continue
                master, pins = self.start.instances[instance]
                cell = self.start.library[master]
                if cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1 \
                        and pins.get(cell.outputs[0]) is not None:
                    output = self.start.resolve(pins[cell.outputs[0]])
                    if output not in self.start.clock_nets and self.patcher.start_support.get(output) == support \
                            and self.values[output] in (value, value ^ self.mask):
                        if output not in members:
                            members[output] = 0 if self.values[output] == value else 1
                            stack.append(output)
                        continue
                if cell.kind == "comb" or base(pin) in cell.data_pins:
                    loads.append((instance, pin, members[current]))
        return loads

    def run(self, limit_pairs=400):
        moves = []
        tried = set()
        began = time.time()
        trials = 0
        for distance, net, target_net, inverted in self.candidates()[:limit_pairs]:
            if not self.wrong:
                break
            if (net, target_net) in tried or net not in self.values:
                continue
            tried.add((net, target_net))
            new = self.target_values[target_net] ^ (self.mask if inverted else 0)
            for instance, pin, polarity in self.branch(net):
                master, pins = self.start.instances[instance]
                cell = self.start.library[master]
                if cell.kind == "comb" and not any(
                        pins.get(o) is not None and self.start.resolve(pins[o]) in self.region for o in cell.outputs):
                    continue
                if (instance, pin, polarity, target_net, inverted) in tried:
                    continue
                tried.add((instance, pin, polarity, target_net, inverted))
                value = new ^ (self.mask if polarity else 0)
                overrides = {(instance, pin): value}
                changed = self.propagate(overrides)
                trials += 1
                mended, broken = self.judge(overrides, changed)
                if mended and not broken:
                    moves.append((instance, pin, target_net, inverted ^ polarity))
                    self.values.update(changed)
                    self.wrong -= mended
        print(f"substitution: {trials} trials, {len(moves)} moves, {len(self.wrong)} endpoints left, "
              f"{time.time() - began:.1f} s", file=sys.stderr)
        return moves


def substitute_then_copy(patcher, start, target, library, options):
    """Branch moves first, then copies of the new netlist's logic for what they leave."""
    endpoints = list(patcher.changed)
    moves = []
    if options.substitute and patcher.changed:
        patcher.moved = set()
        patcher.candidates()
        moves = Substitution(patcher, options.seed).run()
    first = {"nets": [], "cells": [], "connect": [], "remove": [], "endpoints": []}
    if moves:
        inverters = {}
        for instance, pin, target_net, inverted in moves:
            net = patcher.realize(target_net)
            if inverted:
                if net not in inverters:
                    master = patcher.master_with("!A", options.inverter)
                    cell = start.library[master]
                    inverters[net] = patcher.add_net()
                    patcher.add_cell(master, {cell.inputs[0]: net, cell.outputs[0]: inverters[net]})
                net = inverters[net]
            first["connect"].append({"inst": instance, "pin": pin, "net": net})
        first["nets"], first["cells"] = list(patcher.nets), list(patcher.cells)
        patcher.moves = moves
    else:
        patcher.moves = []
    middle = Design(start.netlist, library, patched_instances(start, first))
    rest = Patcher(middle, target, options)
    rest.taken |= set(start.instances) | set(start.drivers) | set(start.loads)
    rest.counters = Counter(patcher.counters)
    # Branch moves leave the inputs of the logic beyond them as they were, so from here an
    # endpoint counts as changed by its values alone, and the equivalence proof of the
    # patched netlist decides.
    rest.inputs_count = not moves and not options.values_only
    rest.compare(options.seed + 1)
    print(f"copy: {len(rest.changed)} endpoints, {len(rest.by_support)} of them by their inputs alone",
          file=sys.stderr)
    for endpoint in rest.changed:
        print(f"  {endpoint}{' (inputs)' if endpoint in rest.by_support else ''}", file=sys.stderr)
    rest.build()
    connect = {(c["inst"], c["pin"]): c for c in first["connect"]}
    for c in rest.connect:
        connect[(c["inst"], c["pin"])] = c
    cells = first["cells"] + rest.cells
    connect = [connect[k] for k in sorted(connect)]
    remove = dead_cells(start, cells, connect)
    gone = set(remove)
    connect = [c for c in connect if c["inst"] not in gone]
    patcher.reused |= rest.reused
    patcher.second = rest
    return {"nets": first["nets"] + rest.nets, "cells": cells, "connect": connect,
            "remove": remove, "endpoints": endpoints}


def patched_instances(start, patch):
    instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    for name in patch["remove"]:
        if name not in instances:
            raise PatchError(f"patch removes unknown instance {name}")
        del instances[name]
    for entry in patch["connect"]:
        if entry["inst"] not in instances or (entry["pin"] not in instances[entry["inst"]][1] and
                                              entry["pin"] not in start.library[instances[entry["inst"]][0]].direction):
            raise PatchError(f"patch connects unknown pin {entry['inst']}/{entry['pin']}")
        instances[entry["inst"]][1][entry["pin"]] = entry["net"]
    for cell in patch["cells"]:
        if cell["name"] in instances:
            raise PatchError(f"patch adds an instance that exists: {cell['name']}")
        instances[cell["name"]] = (cell["master"], dict(cell["pins"]))
    return instances


def dead_cells(start, cells, connect):
    """Cells whose outputs lose every load once the endpoints are reconnected."""
    loads = Counter()
    for net, users in start.loads.items():
        loads[net] = len(users)
    for cell in cells:
        for pin, net in cell["pins"].items():
            if start.library[cell["master"]].direction[pin] == "input":
                loads[net] += 1
    freed = []
    for entry in connect:
        old = start.resolve(start.instances[entry["inst"]][1][entry["pin"]])
        loads[old] -= 1
        loads[entry["net"]] += 1
        freed.append(old)
    ports = set(start.resolve(p) for p in start.netlist.port_direction)
    removed = []
    gone = set()
    while freed:
        net = freed.pop()
        if loads[net] > 0 or net in ports or net in start.clock_nets:
            continue
        driver = start.drivers.get(net)
        if driver is None or driver[0] is None or driver[0] in gone:
            continue
        master, pins = start.instances[driver[0]]
        cell = start.library[master]
        if cell.kind != "comb":
            continue
        outputs = [start.resolve(pins[p]) for p in cell.outputs if pins.get(p)]
        inputs = [start.resolve(pins[p]) for p in cell.inputs if pins.get(p)]
        if any(loads[o] > 0 or o in ports or o in start.clock_nets for o in outputs):
            continue
        if any(n in ports for n in inputs):
            continue
        gone.add(driver[0])
        removed.append(driver[0])
        for net in inputs:
            loads[net] -= 1
            freed.append(net)
    return sorted(removed)


def invert_clocks(patcher, patch, options):
    """One clock inverter for each leaf net that feeds registers whose clock edge changes.
    It joins that leaf beside its registers, which move onto it and keep their places."""
    changes = patcher.clock_changes()
    by_net = defaultdict(list)
    for name, pin, net in changes:
        by_net[net].append((name, pin))
    cell = patcher.start.library[options.clock_inverter]
    connect = {(c["inst"], c["pin"]): c for c in patch["connect"]}
    for net, sinks in sorted(by_net.items()):
        output = patcher.new_name("clock_net")
        name = patcher.new_name("clock_cell")
        patch["nets"].append(output)
        patch["cells"].append({"name": name, "master": options.clock_inverter,
                               "pins": {cell.inputs[0]: net, cell.outputs[0]: output}})
        patch["clock_cells"].append(name)
        patch["places"][name] = sorted(register for register, _ in sinks)
        for register, pin in sinks:
            connect[(register, pin)] = {"inst": register, "pin": pin, "net": output}
            patch["reclocked"][register] = {"cell": name, "leaf": net}
    patch["connect"] = [connect[key] for key in sorted(connect)]
    return len(changes)


def port_path(design, net, port):
    """Loads of a net from which the output port is reached through combinational cells."""
    target = design.resolve(port)
    found = []
    for instance, pin in design.loads.get(net, ()):
        stack = [instance]
        seen = set()
        while stack:
            load = stack.pop()
            if load is None:
                continue
            if load in seen:
                continue
            seen.add(load)
            master, pins = design.instances[load]
            cell = design.library[master]
            if cell.kind != "comb":
                continue
            outputs = {design.resolve(pins[o]) for o in cell.outputs if pins.get(o) is not None}
            if target in outputs:
                found.append((instance, pin))
                break
            for output in outputs:
                stack += [other for other, _ in design.loads.get(output, ())]
    return found


def repeater(design, instance):
    """Whether a cell is a buffer (0) or an inverter (1), or None for any other cell."""
    master, pins = design.instances[instance]
    cell = design.library[master]
    if cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.functions) != 1:
        return None
    function = next(iter(cell.functions.values()))
    low, high = function.bit(**{cell.inputs[0]: 0}), function.bit(**{cell.inputs[0]: 1})
    return None if low == high else low


def isolate_port_registers(patcher, patch, options, names):
    """Loads of a port register's output off the way to its port move onto a new gate, so
    that the register drives the way to its port alone. Where that way starts with a buffer
    or an inverter, the new gate of the same kind hangs on its output beside it, which keeps
    the register's own load as it was; otherwise a buffer goes beside the register."""
    start = patcher.start
    patched = Design(start.netlist, start.library, patched_instances(start, patch))
    connect = {(c["inst"], c["pin"]): c for c in patch["connect"]}
    by_cell = {c["name"]: c for c in patch["cells"]}
    moved = []
    for line in names:
        wanted, port = line.split()
        register = wanted if wanted in start.instances else start.register_by_key.get(wanted)
        if register is None or register not in patched.instances:
            raise PatchError(f"no register {wanted} in the start netlist")
        if start.netlist.port_direction.get(port) != "output":
            raise PatchError(f"no output port {port}")
        master, pins = patched.instances[register]
        outputs = [patched.resolve(pins[p]) for p in patched.library[master].outputs if pins.get(p)]
        for net in outputs:
            path = port_path(patched, net, port)
            if not path:
                raise PatchError(f"{register} does not drive {port} through combinational cells")
            others = [load for load in patched.loads.get(net, ()) if load not in path and load[0] is not None]
            if not others:
                continue
            source, beside, master = net, register, options.port_buffer
            stage = path[0][0] if len(path) == 1 else None
            kind = repeater(patched, stage) if stage is not None else None
            if kind is not None:
                stage_master, stage_pins = patched.instances[stage]
                source = patched.resolve(stage_pins[patched.library[stage_master].outputs[0]])
                beside, master = stage, options.inverter if kind else options.port_buffer
            cell = start.library[master]
            output = patcher.new_name("port_net")
            name = patcher.new_name("port_cell")
            patch["nets"].append(output)
            patch["cells"].append({"name": name, "master": master,
                                   "pins": {cell.inputs[0]: source, cell.outputs[0]: output}})
            patch["places"][name] = [beside]
            for instance, pin in sorted(others):
                if instance in by_cell:
                    by_cell[instance]["pins"][pin] = output
                else:
                    connect[(instance, pin)] = {"inst": instance, "pin": pin, "net": output}
                moved.append(f"{instance}/{pin}")
    patch["connect"] = [connect[key] for key in sorted(connect)]
    return moved


def signatures(designs, seed, options):
    """Per design, a hash of every net's values over all rounds, and one of the complements.
    The constant keys map the hash of an all-zero or all-one net to 0 or 1."""
    keys = [({}, {}) for _ in designs]
    zero = one = 0
    for round_number in range(options.rounds):
        stimulus = Stimulus(seed * 1000 + round_number, options.patterns, options.holds)
        mask = stimulus.mask
        zero, one = hash((zero, 0)), hash((one, mask))
        for design, (direct, complement) in zip(designs, keys):
            for net, value in design.simulate(stimulus).items():
                direct[net] = hash((direct.get(net, 0), value))
                if design is designs[-1]:
                    complement[net] = hash((complement.get(net, 0), value ^ mask))
    return keys[0], keys[1], {zero: 0, one: 1}


def verify(start, target, patch, options, seed):
    """Simulate the patched start netlist against the target with fresh values."""
    patched = Design(start.netlist, start.library, patched_instances(start, patch))
    checker = Patcher(patched, target, options)
    target_endpoints = target.endpoints(options.ignored)
    pairs = []
    for endpoint, (_, _, net) in patched.endpoints(options.ignored).items():
        other = checker.partner(endpoint, target_endpoints)
        if other is not None:
            pairs.append((endpoint, net, target_endpoints[other][2]))
    failures = set()
    for round_number in range(options.rounds):
        stimulus = Stimulus(seed * 1000 + round_number, options.patterns, options.holds)
        patched_values = patched.simulate(stimulus)
        target_values = target.simulate(stimulus)
        failures.update(e for e, net, other in pairs if patched_values[net] != target_values[other])
    registers = checker.register_pairs()
    for name, other in registers.items():
        pin, source, inverted = patched.clock_source(name)
        if pin is not None and (source, inverted) != target.clock_source(other)[1:]:
            failures.add(f"{name}/{pin}")
    return len(pairs) + len(registers), sorted(failures), patched


# Metal-only patches

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")


def read_places(path):
    """Centre of every placed component of a DEF, in um."""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise PatchError(f"{path}: no UNITS line or COMPONENTS section")
    dbu = float(units.group(1))
    places = {}
    for statement in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if found:
            places[found.group(1).replace("\\", "")] = (int(found.group(2)) / dbu, int(found.group(3)) / dbu)
    if not places:
        raise PatchError(f"{path}: no placed components")
    return places


def masks_of(count):
    """Bit-parallel values of count inputs over all their patterns, and the all-ones mask."""
    patterns = 1 << count
    return [sum(1 << p for p in range(patterns) if p >> i & 1) for i in range(count)], (1 << patterns) - 1


def truth_table(cell, sources, count):
    """Output of a one-output cell over every value of count inputs, each of its pins fed by
    an input index or the constant 0 or 1."""
    masks, full = masks_of(count)
    function = next(iter(cell.functions.values()))
    values = [full if sources[name] == 1 else 0 if sources[name] == 0 else masks[sources[name][1]]
              for name in function.inputs]
    return function.evaluate(*values, full) & full


def table_forms(library, kinds, wanted, count):
    """Ways to build a function of count inputs from one spare: its kind, the source of each
    of its inputs (an input of the function or a constant), and whether its output needs
    an inverter behind it."""
    full = (1 << (1 << count)) - 1
    forms = []
    for kind, master in kinds.items():
        spare = library[master]
        if spare.kind != "comb" or len(spare.functions) != 1 or not spare.inputs:
            continue
        for picks in product([("in", i) for i in range(count)] + [0, 1], repeat=len(spare.inputs)):
            inputs = [pick for pick in picks if pick not in (0, 1)]
            if len(set(inputs)) != len(inputs):
                continue
            table = truth_table(spare, dict(zip(spare.inputs, picks)), count)
            if table in (wanted, full ^ wanted):
                forms.append((kind, dict(zip(spare.inputs, picks)), table != wanted))
    return forms


def cofactor(table, count, index, value):
    """Function of the other count - 1 inputs with input index held at value."""
    result = 0
    position = 0
    for pattern in range(1 << count):
        if (pattern >> index & 1) == value:
            result |= (table >> pattern & 1) << position
            position += 1
    return result


def depends(table, count, index):
    return cofactor(table, count, index, 0) != cofactor(table, count, index, 1)


def project(table, count, keep):
    """Function of the inputs in keep, the others held at 0 (on which it does not depend)."""
    result = 0
    for pattern in range(1 << len(keep)):
        full = sum((pattern >> position & 1) << index for position, index in enumerate(keep))
        result |= (table >> full & 1) << pattern
    return result


def split(table, count):
    """A disjoint decomposition f = g(S) op h(T): the operator, the inputs of S and T, and the
    tables of g and h, or None."""
    for chosen in range(1, 1 << (count - 1)):
        first = [i for i in range(count) if chosen >> i & 1]
        second = [i for i in range(count) if not chosen >> i & 1]
        rows = 1 << len(first)
        columns = 1 << len(second)
        value = {}
        for pattern in range(1 << count):
            row = sum((pattern >> index & 1) << position for position, index in enumerate(first))
            column = sum((pattern >> index & 1) << position for position, index in enumerate(second))
            value[row, column] = table >> pattern & 1
        for operator in ("and", "or", "xor"):
            if operator == "xor":
                g = [value[row, 0] for row in range(rows)]
                h = [value[0, column] ^ value[0, 0] for column in range(columns)]
                combine = int.__xor__
            elif operator == "and":
                g = [int(any(value[row, column] for column in range(columns))) for row in range(rows)]
                h = [int(any(value[row, column] for row in range(rows))) for column in range(columns)]
                combine = int.__and__
            else:
                g = [int(all(value[row, column] for column in range(columns))) for row in range(rows)]
                h = [int(all(value[row, column] for row in range(rows))) for column in range(columns)]
                combine = int.__or__
            if all(value[row, column] == combine(g[row], h[column]) for row in range(rows) for column in range(columns)):
                return (operator, first, second, sum(bit << i for i, bit in enumerate(g)),
                        sum(bit << i for i, bit in enumerate(h)))
    return None


GATES = {"and": 0b1000, "or": 0b1110, "xor": 0b0110, "not": 0b01}


def plan(patcher, library, kinds, table, inputs, output, name):
    """Gates that compute a function of the nets in inputs onto output, each of them one
    spare with at most an inverter behind it: the function itself if a spare builds it,
    else a disjoint split into two smaller functions, else a split on its first input."""
    keep = [i for i in range(len(inputs)) if depends(table, len(inputs), i)]
    if not keep:
        raise PatchError(f"{name} is constant, which a tie change gives, not a gate")
    if len(keep) < len(inputs):
        table, inputs = project(table, len(inputs), keep), [inputs[i] for i in keep]
    if len(inputs) <= 4 and table_forms(library, kinds, table, len(inputs)):
        return [{"name": name, "table": table, "inputs": inputs, "output": output}]

    def part(sub_table, sub_inputs, label):
        if len(sub_inputs) == 1 and sub_table == 0b10:
            return sub_inputs[0], []
        net = patcher.add_net()
        return net, plan(patcher, library, kinds, sub_table, sub_inputs, net, f"{name}_{label}")

    found = split(table, len(inputs))
    if found:
        operator, first, second, g, h = found
        g_net, g_gates = part(g, [inputs[i] for i in first], "g")
        h_net, h_gates = part(h, [inputs[i] for i in second], "h")
        return [{"name": name, "table": GATES[operator], "inputs": [g_net, h_net], "output": output}] + g_gates + h_gates
    count = len(inputs)
    high_net, high_gates = part(cofactor(table, count, 0, 1), inputs[1:], "1")
    low_net, low_gates = part(cofactor(table, count, 0, 0), inputs[1:], "0")
    select = patcher.add_net()
    picked = patcher.add_net()
    held = patcher.add_net()
    return ([{"name": f"{name}_s", "table": GATES["not"], "inputs": [inputs[0]], "output": select},
             {"name": f"{name}_p", "table": GATES["and"], "inputs": [inputs[0], high_net], "output": picked},
             {"name": f"{name}_q", "table": GATES["and"], "inputs": [select, low_net], "output": held},
             {"name": name, "table": GATES["or"], "inputs": [picked, held], "output": output}]
            + high_gates + low_gates)


def unused_spares(start, kinds):
    """Spare cells whose inputs, the clock aside, are all still on their group's tie net, by kind."""
    free = defaultdict(list)
    for name, (master, pins) in start.instances.items():
        found = SPARE.match(name)
        if not found or found.group(2) not in kinds or kinds[found.group(2)] != master:
            continue
        low = f"spare_g{found.group(1)}_low"
        cell = start.library[master]
        tied = [pin for pin in cell.inputs if pin not in cell.clock_pins]
        if all(start.resolve(pins.get(pin) or low) == low for pin in tied) and \
                not any(pins.get(pin) for pin in cell.outputs):
            free[found.group(2)].append(name)
    return free


def read_hand(path):
    """A hand-written part of a patch: new nets and pin connections of start cells and spares."""
    try:
        with open(path) as source:
            hand = json.load(source)
    except (OSError, ValueError) as error:
        raise PatchError(f"{path}: {error}")
    if not isinstance(hand.get("nets"), list) or not isinstance(hand.get("connect"), list) or not hand["connect"]:
        raise PatchError(f"{path}: a hand patch needs the lists nets and connect")
    for entry in hand["connect"]:
        if set(entry) != {"inst", "pin", "net"}:
            raise PatchError(f"{path}: a connection needs inst, pin and net alone: {entry}")
    hand.update(cells=[], remove=[])
    return hand


def merge_hand(patch, hand, start):
    """The hand part joined to the built patch. Both may not touch the same pin or name the same net."""
    pins = {(entry["inst"], entry["pin"]) for entry in hand["connect"]}
    both = [f"{inst}/{pin}" for inst, pin in ((e["inst"], e["pin"]) for e in patch["connect"]) if (inst, pin) in pins]
    if both:
        raise PatchError(f"the built patch and the hand part both connect {both[0]}")
    clash = sorted(set(hand["nets"]) & set(patch["nets"]))
    if clash:
        raise PatchError(f"the built patch and the hand part both add the net {clash[0]}")
    merged = dict(patch)
    merged["nets"] = hand["nets"] + patch["nets"]
    merged["connect"] = hand["connect"] + patch["connect"]
    touched = {entry["inst"] for entry in hand["connect"]}
    endpoints = []
    for inst in sorted(touched):
        if inst in start.instances and start.cell(inst).kind == "flop":
            endpoints += [f"{inst}/{entry['pin']}" for entry in hand["connect"] if entry["inst"] == inst]
    merged["endpoints"] = endpoints + [e for e in patch["endpoints"] if e not in endpoints]
    spares = [{"cell": inst, "master": start.instances[inst][0], "spare": inst, "inverter": None, "distance": 0.0,
               "hand": True} for inst in sorted(touched) if SPARE.match(inst)]
    merged["spares"] = spares + patch.get("spares", [])
    merged["hand"] = len(hand["connect"])
    return merged


def check_metal_only(start, patch):
    """Refuse a patch that would add, remove, resize or move a cell, or wire a spare that
    is already in use. Only pins of existing cells may change their nets."""
    problems = []
    for key, verb in (("cells", "add"), ("clock_cells", "add"), ("remove", "remove")):
        names = [entry["name"] if isinstance(entry, dict) else entry for entry in patch.get(key, [])]
        if names:
            problems.append(f"would {verb} {len(names)} cells, such as {names[0]}")
    if patch.get("places"):
        problems.append(f"would place {len(patch['places'])} cells, such as {sorted(patch['places'])[0]}")
    resized = [entry for entry in patch.get("connect", []) if entry["inst"] in start.instances
               and entry["pin"] not in start.library[start.instances[entry["inst"]][0]].direction]
    unknown = [entry for entry in patch.get("connect", []) if entry["inst"] not in start.instances]
    if resized:
        problems.append(f"would resize {len(resized)} cells, such as {resized[0]['inst']} for a pin {resized[0]['pin']}")
    if unknown:
        problems.append(f"would wire {len(unknown)} pins of cells that the start lacks, such as {unknown[0]['inst']}")
    free = {name for names in unused_spares(start, {SPARE.match(name).group(2): master
                                                    for name, (master, _) in start.instances.items()
                                                    if SPARE.match(name)}).values() for name in names}
    taken = sorted({entry["inst"] for entry in patch.get("connect", []) if SPARE.match(entry["inst"])
                    and entry["inst"] in start.instances and entry["inst"] not in free
                    and not SPARE.match(entry["inst"]).group(2).startswith("tie")})
    if taken:
        problems.append(f"would rewire {len(taken)} spares already in use, such as {taken[0]}")
    if problems:
        raise PatchError("not a metal-only patch: it " + "; it ".join(problems))


def metal_only(patcher, patch, kinds, places):
    """Every new cell of the patch onto unused spares nearest its other cells. The patch then
    adds, removes and resizes nothing: start cells that lose their loads stay where they are."""
    start = patcher.start
    library = start.library
    if patch.get("clock_cells"):
        raise PatchError("a metal-only patch cannot add clock inverters: " + ", ".join(patch["clock_cells"]))
    free = unused_spares(start, kinds)
    if not free:
        raise PatchError("the start netlist has no unused spare cells")
    inverters = [kind for kind, master in kinds.items()
                 if library[master].kind == "comb" and len(library[master].inputs) == 1
                 and truth_table(library[master], {library[master].inputs[0]: ("in", 0)}, 1) == GATES["not"]]

    # Each new cell as a function of its distinct input nets, and the gates that spares build
    gates = []
    for cell in patch["cells"]:
        master = library[cell["master"]]
        if master.kind != "comb" or len(master.functions) != 1:
            raise PatchError(f"{cell['name']} ({cell['master']}) is no gate that spares can build")
        inputs = []
        sources = {}
        for pin in master.inputs:
            net = cell["pins"].get(pin)
            if net in CONSTANTS:
                sources[pin] = CONSTANTS[net]
                continue
            if net not in inputs:
                inputs.append(net)
            sources[pin] = ("in", inputs.index(net))
        table = truth_table(master, sources, len(inputs))
        parts = plan(patcher, library, kinds, table, inputs, cell["pins"][master.outputs[0]], cell["name"])
        for part in parts:
            part["master"] = cell["master"]
        gates += parts
        if len(parts) > 1:
            print(f"metal only: {cell['name']} ({cell['master']}) built from {len(parts)} gates", file=sys.stderr)
    patch["nets"] = patch["nets"] + [net for net in patcher.nets if net not in patch["nets"]]

    # Where each gate wants to be: the centre of the start cells on its nets, or of gates placed so
    members = defaultdict(list)
    for name, (master, pins) in start.instances.items():
        for net in pins.values():
            if net:
                members[start.resolve(net)].append(name)
    nets_of = {node["name"]: set(node["inputs"]) | {node["output"]} for node in gates}
    wanted = {}
    for _ in range(len(gates) + 1):
        for node in gates:
            name = node["name"]
            if name in wanted:
                continue
            points = [places[other] for net in nets_of[name] if net not in CONSTANTS
                      for other in members.get(start.resolve(net), []) if other in places]
            points += [wanted[other] for other in wanted if nets_of[other] & nets_of[name]]
            if points:
                wanted[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    missing = sorted(set(nets_of) - set(wanted))
    if missing:
        raise PatchError(f"new cells with no placed neighbour: {', '.join(missing[:5])}")

    highs = {}
    mapping = []
    connect = {(c["inst"], c["pin"]): c for c in patch["connect"]}

    def wire(inst, pin, net):
        connect[(inst, pin)] = {"inst": inst, "pin": pin, "net": net}

    def constant(group, value):
        if value == 0:
            return f"spare_g{group}_low"
        if group not in highs:
            highs[group] = f"spare_g{group}_high"
            patch["nets"].append(highs[group])
            wire(f"spare_g{group}_tiehi_0", "H", highs[group])
        return highs[group]

    def nearest(kind, point):
        return min(free.get(kind) or [None], key=lambda n: math.dist(places[n], point) if n else 0)

    # The nearest way to build each gate. A tied input counts as 1 um and a second spare for an
    # inverter as 5 um, so that at equal distance the plain form wins.
    for node in gates:
        point = wanted[node["name"]]
        forms = table_forms(library, kinds, node["table"], len(node["inputs"]))
        if not forms:
            raise PatchError(f"no spare kind implements {node['name']} (of {node['master']})")
        chosen = None
        best = math.inf
        for kind, sources, inverted in forms:
            spare = nearest(kind, point)
            if spare is None:
                continue
            cost = math.dist(places[spare], point) + sum(1 for source in sources.values() if source in (0, 1))
            inverter = None
            if inverted:
                inverter = min((n for k in inverters for n in free.get(k, []) if n != spare), default=None,
                               key=lambda n: math.dist(places[n], places[spare]))
                if inverter is None:
                    continue
                cost += 5 + math.dist(places[inverter], places[spare])
            if cost < best:
                best = cost
                chosen = (kind, sources, spare, inverter)
        if chosen is None:
            raise PatchError(f"no unused spare left for {node['name']} ({node['master']})")
        kind, sources, spare, inverter = chosen
        free[kind].remove(spare)
        if inverter:
            free[SPARE.match(inverter).group(2)].remove(inverter)
        group = SPARE.match(spare).group(1)
        spare_cell = library[kinds[kind]]
        for pin, source in sources.items():
            wire(spare, pin, constant(group, source) if source in (0, 1) else node["inputs"][source[1]])
        if inverter:
            middle = patcher.new_name("spare_net")
            patch["nets"].append(middle)
            inverter_cell = library[start.instances[inverter][0]]
            wire(spare, spare_cell.outputs[0], middle)
            wire(inverter, inverter_cell.inputs[0], middle)
            wire(inverter, inverter_cell.outputs[0], node["output"])
        else:
            wire(spare, spare_cell.outputs[0], node["output"])
        mapping.append({"cell": node["name"], "master": node["master"], "spare": spare, "inverter": inverter,
                        "distance": round(math.dist(places[spare], point), 2)})

    patch["connect"] = [connect[key] for key in sorted(connect)]
    patch["left"] = patch["remove"]
    patch["remove"] = []
    patch["cells"] = []
    patch["spares"] = mapping
    return mapping


# Output

def verilog_name(net, vectors):
    if net in CONSTANTS or IDENTIFIER.fullmatch(net):
        return net
    match = BIT_SELECT.fullmatch(net)
    if match and match.group(1) in vectors:
        return net
    return "\\" + net + " "


def instance_text(name, master, raw, vectors):
    connections = []
    for pin, bits in raw:
        if not bits:
            connections.append(f".{pin}()")
        elif len(bits) == 1:
            connections.append(f".{pin}({verilog_name(bits[0], vectors)})")
        else:
            connections.append(f".{pin}({{" + ",\n    ".join(verilog_name(b, vectors) for b in bits) + "})")
    return f"{master} {verilog_name(name, vectors)} (" + ",\n    ".join(connections) + ");"


def raw_pins(cell, pins, order=None):
    """Bit lists per pin, in the given pin order, from a pin-bit map."""
    names = order or [p for p in cell.direction if any(base(k) == p for k in pins)]
    raw = []
    for pin in names:
        width = cell.width.get(pin)
        if width:
            raw.append((pin, [pins.get(f"{pin}[{bit}]") for bit in reversed(range(width))]))
        else:
            raw.append((pin, [] if pins.get(pin) is None else [pins[pin]]))
    return raw


def line_span(text, span):
    start, end = span
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "":
        start = line_start
    if text.startswith("\n", end):
        end += 1
    return start, end


def write_netlist(path, start, patch, patched):
    netlist = start.netlist
    text = netlist.text
    vectors = netlist.vectors
    edits = []
    for name in patch["remove"]:
        edits.append((*line_span(text, netlist.spans[name]), ""))
    touched = sorted({entry["inst"] for entry in patch["connect"]})
    for name in touched:
        master, pins = patched.instances[name]
        order = [pin for pin, _ in netlist.instances[name][1]]
        order += [pin for pin in start.library[master].direction if pin not in order and pin in pins]
        body = instance_text(name, master, raw_pins(start.library[master], pins, order), vectors)
        edits.append((*netlist.spans[name], body))
    used = set()
    for master, pins in patched.instances.values():
        used.update(patched.resolve(n) for n in pins.values() if n)
    freed = {start.resolve(net) for name in patch["remove"] for pin, net in start.instances[name][1].items()
             if net and base(pin) in start.cell(name).outputs}
    for net, span in netlist.wire_spans.items():
        if net in freed and net not in used and net not in netlist.port_direction:
            edits.append((*line_span(text, span), ""))
    anchor = netlist.last_wire_end or netlist.first_instance_start
    declarations = "".join(f"\n wire {verilog_name(n, vectors)};" for n in patch["nets"])
    edits.append((anchor, anchor, declarations))
    additions = "".join(
        " " + instance_text(c["name"], c["master"], raw_pins(start.library[c["master"]], c["pins"]), vectors) + "\n"
        for c in patch["cells"])
    edits.append((netlist.endmodule, netlist.endmodule, additions))
    pieces = []
    position = 0
    for begin, end, replacement in sorted(edits, key=lambda e: (e[0], e[1])):
        if begin < position:
            raise PatchError("overlapping netlist edits")
        pieces.append(text[position:begin])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(path, "w") as output:
        output.write("".join(pieces))


def write_tcl(path, patch):
    """The patch as Tcl lists, for the layout step."""
    def quoted(name):
        if any(c in name for c in "{}\\"):
            raise PatchError(f"name {name!r} cannot be written as a Tcl word")
        return "{" + name + "}"

    lines = ["# Functional ECO patch, written by scripts/eco_patch.py", ""]
    lines.append("set patch_nets {")
    lines += [f"  {quoted(n)}" for n in patch["nets"]]
    lines.append("}")
    lines.append("set patch_cells {")
    for cell in patch["cells"]:
        pins = " ".join(f"{pin} {quoted(net)}" for pin, net in cell["pins"].items())
        lines.append(f"  {{{quoted(cell['name'])} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_connect {")
    lines += [f"  {{{quoted(c['inst'])} {c['pin']} {quoted(c['net'])}}}" for c in patch["connect"]]
    lines.append("}")
    lines.append("set patch_remove {")
    lines += [f"  {quoted(n)}" for n in patch["remove"]]
    lines.append("}")
    lines.append("set patch_clock_cells {")
    lines += [f"  {quoted(n)}" for n in patch.get("clock_cells", [])]
    lines.append("}")
    lines.append("set patch_places {")
    for name, beside in sorted(patch.get("places", {}).items()):
        lines.append(f"  {quoted(name)} {{{' '.join(quoted(n) for n in beside)}}}")
    lines.append("}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


FROZEN_KEEP = ("pins", "pin_order", "outline", "clock_tree", "placement")


def write_frozen(path, patch, start_layout, release, start_release):
    """Sign-off's frozen section: the start layout, what stays, and the start cells that the
    patch changes, each with its reason."""
    reasons = []
    if patch["remove"] or not patch.get("reclocked"):
        reasons.append(f"combinational cells of the release {start_release} layout whose function the release "
                       f"{release} RTL changes: the patch replaces them and nothing else loads their outputs")
    if patch.get("reclocked"):
        reasons.append(f"registers whose clock edge the release {release} RTL changes: each keeps its place and "
                       "its data logic and moves onto a new clock inverter that joins its own leaf; "
                       "those inverters, which the clock tree counts as added")
    lines = ["# Written by scripts/eco_patch.py (make eco-frozen) from the patch of the ECO; do not edit.",
             "[frozen]",
             f'start = "{start_layout}"',
             "keep = [" + ", ".join(f'"{k}"' for k in FROZEN_KEEP) + "]",
             f'reason = "{"; ".join(reasons)}"',
             "except = ["]
    lines += [f'  "{name}",  # replaced' for name in patch["remove"]]
    for name, change in sorted(patch.get("reclocked", {}).items()):
        lines.append(f'  "{name}",  # clock edge: on {change["cell"]} from {change["leaf"]}')
    for name in patch.get("clock_cells", []):
        served = [change for change in patch["reclocked"].values() if change["cell"] == name]
        leaf, registers = served[0]["leaf"], len(served)
        lines.append(f'  "{name}",  # clock inverter on {leaf} for {registers} of these registers')
    lines.append("]")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def group_of(endpoint, design):
    if "/" not in endpoint:
        return "primary output", "ports"
    instance = endpoint.rsplit("/", 1)[0]
    kind = {"flop": "register data", "latch": "latch data", "gate": "clock-gate enable",
            "macro": "macro input"}[design.cell(instance).kind]
    return kind, instance.split(".", 1)[0]


def write_report(path, patcher, patch, seconds, check):
    lines = [f"changed endpoints: {len(patch['endpoints'])}"]
    if not patcher.options.check_patch:
        lines.append(f"  equal on every pattern but resting on other inputs: {len(patcher.by_support)}")
    kinds = Counter()
    units = Counter()
    for endpoint in patch["endpoints"]:
        kind, unit = group_of(endpoint, patcher.start)
        kinds[kind] += 1
        units[f"{unit} ({kind})"] += 1
    lines += [f"  {k:<40} {n:>6}" for k, n in sorted(kinds.items())]
    lines.append("by unit:")
    lines += [f"  {k:<40} {n:>6}" for k, n in sorted(units.items())]
    masters = Counter(c["master"] for c in patch["cells"])
    lines.append(f"cells added: {len(patch['cells'])}")
    lines += [f"  {k:<40} {n:>6}" for k, n in sorted(masters.items())]
    lines.append(f"nets added: {len(patch['nets'])}")
    lines.append(f"existing nets reused: {len(patcher.reused)}")
    lines.append(f"pins reconnected: {len(patch['connect'])}")
    lines.append(f"registers on a new clock inverter: {len(patch.get('reclocked', {}))}")
    for name, change in sorted(patch.get("reclocked", {}).items()):
        lines.append(f"  {name} on {change['cell']} from {change['leaf']}")
    lines.append(f"port register loads moved onto a new gate: {len(patch.get('isolated', []))}")
    lines += [f"  {pin}" for pin in patch.get("isolated", [])]
    lines.append(f"cells removed: {len(patch['remove'])}")
    removed = Counter(patcher.start.instances[n][0] for n in patch["remove"])
    lines += [f"  {k:<40} {n:>6}" for k, n in sorted(removed.items())]
    lines.append(f"endpoints compared: {len(patcher.pairs)} "
                 f"(start only: {len(patcher.start_only)}, target only: {len(patcher.target_only)})")
    lines.append(f"check with fresh values: {check[0]} endpoints compared, {len(check[1])} differ")
    lines.append(f"patterns: {patcher.options.rounds} rounds of {patcher.options.patterns}, run time {seconds:.1f} s")
    lines.append("")
    lines.append("changed endpoints:")
    lines += [f"  {e}" for e in patch["endpoints"]]
    lines.append("")
    lines.append("reconnections:")
    lines += [f"  {c['inst']}/{c['pin']} -> {c['net']}" for c in patch["connect"]]
    lines.append("")
    lines.append("removed cells:")
    lines += [f"  {n}" for n in patch["remove"]]
    if "spares" in patch:
        lines.append("")
        lines.append(f"new cells on spares: {len(patch['spares'])}")
        for entry in patch["spares"]:
            if entry.get("hand"):
                lines.append(f"  {entry['spare']} ({entry['master']}), wired by the hand part")
                continue
            extra = f" with {entry['inverter']}" if entry["inverter"] else ""
            lines.append(f"  {entry['cell']} ({entry['master']}) on {entry['spare']}{extra}, "
                         f"{entry['distance']:.1f} um from its neighbours")
        lines.append(f"start cells left without loads: {len(patch['left'])}")
        lines += [f"  {n}" for n in patch["left"]]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def read_kinds(path):
    """Kind and cell of each line of the spare group list, ties left out."""
    kinds = {}
    with open(path) as source:
        for line in source:
            fields = line.split("#", 1)[0].split()
            if len(fields) != 3:
                if fields:
                    raise PatchError(f"{path}: expected kind, cell and count in {line.strip()!r}")
                continue
            if not fields[0].startswith("tie"):
                kinds[fields[0]] = fields[1]
    if not kinds:
        raise PatchError(f"{path}: no spare kinds")
    return kinds


def read_list(path):
    with open(path) as source:
        return [line.split("#", 1)[0].strip() for line in source if line.split("#", 1)[0].strip()]


def masters_in(paths, top):
    wanted = set()
    netlists = []
    for path in paths:
        netlist = Netlist(path, top)
        netlists.append(netlist)
        wanted.update(master for master, _ in netlist.instances.values())
    return netlists, wanted


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="routed netlist to patch")
    parser.add_argument("target", help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", help="patch to write (JSON)")
    parser.add_argument("--netlist", help="patched start netlist to write")
    parser.add_argument("--report", help="summary to write")
    parser.add_argument("--tcl", help="patch to write as Tcl lists, for the layout step")
    parser.add_argument("--frozen", help="sign-off's frozen section to write, with the replaced cells")
    parser.add_argument("--start-layout", default="", help="start layout that the frozen section names")
    parser.add_argument("--check-patch", help="verify this patch instead of making one")
    parser.add_argument("--patterns", type=int, default=16384, help="patterns per round")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=None,
                        help="input held in functional mode, as NAME=0 or NAME=1 (default scan_en=0, test_mode=0)")
    parser.add_argument("--ignore-output", action="append", dest="ignored", default=None,
                        help="output port left out of the comparison and never rewired (default scan_out)")
    parser.add_argument("--clone-suffix", default=CLONE_SUFFIX,
                        help="regular expression for the suffix of cloned instances in the start netlist")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--copy", action="append", default=None, metavar="ENDPOINT",
                        help="endpoint whose new logic is copied even where its values agree")
    parser.add_argument("--copy-list", action="append", default=None, metavar="FILE",
                        help="file of such endpoints, one a line")
    parser.add_argument("--no-substitute", dest="substitute", action="store_false",
                        help="copy the changed logic only, without moving branches of existing nets")
    parser.add_argument("--clock-inverter", default="INVx2_ASAP7_75t_L",
                        help="cell that gives registers whose clock edge changes their inverted clock")
    parser.add_argument("--port-registers", metavar="FILE",
                        help="file of port registers and their ports, a pair a line, whose other loads go behind a buffer")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--release", default="1.1", help="release that the patch makes, for the frozen section")
    parser.add_argument("--start-release", default="1.0", help="release of the start layout")
    parser.add_argument("--values-only", action="store_true",
                        help="take an endpoint as changed by its values alone, and leave the proof of the patched "
                             "netlist to decide where the inputs differ")
    parser.add_argument("--hand", metavar="FILE",
                        help="a part of the patch written by hand (JSON with nets and connect), applied to the start "
                             "first; the builder patches what is left, and the proof covers both")
    parser.add_argument("--metal-only", metavar="FILE",
                        help="spare group list: build every new cell from unused spares of the start layout")
    options = parser.parse_args(argv)
    options.ignored = tuple(options.ignored if options.ignored is not None else IGNORED_OUTPUTS)
    options.holds = {}
    for hold in options.hold if options.hold is not None else HOLDS:
        name, value = hold.split("=")
        options.holds[name] = int(value)

    began = time.time()
    try:
        (start_netlist, target_netlist), wanted = masters_in([options.start, options.target], options.top)
        if options.metal_only:
            wanted |= set(read_kinds(options.metal_only).values())
        library = read_library(options.liberty, wanted | {options.inverter, options.clock_inverter, options.port_buffer})
        start = Design(start_netlist, library)
        target = Design(target_netlist, library)
        hand = read_hand(options.hand) if options.hand else None
        base = Design(start_netlist, library, patched_instances(start, hand)) if hand else start
        patcher = Patcher(base, target, options)
        if options.check_patch:
            with open(options.check_patch) as source:
                patch = json.load(source)
        else:
            patcher.compare(options.seed)
            if patcher.target_only:
                raise PatchError("endpoints only in the target: " + ", ".join(patcher.target_only[:20]))
            patch = substitute_then_copy(patcher, base, target, library, options)
            patch.update(clock_cells=[], places={}, reclocked={})
            patcher.taken |= {c["name"] for c in patch["cells"]} | set(patch["nets"])
            invert_clocks(patcher, patch, options)
            if options.port_registers:
                patch["isolated"] = isolate_port_registers(patcher, patch, options, read_list(options.port_registers))
            if options.metal_only:
                if not options.start_layout:
                    raise PatchError("a metal-only patch needs the start layout for the places of the spares")
                metal_only(patcher, patch, read_kinds(options.metal_only), read_places(options.start_layout))
            if hand:
                patch = merge_hand(patch, hand, start)
        if options.metal_only:
            check_metal_only(start, patch)
        check = verify(start, target, patch, options, options.seed + 7919)
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 2
    compared, failures, patched = check
    seconds = time.time() - began

    if not options.check_patch:
        if options.patch:
            with open(options.patch, "w") as output:
                json.dump(patch, output, indent=1)
                output.write("\n")
        if options.tcl:
            write_tcl(options.tcl, patch)
        if options.frozen:
            write_frozen(options.frozen, patch, options.start_layout, options.release, options.start_release)
        if options.netlist:
            write_netlist(options.netlist, start, patch, patched)
        if options.report:
            write_report(options.report, patcher, patch, seconds, check)
        if "spares" in patch:
            print(f"metal only: {len(patch['spares'])} new cells on spares, {len(patch['left'])} start cells left in place")
        print(f"changed endpoints {len(patch['endpoints'])}, cells added {len(patch['cells'])}, "
              f"cells removed {len(patch['remove'])}, pins reconnected {len(patch['connect'])}, "
              f"nets reused {len(patcher.reused)}, {seconds:.1f} s")
    if start.undriven or target.undriven:
        print(f"note: undriven nets read as random values: start {len(start.undriven)}, "
              f"target {len(target.undriven)}", file=sys.stderr)
    if start.unconnected or target.unconnected:
        print(f"note: unconnected cell inputs read as 0: start {len(start.unconnected)}, "
              f"target {len(target.unconnected)}", file=sys.stderr)
    if failures:
        print(f"FAIL: {len(failures)} of {compared} endpoints differ from the target after the patch:",
              file=sys.stderr)
        for endpoint in failures:
            print(f"  {endpoint}", file=sys.stderr)
        return 1
    print(f"check: {compared} endpoints equal to the target after the patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
