"""Writer, reader and an unpacked re-simulation of the spm-scan-patterns files."""

import random

from model import CONST0, CONST1, SOURCE, XSRC

CAPTURE_NAMES = ("clk", "cfg_clk", "tck")
RESETS = ("rst_n", "cfg_rst_n", "trst_n")


def flush_bit(cycle):
    return (cycle // 2) % 2


def chain_test_state(model):
    """Loaded state of every scan flop after the 0011 flush, so that LOAD carries the flush on each real bit."""
    state = ["X"] * len(model.scan_flops)
    length = max(len(chain["cells"]) for chain in model.chains)
    for chain in model.chains:
        for order, row in enumerate(chain["cells"]):
            state[model.flop_index[row["flop"]]] = str(flush_bit(length - 1 - order) ^ row["polarity"])
    return "".join(state)


def load_line(model, chain, state, length):
    cells = chain["cells"]
    count = len(cells)
    characters = []
    for cycle in range(length):
        if cycle < length - count:
            characters.append("0")
            continue
        row = cells[length - 1 - cycle]
        bit = state[model.flop_index[row["flop"]]]
        if bit not in "01":
            raise ValueError(f"flop {row['flop']} is loaded with {bit}")
        characters.append(str(int(bit) ^ row["polarity"]))
    return "".join(characters)


def expect_line(model, chain, response, length):
    cells = chain["cells"]
    count = len(cells)
    characters = []
    for cycle in range(length):
        if cycle >= count:
            characters.append("X")
            continue
        row = cells[count - 1 - cycle]
        bit = response[model.flop_index[row["flop"]]]
        characters.append("X" if bit not in "01" else str(int(bit) ^ row["polarity"] ^ chain["inverted_out"]))
    return "".join(characters)


def write(path, set_name, model, patterns, responses, header):
    """patterns: (capture, pulses, resets, state) with state one character per scan flop in model order."""
    length = max(len(chain["cells"]) for chain in model.chains)
    with open(path, "w") as out:
        for line in header:
            out.write(f"# {line}\n")
        out.write("FORMAT spm-scan-patterns 1\n")
        out.write(f"SET {set_name}\n")
        out.write(f"NETLIST {model.netlist_sha}\n")
        out.write(f"CHAINS {len(model.chains)} SHIFT {length}\n")
        for index, chain in enumerate(model.chains):
            out.write(f"CHAIN {index} LENGTH {len(chain['cells'])}\n")
        out.write("HOLD test_mode 1\n")
        out.write(f"PATTERNS {len(patterns)}\n")
        for number, ((capture, pulses, resets, state), response) in enumerate(zip(patterns, responses)):
            levels = " ".join(f"{name}={bit}" for name, bit in zip(RESETS, resets))
            out.write(f"PATTERN {number} CAPTURE {capture} PULSES {pulses} {levels}\n")
            for index, chain in enumerate(model.chains):
                out.write(f"LOAD {index} {load_line(model, chain, state, length)}\n")
            for index, chain in enumerate(model.chains):
                out.write(f"EXPECT {index} {expect_line(model, chain, response, length)}\n")
            out.write("END\n")


def read(path):
    info = {"chains": {}, "patterns": []}
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            key = words[0]
            if key == "FORMAT":
                info["format"] = " ".join(words[1:])
            elif key in ("SET", "NETLIST"):
                info[key.lower()] = words[1]
            elif key == "CHAINS":
                info["chain_count"], info["shift"] = int(words[1]), int(words[3])
            elif key == "CHAIN":
                info["chains"][int(words[1])] = int(words[3])
            elif key == "HOLD":
                info.setdefault("hold", {})[words[1]] = words[2]
            elif key == "PATTERNS":
                info["count"] = int(words[1])
            elif key == "PATTERN":
                current = {"number": int(words[1]), "capture": words[3], "pulses": int(words[5]),
                           "resets": {}, "load": {}, "expect": {}}
                for item in words[6:]:
                    name, value = item.split("=")
                    current["resets"][name] = int(value)
            elif key in ("LOAD", "EXPECT"):
                current[key.lower()][int(words[1])] = words[2]
            elif key == "END":
                info["patterns"].append(current)
                current = None
            else:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
    if info.get("count") != len(info["patterns"]):
        raise ValueError(f"{path}: PATTERNS says {info.get('count')} but {len(info['patterns'])} patterns follow")
    return info


class Evaluator:
    """Plain three-valued evaluation of the model, one pattern at a time, shifting cycle by cycle.

    The shift path of every flop is found by evaluating the shift frame, not taken from the chain map, so that a
    polarity error in the chain map or in the writer shows up as a mismatch."""

    def __init__(self, model):
        self.model = model
        self.reset_nodes = {model.source_of_port.get(name): index for index, name in enumerate(RESETS)}
        self._shift_paths()

    def frame(self, state, resets, shift=False, scan_in=None):
        model = self.model
        values = [None] * len(model.kind)
        flop_of_state = {node: index for index, node in enumerate(model.flop_state)}
        for node in range(len(model.kind)):
            kind = model.kind[node]
            if kind == CONST0:
                values[node] = 0
            elif kind == CONST1:
                values[node] = 1
            elif kind == XSRC:
                values[node] = None
            elif kind == SOURCE:
                name = model.name[node]
                if node in flop_of_state:
                    bit = state[flop_of_state[node]]
                    values[node] = None if bit not in (0, 1) else bit
                elif node in self.reset_nodes:
                    values[node] = 1 if shift else resets[self.reset_nodes[node]]
                elif name == "scan_en":
                    values[node] = 1 if shift else 0
                elif name.startswith("scan_in"):
                    values[node] = scan_in.get(int(name[8:-1]), 0) if scan_in else 0
                else:
                    values[node] = None
            elif model.capture_x[node] and not shift:
                values[node] = None
            else:
                gate_type = model.types[model.gate_type[node]]
                inputs = [values[i] for i in model.inputs[node]]
                if None in inputs:
                    values[node] = gate_type.ternary(inputs)
                else:
                    index = 0
                    for position, bit in enumerate(inputs):
                        index |= bit << position
                    values[node] = 1 if index in gate_type.ones else 0
        return values

    def _shift_paths(self):
        """For every scan flop, the flop (or scan_in) that feeds its SI in shift and the inversion on the way."""
        model = self.model
        count = len(model.scan_flops)
        zero = self.frame([0] * count, (1, 1, 1), shift=True, scan_in={i: 0 for i in range(len(model.chains))})
        one = self.frame([1] * count, (1, 1, 1), shift=True, scan_in={i: 1 for i in range(len(model.chains))})
        self.next_inverted = []
        for index in range(count):
            node = model.flop_ns[index]
            low, high = zero[node], one[node]
            if low is None or high is None or low == high:
                raise ValueError(f"flop {model.scan_flops[index]} does not shift from its chain neighbour")
            self.next_inverted.append(low == 1)
        self.out_inverted = []
        for index in range(len(model.chains)):
            node = model.scan_out_node[index]
            low, high = zero[node], one[node]
            if low is None or high is None or low == high:
                raise ValueError(f"scan_out[{index}] does not follow its chain")
            self.out_inverted.append(low == 1)

    def shift(self, lanes, bits_in):
        """One shift pulse of every chain (lanes: per chain, the values from scan_in side); returns the strobes."""
        strobes = []
        for index, values in enumerate(lanes):
            last = values[-1]
            strobes.append(None if last is None else last ^ self.out_inverted[index])
            incoming = [bits_in[index]] + values[:-1]
            lanes[index] = [None if value is None else value ^ inverted
                            for value, inverted in zip(incoming, self.chain_inverted[index])]
        return strobes

    def check(self, path, numbers, transition):
        """Mismatches between the EXPECT lines of the given patterns and this evaluation."""
        model = self.model
        info = read(path)
        length = info["shift"]
        members = [[model.flop_index[row["flop"]] for row in chain["cells"]] for chain in model.chains]
        self.chain_inverted = [[self.next_inverted[flop] for flop in cells] for cells in members]
        problems = []
        for number in numbers:
            if number >= len(info["patterns"]):
                continue
            pattern = info["patterns"][number]
            lanes = [[None] * len(cells) for cells in members]
            for cycle in range(length):
                self.shift(lanes, [int(pattern["load"][index][cycle]) for index in range(len(members))])
            state = [None] * len(model.scan_flops)
            for cells, values in zip(members, lanes):
                for flop, value in zip(cells, values):
                    state[flop] = value
            resets = tuple(pattern["resets"][name] for name in RESETS)
            pulses = pattern["pulses"]
            if pulses:
                domain = model.domains.index(pattern["capture"])
                for _ in range(pulses):
                    values = self.frame(state, resets)
                    state = [values[model.flop_ns[index]] if model.flop_domain[index] == domain else state[index]
                             for index in range(len(state))]
            lanes = [[state[flop] for flop in cells] for cells in members]
            for cycle in range(length):
                strobes = self.shift(lanes, [0] * len(members))
                for index in range(len(members)):
                    expected = pattern["expect"][index][cycle]
                    seen = "X" if strobes[index] is None else str(strobes[index])
                    if cycle >= info["chains"][index]:
                        if expected != "X":
                            problems.append(f"pattern {number} chain {index} strobe {cycle}: padding not masked")
                    elif expected != "X" and expected != seen:
                        problems.append(f"pattern {number} chain {index} strobe {cycle}: file {expected}, model {seen}")
        return problems


def sample_numbers(count, limit, seed):
    numbers = list(range(min(count, limit)))
    chosen = numbers[:2]
    rest = numbers[2:]
    random.Random(seed).shuffle(rest)
    return sorted(chosen + rest[:2])
