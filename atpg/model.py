"""Test model of a flat gate-level netlist: levelized three-valued nodes for the capture and shift frames."""

import glob
import hashlib
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import liberty_models  # noqa: E402
from netlist import Netlist  # noqa: E402

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")

CLOCK_PORTS = ("clk", "cfg_clk", "tck")
RESET_PORTS = ("rst_n", "cfg_rst_n", "trst_n")
MACRO_DIR = os.path.join(ROOT, "sim", "macros")

# node kinds
GATE, CONST0, CONST1, XSRC, SOURCE = range(5)


class ModelError(Exception):
    pass


def default_libraries():
    paths = []
    for vt in ("LVT", "SLVT"):
        for group in LIB_GROUPS:
            paths += sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
        paths += sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    return paths


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Cell functions

def truth_table(function, inputs):
    """Minterm set of a Liberty function over the given input order."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_~&|() ]", text):
        raise ModelError(f"Liberty function {function!r} is not supported")
    code = compile(text, "<liberty>", "eval")
    ones = set()
    for minterm in range(1 << len(inputs)):
        values = {pin: (minterm >> index) & 1 for index, pin in enumerate(inputs)}
        if eval(code, {"__builtins__": {}}, values) & 1:
            ones.add(minterm)
    return ones


def primes(count, ones):
    """All prime implicants (mask, value) of the function with the given minterms."""
    full = (1 << count) - 1
    current = {(full, minterm) for minterm in ones}
    found = set()
    while current:
        merged = set()
        used = set()
        for mask, value in current:
            for bit in range(count):
                if mask >> bit & 1 and not value >> bit & 1:
                    other = (mask, value | 1 << bit)
                    if other in current:
                        merged.add((mask & ~(1 << bit), value))
                        used.add((mask, value))
                        used.add(other)
        found |= current - used
        current = merged
    return sorted(found)


def cube_literals(count, cube):
    mask, value = cube
    return [(bit, not value >> bit & 1) for bit in range(count) if mask >> bit & 1]


class GateType:
    """A three-valued function kept as the complete set of prime implicants of f or of !f.

    Evaluating the prime cover rail by rail gives the exact three-valued result, so X stays X only where the
    value really depends on it."""

    def __init__(self, name, count, ones):
        self.name = name
        self.count = count
        self.ones = frozenset(ones)
        zeros = set(range(1 << count)) - self.ones
        one_cover = [cube_literals(count, c) for c in primes(count, self.ones)]
        zero_cover = [cube_literals(count, c) for c in primes(count, zeros)]
        if not self.ones or not zeros:
            raise ModelError(f"{name} is constant")
        if sum(map(len, one_cover)) <= sum(map(len, zero_cover)):
            self.inverted, self.cover = False, one_cover
        else:
            self.inverted, self.cover = True, zero_cover
        self.one_cover, self.zero_cover = one_cover, zero_cover

    def value(self, bits):
        return 1 if sum(bit << index for index, bit in enumerate(bits)) in self.ones else 0

    def ternary(self, values):
        """values: 0, 1 or None (X); exact three-valued output."""
        for cover, result in ((self.one_cover, 1), (self.zero_cover, 0)):
            for cube in cover:
                if all(values[index] is not None and values[index] != negative for index, negative in cube):
                    return result
        return None


def expression_type(name, inputs, function):
    return GateType(name, len(inputs), truth_table(function, inputs))


class Library:
    """Kinds and functions of the cells that a netlist uses."""

    SEQUENTIAL = (("SDFH", "scan"), ("SDFL", "scan_fall"), ("DFFASRHQN", "async"), ("DFFHQN", "plain"),
                  ("DFFLQN", "plain_fall"), ("DLL", "lockup"), ("DHL", "latch"), ("ICG", "icg"),
                  ("TIEHI", "tie1"), ("TIELO", "tie0"))

    def __init__(self, cell_names, libraries):
        self.kind = {}
        self.pins = {}
        self.functions = {}
        self.macros = read_macros()
        wanted = set()
        for cell in cell_names:
            if cell in self.macros:
                self.kind[cell] = "macro"
                continue
            wanted.add(cell)
        bodies = liberty_models.cells(libraries, wanted) if wanted else {}
        missing = sorted(wanted - set(bodies))
        if missing:
            raise ModelError(f"cell {missing[0]} is in no Liberty file ({len(missing)} unknown cells)")
        for cell, body in bodies.items():
            pins = []
            outputs = {}
            for pin, pin_body in liberty_models.groups(body, "pin"):
                direction = liberty_models.attribute(pin_body, "direction")
                if direction == "input":
                    pins.append(pin)
                elif direction == "output":
                    outputs[pin] = liberty_models.attribute(pin_body, "function")
            kind = "comb"
            for prefix, name in self.SEQUENTIAL:
                if cell.startswith(prefix):
                    kind = name
            if kind == "comb":
                if "statetable" in body or liberty_models.groups(body, "ff") or liberty_models.groups(body, "latch"):
                    raise ModelError(f"cell {cell} is sequential and has no model here")
                for pin, function in outputs.items():
                    if not function:
                        raise ModelError(f"output {pin} of cell {cell} has no function")
                    self.functions[(cell, pin)] = expression_type(f"{cell}/{pin}", pins, function)
            self.kind[cell] = kind
            self.pins[cell] = (pins, sorted(outputs))

    def inputs(self, cell):
        if cell in self.macros:
            return [pin for pin, direction in self.macros[cell].items() if direction == "input"]
        return self.pins[cell][0]

    def outputs(self, cell):
        if cell in self.macros:
            return [pin for pin, direction in self.macros[cell].items() if direction == "output"]
        return self.pins[cell][1]


def read_macros():
    """Pin directions and widths of the macros, from their simulation models."""
    macros = {}
    for path in sorted(glob.glob(os.path.join(MACRO_DIR, "*.v"))):
        with open(path) as source:
            text = source.read()
        match = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
        pins = {}
        for direction, high, name in re.findall(r"(input|output)\s+(?:wire|reg|logic)?\s*(?:\[(\d+):0\])?\s*(\w+)",
                                                 match.group(2)):
            pins[name] = direction
        macros[match.group(1)] = pins
    return macros


class Design(Netlist):
    """The flat netlist with the bus concatenations on macro pins kept, bit 0 last."""

    def _instance(self, statement):
        super()._instance(statement)
        name = statement[1]
        buses = {}
        index = 2
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                close = statement.index(")", index)
                value = [token for token in statement[index + 3:close] if token not in "{},"]
                if len(value) > 1 or (value and statement[index + 3] == "{"):
                    if any(re.fullmatch(r"\d+'[bB][01]", token) for token in value):
                        raise ModelError(f"constant in the bus {name}/{pin} is not supported")
                    buses[pin] = value
                elif value and re.fullmatch(r"\d+'[bBhHdD].*", value[0]):
                    raise ModelError(f"constant on pin {name}/{pin} is not supported")
                index = close + 1
            else:
                index += 1
        if buses:
            self.buses = getattr(self, "buses", {})
            self.buses[name] = buses


# Clock and chain tracing

def read_chain_map(path):
    rows = []
    polarity_out = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"# chain (\d+): scan_out is (true|inverted)", line)
            if match:
                polarity_out[int(match.group(1))] = match.group(2) == "inverted"
                continue
            if line.startswith("#") or line.startswith("chain\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            rows.append({"chain": int(fields[0]), "order": int(fields[1]), "flop": fields[2], "cell": fields[3],
                         "clock": fields[4], "edge": fields[5], "lockup": fields[6],
                         "polarity": fields[7] == "inverted"})
    chains = defaultdict(list)
    for row in rows:
        chains[row["chain"]].append(row)
    result = []
    for chain in sorted(chains):
        cells = sorted(chains[chain], key=lambda row: row["order"])
        if [row["order"] for row in cells] != list(range(len(cells))):
            raise ModelError(f"chain {chain} of the chain map has gaps in its order")
        if chain not in polarity_out:
            raise ModelError(f"chain map has no scan_out polarity for chain {chain}")
        result.append({"cells": cells, "inverted_out": polarity_out[chain]})
    if sorted(chains) != list(range(len(result))):
        raise ModelError("chain map chains are not numbered 0..N-1")
    return result


class Model:
    """Nodes in topological order; every node drives one net or is a pseudo node of the test model."""

    def __init__(self, netlist_path, chain_map=None, top="spm_cache", libraries=None, all_flops_scan=False):
        self.netlist_path = netlist_path
        self.netlist_sha = sha256(netlist_path)
        self.all_flops_scan = all_flops_scan
        self.design = Design(netlist_path, top)
        self.library = Library(sorted(set(self.design.cells.values())), libraries or default_libraries())
        self.types = []
        self.type_index = {}
        self._build()
        self._trace_clocks()
        self._scan_cells(chain_map)
        self._frame_logic()
        self._levelize()
        self._networks()

    # nodes

    def add_type(self, key, gate_type):
        if key not in self.type_index:
            self.type_index[key] = len(self.types)
            self.types.append(gate_type)
        return self.type_index[key]

    def add_node(self, kind, name, gate_type=None, inputs=(), category=""):
        self.kind.append(kind)
        self.gate_type.append(gate_type)
        self.inputs.append(list(inputs))
        self.name.append(name)
        self.category.append(category)
        self.capture_x.append(False)
        return len(self.kind) - 1

    def _build(self):
        design = self.design
        library = self.library
        self.kind, self.gate_type, self.inputs, self.name, self.category, self.capture_x = [], [], [], [], [], []
        self.buses = getattr(design, "buses", {})

        # pins of every instance, buses split into bits
        self.instance_pins = {}
        for instance, pins in design.instances.items():
            cell = design.cells[instance]
            if cell not in library.kind:
                raise ModelError(f"instance {instance} has unknown cell {cell}")
            flat = {}
            for pin, net in pins.items():
                if pin in self.buses.get(instance, {}):
                    bits = self.buses[instance][pin]
                    for bit, bit_net in enumerate(reversed(bits)):
                        flat[f"{pin}[{bit}]"] = design.resolve(bit_net)
                elif net is not None:
                    flat[pin] = design.resolve(net)
            self.instance_pins[instance] = flat

        # drivers
        self.driver = {}
        for port, direction in design.ports.items():
            if direction == "input":
                self.driver[design.resolve(port)] = (None, port)
        for instance, pins in self.instance_pins.items():
            cell = design.cells[instance]
            outputs = library.outputs(cell)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        other = self.driver[net]
                        raise ModelError(f"net {net} has two drivers: {other[0] or 'port'}/{other[1]} and {instance}/{pin}")
                    self.driver[net] = (instance, pin)

        self.loads = defaultdict(list)
        for instance, pins in self.instance_pins.items():
            cell = design.cells[instance]
            outputs = library.outputs(cell)
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs:
                    self.loads[net].append((instance, pin))
        for port, direction in design.ports.items():
            if direction == "output":
                self.loads[design.resolve(port)].append((None, port))

    def _trace_clocks(self):
        """Clock port, inversion and clock gates on the path to every clock pin."""
        design = self.design
        self.clock_of = {}
        self.clock_nets = set()
        memo = {}

        def trace(net, depth=0):
            if net in memo:
                return memo[net]
            if depth > 200:
                raise ModelError(f"clock net {net} loops")
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                if pin is None:
                    raise ModelError(f"clock net {net} has no driver")
                result = (pin, False, ())
            else:
                cell = design.cells[instance]
                kind = self.library.kind[cell]
                pins = self.instance_pins[instance]
                if kind == "icg":
                    port, inverted, gates = trace(pins["CLK"], depth + 1)
                    result = (port, inverted, gates + (instance,))
                elif kind == "comb" and re.match(r"(BUF|HB|CKINV|INV)", cell):
                    port, inverted, gates = trace(pins["A"], depth + 1)
                    result = (port, inverted ^ ("INV" in cell), gates)
                else:
                    raise ModelError(f"clock net {net} is driven by {cell} {instance}")
            memo[net] = result
            return result

        for instance, pins in self.instance_pins.items():
            cell = design.cells[instance]
            kind = self.library.kind[cell]
            clock_pins = []
            if kind in ("scan", "scan_fall", "async", "plain", "plain_fall", "lockup", "latch", "icg"):
                clock_pins = ["CLK"]
            elif kind == "macro":
                clock_pins = [pin for pin in pins if pin in ("clk", "wclk", "rclk")]
            for pin in clock_pins:
                if pin not in pins:
                    raise ModelError(f"clock pin {instance}/{pin} is not connected")
                port, inverted, gates = trace(pins[pin])
                self.clock_of[(instance, pin)] = (port, inverted, gates)
        for net, (port, _, _) in memo.items():
            self.clock_nets.add(net)
        self.clock_ports = sorted({port for port, _, _ in self.clock_of.values()})

    def _scan_cells(self, chain_map):
        design = self.design
        kinds = self.library.kind
        self.scan_flops = []
        if self.all_flops_scan:
            for instance in sorted(design.instances):
                cell = design.cells[instance]
                if kinds[cell] in ("scan", "plain") and cell.startswith(("DFFHQN", "SDFH")):
                    self.scan_flops.append(instance)
            self.chains = []
        else:
            self.chains = read_chain_map(chain_map)
            for chain in self.chains:
                for row in chain["cells"]:
                    if row["flop"] not in design.instances:
                        raise ModelError(f"chain map flop {row['flop']} is not in the netlist")
                    self.scan_flops.append(row["flop"])
            mapped = set(self.scan_flops)
            for instance, cell in design.cells.items():
                if kinds[cell] in ("scan", "scan_fall") and instance not in mapped:
                    raise ModelError(f"scan flop {instance} is in no chain of the chain map")
        self.flop_index = {flop: index for index, flop in enumerate(self.scan_flops)}
        self.domains = sorted({self.clock_of[(flop, "CLK")][0] for flop in self.scan_flops},
                              key=lambda port: (CLOCK_PORTS.index(port) if port in CLOCK_PORTS else 99, port))
        self.flop_domain = [self.domains.index(self.clock_of[(flop, "CLK")][0]) for flop in self.scan_flops]

    def _frame_logic(self):
        design = self.design
        library = self.library
        self.net_node = {}
        self.pin_site = {}
        self.sources = []
        self.source_of_port = {}
        self.sinks = []
        self.undriven = []
        pending = []

        # ports
        for port, direction in sorted(design.ports.items()):
            if direction != "input":
                continue
            net = design.resolve(port)
            base = port.split("[")[0]
            if port == "test_mode":
                node = self.add_node(CONST1, port, category="test_mode")
            elif base in CLOCK_PORTS or port in self.clock_ports:
                node = self.add_node(CONST0, port, category="clock")
            elif port == "scan_en" or base == "scan_in" or port in RESET_PORTS:
                node = self.add_node(SOURCE, port, category="port")
                self.source_of_port[port] = node
            else:
                node = self.add_node(XSRC, port, category="functional inputs")
            self.net_node[net] = node

        # storage elements and constants first, so that their outputs exist
        self.flop_state = [None] * len(self.scan_flops)
        self.flop_ns = [None] * len(self.scan_flops)
        self.icg_enable = {}
        self.nonscan = []
        self.lockups = []
        inverter = self.add_type("INV", GateType("INV", 1, {0}))
        for instance in sorted(design.instances):
            cell = design.cells[instance]
            kind = library.kind[cell]
            pins = self.instance_pins[instance]
            if instance in self.flop_index:
                index = self.flop_index[instance]
                state = self.add_node(SOURCE, f"{instance}/S", category="state")
                self.flop_state[index] = state
                output = self.add_node(GATE, f"{instance}/QN", inverter, [state])
                if "QN" in pins:
                    self.net_node[pins["QN"]] = output
                self.pin_site[(instance, "QN")] = ("stem", output)
            elif kind in ("async",):
                hold = self.add_node(XSRC, f"{instance}/state", category=f"nonscan:{instance}")
                # QN = SETN & (!RESETN | state): RESETN low gives QN 1, SETN low gives QN 0 and wins
                async_type = self.add_type("ASYNC", GateType("ASYNC", 3, {m for m in range(8) if (
                    (m >> 1 & 1) and (not m & 1 or m >> 2 & 1))}))
                output = self.add_node(GATE, f"{instance}/QN", async_type, [])
                pending.append((output, [pins.get("RESETN"), pins.get("SETN"), hold], instance))
                if "QN" in pins:
                    self.net_node[pins["QN"]] = output
                self.pin_site[(instance, "QN")] = ("stem", output)
                self.pin_site[(instance, "RESETN")] = ("pins", [(output, 0)])
                self.pin_site[(instance, "SETN")] = ("pins", [(output, 1)])
                self.nonscan.append(instance)
            elif kind in ("plain", "plain_fall", "scan", "scan_fall", "latch"):
                category = "spare flops" if instance.startswith("spare_") else f"nonscan:{instance}"
                output_pin = "QN" if "QN" in library.outputs(cell) else "Q"
                output = self.add_node(XSRC, f"{instance}/{output_pin}", category=category)
                if output_pin in pins:
                    self.net_node[pins[output_pin]] = output
                self.pin_site[(instance, output_pin)] = ("stem", output)
                self.nonscan.append(instance)
            elif kind == "lockup":
                buffer = self.add_type("BUF", GateType("BUF", 1, {1}))
                output = self.add_node(GATE, f"{instance}/Q", buffer, [])
                self.capture_x[output] = True
                pending.append((output, [pins.get("D")], instance))
                if "Q" in pins:
                    self.net_node[pins["Q"]] = output
                self.pin_site[(instance, "Q")] = ("stem", output)
                self.pin_site[(instance, "D")] = ("pins", [(output, 0)])
                self.lockups.append(instance)
            elif kind == "icg":
                latch = self.add_node(XSRC, f"{instance}/latch", category="clock")
                gate = self.add_type("AND2", GateType("AND2", 2, {3}))
                output = self.add_node(GATE, f"{instance}/GCLK", gate, [])
                pending.append((output, [pins.get("CLK"), latch], instance))
                if "GCLK" in pins:
                    self.net_node[pins["GCLK"]] = output
                self.pin_site[(instance, "GCLK")] = ("stem", output)
                enable_type = self.add_type("OR2", GateType("OR2", 2, {1, 2, 3}))
                enable = self.add_node(GATE, f"{instance}/enable", enable_type, [])
                pending.append((enable, [pins.get("ENA"), pins.get("SE")], instance))
                self.icg_enable[instance] = enable
                self.pin_site[(instance, "ENA")] = ("pins", [(enable, 0)])
                self.pin_site[(instance, "SE")] = ("pins", [(enable, 1)])
            elif kind in ("tie1", "tie0"):
                output = self.add_node(CONST1 if kind == "tie1" else CONST0, instance, category="tie")
                pin = library.outputs(cell)[0]
                if pin in pins:
                    self.net_node[pins[pin]] = output
                self.pin_site[(instance, pin)] = ("stem", output)
            elif kind == "macro":
                for pin, net in sorted(pins.items()):
                    if pin.split("[")[0] in library.outputs(cell):
                        self.net_node[net] = self.add_node(XSRC, f"{instance}/{pin}", category=f"macro:{instance}")
            elif kind == "comb":
                for pin in library.outputs(cell):
                    gate_type = self.add_type((cell, pin), library.functions[(cell, pin)])
                    output = self.add_node(GATE, f"{instance}/{pin}", gate_type, [])
                    pending.append((output, [pins.get(p) for p in library.inputs(cell)], instance))
                    if pin in pins:
                        self.net_node[pins[pin]] = output
                    self.pin_site[(instance, pin)] = ("stem", output)
                for position, pin in enumerate(library.inputs(cell)):
                    self.pin_site[(instance, pin)] = ("pins", [(out, position) for out, _, inst in pending[-len(library.outputs(cell)):]])

        # undriven nets read as X
        def resolve_input(net, reader):
            if isinstance(net, int):
                return net
            if net is None:
                node = self.add_node(XSRC, f"{reader}:unconnected", category="undriven")
                self.undriven.append(f"{reader} (unconnected input)")
                return node
            if net not in self.net_node:
                node = self.add_node(XSRC, net, category="undriven")
                self.net_node[net] = node
                self.undriven.append(net)
            return self.net_node[net]

        for node, nets, instance in pending:
            self.inputs[node] = [resolve_input(net, instance) for net in nets]

        # scan flop next state: S' = E ? (SE ? SI : D) : S
        mux = self.add_type("NEXT", GateType("NEXT", 5, {m for m in range(32) if (
            (m >> 0 & 1) and ((m >> 1 & 1) and (m >> 2 & 1) or not (m >> 1 & 1) and (m >> 3 & 1))
            or not (m >> 0 & 1) and (m >> 4 & 1))}))
        and_types = {}
        for index, flop in enumerate(self.scan_flops):
            pins = self.instance_pins[flop]
            gates = self.clock_of[(flop, "CLK")][2]
            if not gates:
                enable = self.add_node(CONST1, f"{flop}/E", category="enable")
            elif len(gates) == 1:
                enable = self.icg_enable[gates[0]]
            else:
                if len(gates) not in and_types:
                    width = len(gates)
                    and_types[width] = self.add_type(f"AND{width}", GateType(f"AND{width}", width, {(1 << width) - 1}))
                enable = self.add_node(GATE, f"{flop}/E", and_types[len(gates)], [self.icg_enable[g] for g in gates])
            if self.all_flops_scan and "SE" not in pins:
                select = self.add_node(CONST0, f"{flop}/SE", category="enable")
                scan_input = self.add_node(CONST0, f"{flop}/SI", category="enable")
            else:
                select = resolve_input(pins.get("SE"), flop)
                scan_input = resolve_input(pins.get("SI"), flop)
            data = resolve_input(pins.get("D"), flop)
            ns = self.add_node(GATE, f"{flop}/next", mux, [enable, select, scan_input, data, self.flop_state[index]])
            self.flop_ns[index] = ns
            self.pin_site[(flop, "SE")] = ("pins", [(ns, 1)])
            self.pin_site[(flop, "SI")] = ("pins", [(ns, 2)])
            self.pin_site[(flop, "D")] = ("pins", [(ns, 3)])

        # sinks: macro inputs, output ports, non-scan flop data
        buffer = self.add_type("BUF", GateType("BUF", 1, {1}))
        self.scan_out_node = {}
        for port, direction in sorted(design.ports.items()):
            if direction == "output":
                node = self.add_node(GATE, f"port:{port}", buffer, [resolve_input(design.resolve(port), port)])
                kind = "scan_out" if port.startswith("scan_out") else "output"
                self.sinks.append((node, kind, port))
                if kind == "scan_out":
                    self.scan_out_node[int(port[9:-1])] = node
        for instance in sorted(design.instances):
            cell = design.cells[instance]
            kind = library.kind[cell]
            pins = self.instance_pins[instance]
            if kind == "macro":
                for pin, net in sorted(pins.items()):
                    if pin.split("[")[0] not in library.outputs(cell) and pin not in ("clk", "wclk", "rclk"):
                        node = self.add_node(GATE, f"{instance}/{pin}", buffer, [resolve_input(net, instance)])
                        self.sinks.append((node, "macro", instance))
            elif instance in self.nonscan:
                for pin in ("D",):
                    node = self.add_node(GATE, f"{instance}/{pin}", buffer, [resolve_input(pins.get(pin), instance)])
                    self.sinks.append((node, "nonscan", instance))
                    self.pin_site[(instance, pin)] = ("pins", [(node, 0)])

        # clock pins: sites whose faults stop the clock
        for (instance, pin) in self.clock_of:
            if library.kind[self.design.cells[instance]] != "macro":
                self.pin_site[(instance, pin)] = ("clock", None)

    def _levelize(self):
        count = len(self.kind)
        fanout = [[] for _ in range(count)]
        indegree = [0] * count
        for node in range(count):
            for source in self.inputs[node]:
                fanout[source].append(node)
            indegree[node] = len(self.inputs[node])
        ready = [node for node in range(count) if indegree[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for target in fanout[node]:
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
        if len(order) != count:
            stuck = [self.name[node] for node in range(count) if indegree[node] > 0][:5]
            raise ModelError(f"combinational loop through {', '.join(stuck)}")
        # renumber by level so that every input has a smaller index
        level = [0] * count
        for node in order:
            if self.inputs[node]:
                level[node] = 1 + max(level[source] for source in self.inputs[node])
        order = sorted(range(count), key=lambda node: (level[node], node))
        new = [0] * count
        for position, node in enumerate(order):
            new[node] = position
        remap = lambda node: new[node]  # noqa: E731
        self.kind = [self.kind[node] for node in order]
        self.gate_type = [self.gate_type[node] for node in order]
        self.inputs = [[new[source] for source in self.inputs[node]] for node in order]
        self.name = [self.name[node] for node in order]
        self.category = [self.category[node] for node in order]
        self.capture_x = [self.capture_x[node] for node in order]
        self.level = [level[node] for node in order]
        self.net_node = {net: new[node] for net, node in self.net_node.items()}
        self.flop_state = [new[node] for node in self.flop_state]
        self.flop_ns = [new[node] for node in self.flop_ns]
        self.icg_enable = {icg: new[node] for icg, node in self.icg_enable.items()}
        self.source_of_port = {port: new[node] for port, node in self.source_of_port.items()}
        self.sinks = [(new[node], kind, what) for node, kind, what in self.sinks]
        self.scan_out_node = {chain: new[node] for chain, node in self.scan_out_node.items()}
        for key, (kind, value) in list(self.pin_site.items()):
            if kind == "stem":
                self.pin_site[key] = (kind, remap(value))
            elif kind == "pins":
                self.pin_site[key] = (kind, [(new[node], position) for node, position in value])
        self.fanout = [[] for _ in range(count)]
        for node in range(count):
            for source in self.inputs[node]:
                self.fanout[source].append(node)

    def _networks(self):
        """Clock network, scan_en network and the chain path, as sets of pins."""
        design = self.design
        library = self.library
        kinds = library.kind

        # clock network pins and the storage elements downstream of each clock net
        self.clock_pins = set()
        for net in self.clock_nets:
            instance, pin = self.driver.get(net, (None, None))
            if instance is not None:
                self.clock_pins.add((instance, pin))
            for load in self.loads.get(net, []):
                if load[0] is not None:
                    self.clock_pins.add(load)
        for key in self.clock_of:
            if kinds[design.cells[key[0]]] != "macro":
                self.clock_pins.add(key)

        # scan_en network: buffers and inverters from the port, with the value each net has in shift
        self.scan_enable_value = {}
        self.scan_enable_pins = set()
        start = design.resolve("scan_en") if "scan_en" in design.ports else None
        pending = [(start, 1)] if start else []
        while pending:
            net, value = pending.pop()
            if net in self.scan_enable_value:
                continue
            self.scan_enable_value[net] = value
            instance, pin = self.driver.get(net, (None, None))
            if instance is not None:
                self.scan_enable_pins.add((instance, pin, value))
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    continue
                cell = design.cells[instance]
                if kinds[cell] == "comb" and re.match(r"(BUF|HB|INV|CKINV)", cell):
                    self.scan_enable_pins.add((instance, pin, value))
                    output = self.instance_pins[instance].get("Y")
                    if output:
                        pending.append((output, value ^ ("INV" in cell)))
                elif pin == "SE" and kinds[cell] in ("scan", "icg"):
                    self.scan_enable_pins.add((instance, pin, value))

        # chain path: scan_in to SI, QN to SI, lockups, last QN to scan_out
        self.chain_pins = set()
        self.chain_only_pins = set()
        if not self.chains:
            return
        chain_loads = set()
        for chain in self.chains:
            for row in chain["cells"]:
                chain_loads.add((row["flop"], "SI"))
                if row["lockup"]:
                    chain_loads.add((row["lockup"], "D"))
        for index in range(len(self.chains)):
            chain_loads.add((None, f"scan_out[{index}]"))

        def path_buffers(net):
            found = []
            pending = [net]
            while pending:
                net = pending.pop()
                for instance, pin in self.loads.get(net, []):
                    if instance is None:
                        continue
                    cell = design.cells[instance]
                    if kinds[cell] == "comb" and re.match(r"(BUF|HB|INV|CKINV)", cell):
                        output = self.instance_pins[instance].get("Y")
                        if output and self._reaches_chain(output, chain_loads, set()):
                            found.append(instance)
                            pending.append(output)
            return found

        starts = [design.resolve(f"scan_in[{index}]") for index in range(len(self.chains))]
        for chain in self.chains:
            for row in chain["cells"]:
                pins = self.instance_pins[row["flop"]]
                if "QN" in pins:
                    starts.append(pins["QN"])
                self.chain_pins.add((row["flop"], "SI"))
                self.chain_pins.add((row["flop"], "QN"))
                if row["lockup"]:
                    for pin in ("D", "CLK", "Q"):
                        self.chain_pins.add((row["lockup"], pin))
                    starts.append(self.instance_pins[row["lockup"]]["Q"])
        for net in starts:
            for instance in path_buffers(net):
                if self._chain_only(self.instance_pins[instance]["Y"], chain_loads):
                    self.chain_only_pins.add((instance, "A"))
                    self.chain_only_pins.add((instance, "Y"))

    def _reaches_chain(self, net, chain_loads, seen):
        if net in seen:
            return False
        seen.add(net)
        for load in self.loads.get(net, []):
            if load in chain_loads:
                return True
            instance, pin = load
            if instance is not None and re.match(r"(BUF|HB|INV|CKINV)", self.design.cells[instance]):
                output = self.instance_pins[instance].get("Y")
                if output and self._reaches_chain(output, chain_loads, seen):
                    return True
        return False

    def _chain_only(self, net, chain_loads):
        for load in self.loads.get(net, []):
            if load in chain_loads:
                continue
            instance, pin = load
            if instance is None or not re.match(r"(BUF|HB|INV|CKINV)", self.design.cells[instance]):
                return False
            output = self.instance_pins[instance].get("Y")
            if not output or not self._chain_only(output, chain_loads):
                return False
        return True

    # all fault sites: every pin of every standard cell

    def cell_pins(self):
        for instance in sorted(self.design.instances):
            cell = self.design.cells[instance]
            if self.library.kind[cell] == "macro":
                continue
            for pin in self.library.inputs(cell) + self.library.outputs(cell):
                yield instance, cell, pin

    def pin_net(self, instance, pin):
        return self.instance_pins[instance].get(pin)

    def is_output_pin(self, instance, pin):
        return pin in self.library.outputs(self.design.cells[instance])

    # circuit file for the simulator

    def write_circuit(self, path):
        with open(path, "w") as out:
            out.write(f"circuit 1\n")
            out.write(f"types {len(self.types)}\n")
            for gate_type in self.types:
                literals = " ".join(f"{len(cube)} " + " ".join(str(2 * index + int(negative)) for index, negative in cube)
                                    for cube in gate_type.cover)
                out.write(f"{gate_type.count} {int(gate_type.inverted)} {len(gate_type.cover)} {literals}\n")
            out.write(f"nodes {len(self.kind)}\n")
            for node in range(len(self.kind)):
                gate_type = -1 if self.gate_type[node] is None else self.gate_type[node]
                out.write(f"{self.kind[node]} {gate_type} {int(self.capture_x[node])} {len(self.inputs[node])} "
                          + " ".join(map(str, self.inputs[node])) + "\n")
            out.write(f"flops {len(self.scan_flops)}\n")
            for index in range(len(self.scan_flops)):
                out.write(f"{self.flop_state[index]} {self.flop_ns[index]} {self.flop_domain[index]}\n")
            ports = ["scan_en"] + list(RESET_PORTS)
            out.write("ports " + " ".join(str(self.source_of_port.get(port, -1)) for port in ports) + "\n")
            out.write(f"chains {len(self.chains)}\n")
            for index, chain in enumerate(self.chains):
                source = self.source_of_port.get(f"scan_in[{index}]", -1)
                flops = [self.flop_index[row["flop"]] for row in chain["cells"]]
                out.write(f"{source} {self.scan_out_node[index]} {len(flops)} " + " ".join(map(str, flops)) + "\n")
            enables = sorted(self.icg_enable.values())
            out.write(f"enables {len(enables)} " + " ".join(map(str, enables)) + "\n")
            out.write("end\n")
