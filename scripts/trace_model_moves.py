#!/usr/bin/env python3
"""Trace why clock-to-output arcs of the block's timing model moved between two layouts."""

import argparse
import bisect
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_models import arcs, block_end  # noqa: E402

# A net whose capacitance moved by less than this is taken as unchanged (fF)
CAP_STEP = 0.05
# Changed wires this close on the same layer are neighbours (um)
NEAR = 0.1
PS = 1e12
FF = 1e15
SEGMENTS = ("clock", "register", "logic", "output")
PART_NAMES = {"register": "register output", "logic": "logic", "output": "output net"}


class TraceError(Exception):
    pass


# Timing models

PIN = re.compile(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{")
TIMING = re.compile(r"\btiming\s*\(\s*\)\s*\{")
TEMPLATE = re.compile(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", re.S)
TABLE = re.compile(r"\b(cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def read_model(path):
    """Clock-to-output tables of each output and its own capacitance, from one Liberty model."""
    text = Path(path).read_text()
    templates = {}
    for name, body in TEMPLATE.findall(text):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(index) for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
        templates[name] = dict(zip(variables, indices))
    outputs = {}
    for pin in PIN.finditer(text):
        end = block_end(text, pin.start())
        body = text[pin.end():end]
        if not re.search(r"\bdirection\s*:\s*output\s*;", body):
            continue
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)\s*;", body)
        tables = defaultdict(list)
        for timing in TIMING.finditer(body):
            group = body[timing.end():block_end(body, timing.start())]
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", group):
                continue
            for kind, template, table in TABLE.findall(group):
                values = numbers(" ".join(re.findall(r"values\s*\((.*?)\)\s*;", table, re.S)))
                tables["rise" if kind == "cell_rise" else "fall"].append((templates.get(template, {}), values))
        if tables:
            outputs[pin.group(1)] = (float(capacitance.group(1)) if capacitance else 0.0, dict(tables))
    if not outputs:
        raise TraceError(f"{path}: no clock-to-output arcs")
    return outputs


def interpolate(index, value):
    """Lower position and weight of value along one table index, clamped to its ends."""
    if len(index) == 1:
        return 0, 0.0
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    weight = (value - index[position]) / (index[position + 1] - index[position])
    return position, min(max(weight, 0.0), 1.0)


def table_value(template, values, slew, load):
    slews = template.get("input_net_transition", [0.0])
    loads = template.get("total_output_net_capacitance", [0.0])
    if len(values) != len(slews) * len(loads):
        raise TraceError("a clock-to-output table does not fit its template")
    row, row_weight = interpolate(slews, slew)
    column, column_weight = interpolate(loads, load)

    def at(r, c):
        return values[min(r, len(slews) - 1) * len(loads) + min(c, len(loads) - 1)]
    low = at(row, column) * (1 - column_weight) + at(row, column + 1) * column_weight
    high = at(row + 1, column) * (1 - column_weight) + at(row + 1, column + 1) * column_weight
    return low * (1 - row_weight) + high * row_weight


def model_moves(before_lib, after_lib):
    """Worst move of each output's clock-to-output arc by output edge, as the models compare (ps)."""
    before, after = arcs(before_lib), arcs(after_lib)
    moves = defaultdict(dict)
    for key, value in after.items():
        pin, related, kind, table = key
        if kind != "rising_edge" or table not in ("cell_rise", "cell_fall"):
            continue
        if key not in before:
            raise TraceError(f"arc {' '.join(key)} is in the later model only")
        edge = "rise" if table == "cell_rise" else "fall"
        moves[pin][edge] = max(moves[pin].get(edge, -1e9), value - before[key])
    return moves


def model_delay(model, port, edge, slew, load):
    """Clock-to-output delay of the model at a clock slew and an external load (ps, fF)."""
    if port not in model or edge not in model[port][1]:
        raise TraceError(f"{port} has no {edge} clock-to-output arc")
    capacitance, tables = model[port]
    return max(table_value(template, values, slew, capacitance + load) for template, values in tables[edge])


def select_ports(options):
    moves = model_moves(options.before_lib, options.after_lib)
    chosen = sorted(pin for pin, edges in moves.items() if max(abs(v) for v in edges.values()) > options.moved)
    for pin in options.also:
        if pin not in moves:
            raise TraceError(f"{pin} has no clock-to-output arc in the models")
        if pin not in chosen:
            chosen.append(pin)
    with open(options.out, "w") as out:
        out.write(f"# Written by scripts/trace_model_moves.py: outputs whose clock-to-output arc moved by more "
                  f"than {options.moved} ps\n")
        out.write("\n".join(chosen) + "\n")
    print(f"trace_model_moves: {len(chosen)} outputs written to {options.out}")
    return 0


# Path reports of the timing sessions

NET_FIGURE = re.compile(r"^\s*(Pin|Wire|Total) capacitance:\s*([\d.]+)(?:-([\d.]+))?\s*$")
LOAD = re.compile(r"^\s*(\S+) (?:input \((\S+)\)|output (port)) (?:pin )?([\d.]+)(?:-([\d.]+))?")


def read_net_report(path, name, text):
    figures, loads = {}, {}
    part = None
    for line in text.splitlines():
        match = NET_FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(3) or match.group(2))
        elif line.startswith("Load pins"):
            part = "loads"
        elif line.startswith("Driver pins"):
            part = "drivers"
        elif part == "loads" and line.strip():
            load = LOAD.match(line)
            if not load:
                raise TraceError(f"{path}: net {name}: load line does not parse: {line.strip()}")
            loads[load.group(1)] = (load.group(2) or load.group(3), float(load.group(5) or load.group(4)))
    if set(figures) != {"Pin", "Wire", "Total"}:
        raise TraceError(f"{path}: net {name}: capacitances missing from its report")
    return {"pin": figures["Pin"], "wire": figures["Wire"], "loads": loads}


def read_paths(path):
    """Clocked path by (port, edge) and the report of each net on them."""
    paths, nets = {}, {}
    section, lines, ended = None, [], False

    def close():
        if section is None:
            return
        kind, key = section
        text = "\n".join(lines)
        if kind == "net":
            nets[key] = read_net_report(path, key, text)
            return
        try:
            checks = json.loads(text)["checks"]
        except (ValueError, KeyError) as error:
            raise TraceError(f"{path}: path through {key[0]} ({key[1]}) does not parse: {error}")
        clocked = [check for check in checks if "source_clock_path" in check]
        if len(clocked) != 1:
            raise TraceError(f"{path}: {len(clocked)} clocked paths through {key[0]} ({key[1]}), expected 1")
        paths[key] = clocked[0]

    for line in Path(path).read_text().splitlines():
        if line.startswith(("#path ", "#net ")) or line == "#end":
            close()
            lines = []
            if line == "#end":
                section, ended = None, True
            elif line.startswith("#path "):
                port, edge = line[6:].rsplit(" ", 1)
                section = ("path", (port, edge))
            else:
                section = ("net", line[5:])
        elif line.startswith("# Written by"):
            continue
        elif section is None:
            if line.strip():
                raise TraceError(f"{path}: line outside a section: {line[:80]}")
        else:
            lines.append(line)
    if not ended:
        raise TraceError(f"{path}: no end mark, so the timing session did not finish")
    if not paths:
        raise TraceError(f"{path}: no paths")
    return paths, nets


# Layouts: connections and wires of each net

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Units per um, and per net its connections, wires and use."""
    nets = {}
    units = None
    inside = False
    name, pins, wires, routed, clock = None, [], [], False, False

    def close():
        if name is not None:
            nets[name] = {"pins": hashlib.sha1(" ".join(sorted(pins)).encode()).hexdigest(),
                          "wires": sorted(wires), "clock": clock}

    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                close()
                break
            text = line.strip()
            if text.startswith("- "):
                close()
                words = text.split(None, 2)
                name, pins, wires, routed, clock = words[1].replace("\\", ""), [], [], False, False
                text = words[2] if len(words) > 2 else ""
            if "+ USE CLOCK" in text:
                clock = True
            if routed:
                wires.append(text.removeprefix("NEW ").rstrip(" ;"))
            elif "+ ROUTED" in text:
                head, tail = text.split("+ ROUTED", 1)
                pins.extend(" ".join(pin).replace("\\", "") for pin in CONNECTION.findall(head))
                wires.append(tail.strip().rstrip(" ;"))
                routed = True
            else:
                pins.extend(" ".join(pin).replace("\\", "") for pin in CONNECTION.findall(text))
    if not nets or not units:
        raise TraceError(f"{path}: no NETS section or no units")
    return units, nets


def wire_boxes(wires, units):
    """(layer number, x0, y0, x1, y1) in um of each wire, via and patch."""
    boxes = []
    for wire in wires:
        words = wire.split()
        if not words:
            continue
        layer = re.fullmatch(r"M(\d+)", words[0])
        if not layer:
            raise TraceError(f"wire on an unknown layer: {wire[:60]}")
        level = int(layer.group(1))
        points = POINT.findall(wire)
        if not points:
            raise TraceError(f"wire without a point: {wire[:60]}")
        x, y = float(points[0][0]), float(points[0][1])
        coordinates = [(x, y)]
        for px, py in points[1:]:
            x = x if px == "*" else float(px)
            y = y if py == "*" else float(py)
            coordinates.append((x, y))
        if "RECT" in words:
            coordinates = coordinates[:1]
        xs = [c[0] / units for c in coordinates]
        ys = [c[1] / units for c in coordinates]
        box = (min(xs), min(ys), max(xs), max(ys))
        boxes.append((level, *box))
        via = re.search(r"\bVIA(\d)(\d)", wire)
        if via and len(coordinates) == 1:
            boxes.append((int(via.group(2)), *box))
    return boxes


def wire_length(wires, units):
    return sum(b[3] - b[1] + b[4] - b[2] for b in wire_boxes(wires, units))


class WireIndex:
    """Changed wires on a grid, to find those near a net."""

    def __init__(self, step=2.0):
        self.step = step
        self.cells = defaultdict(list)

    def add(self, net, boxes):
        for box in boxes:
            for key in self.keys(box, NEAR):
                self.cells[key].append((net, box))

    def keys(self, box, margin):
        level, x0, y0, x1, y1 = box
        for i in range(int((x0 - margin) // self.step), int((x1 + margin) // self.step) + 1):
            for j in range(int((y0 - margin) // self.step), int((y1 + margin) // self.step) + 1):
                yield i, j

    def near(self, boxes, own):
        found = set()
        for box in boxes:
            level, x0, y0, x1, y1 = box
            for key in self.keys(box, NEAR):
                for net, other in self.cells.get(key, ()):
                    if net == own or net in found:
                        continue
                    gap = max(other[1] - x1, x0 - other[3], other[2] - y1, y0 - other[4], 0.0)
                    if other[0] == level and gap <= NEAR:
                        found.add(net)
        return found


def net_states(before, after):
    """State of each net: new, joined (other connections), rerouted (other wires), same or removed."""
    states = {}
    for name, net in after.items():
        if name not in before:
            states[name] = "new"
        elif before[name]["pins"] != net["pins"]:
            states[name] = "joined"
        elif before[name]["wires"] != net["wires"]:
            states[name] = "rerouted"
        else:
            states[name] = "same"
    for name in before:
        if name not in after:
            states[name] = "removed"
    return states


# Parasitics of chosen nets

def read_spef(path, wanted):
    """{net: (ground fF, resistance ohm, {neighbour net: coupling fF})} for the wanted nets."""
    names, node_net, raw = {}, {}, {}
    scale = None
    section = current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = "net"
                current = names.get(words[1], words[1]).replace("\\", "")
                if current in wanted:
                    raw[current] = [0.0, 0.0, []]
            elif section == "*CONN" and head in ("*I", "*P"):
                node_net[words[1]] = current
            elif head.startswith("*") and head[1:2].isalpha():
                section = head
            elif section == "map" and head.startswith("*"):
                names[head] = words[1]
            elif section == "*CAP" and current in raw:
                if len(words) == 3:
                    raw[current][0] += float(words[2])
                elif len(words) == 4:
                    raw[current][2].append((words[2], float(words[3])))
            elif section == "*RES" and current in raw and len(words) == 4:
                raw[current][1] += float(words[3])
    if scale is None:
        raise TraceError(f"{path}: no *C_UNIT")
    found = {}
    for net, (ground, resistance, couplings) in raw.items():
        neighbours = defaultdict(float)
        for node, value in couplings:
            owner = node_net.get(node) or names.get(node.split(":")[0], node.split(":")[0]).replace("\\", "")
            neighbours[owner] += value * scale
        found[net] = (ground * scale, resistance, dict(neighbours))
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise TraceError(f"{path}: no parasitics for {len(missing)} nets, first {missing[:3]}")
    return found


def late_derate(path):
    """Late derate of cells and nets in the constraints, which the models leave out."""
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["set_timing_derate"] and "-late" in words and len(words) == 4:
            found[words[3]] = float(words[words.index("-late") + 1])
    if set(found) != {"-cell_delay", "-net_delay"} or len(set(found.values())) != 1:
        raise TraceError(f"{path}: no single late derate for cells and nets: {found}")
    return found["-cell_delay"]


# One path, stage by stage

def arrivals(points, clock_length):
    """Arrival at each point. A path under -ignore_clock_latency starts again from zero at the
    register's clock pin, while the model counts the clock tree, so the arrivals from there on
    are put back on the latency, taking the last clock wire as unchanged."""
    times = [point["arrival"] for point in points]
    clock_pin = clock_length - 1
    if clock_pin >= 1 and times[clock_pin] < times[clock_pin - 1]:
        offset = times[clock_pin - 1] - times[clock_pin]
        times[clock_pin:] = [time + offset for time in times[clock_pin:]]
    return times


def stage_moves(before, after, nets_before, nets_after):
    """Move of each stage (ps), given to the net whose change caused it, or None if the pins differ.

    A cell whose own load did not change and that kept its cell moves only through its input
    slew, so its move goes to the last changed net before it."""
    first = before["source_clock_path"] + before["source_path"]
    second = after["source_clock_path"] + after["source_path"]
    if [p["pin"] for p in first] != [p["pin"] for p in second]:
        return None
    clock_length = len(before["source_clock_path"])
    times = [arrivals(first, clock_length), arrivals(second, clock_length)]
    moves = []
    culprit = None
    for index in range(1, len(first)):
        if index == clock_length:
            culprit = None
        old, new = first[index], second[index]
        step = ((times[1][index] - times[1][index - 1]) - (times[0][index] - times[0][index - 1])) * PS
        net = old.get("net") or first[index - 1].get("net")
        if old.get("instance") and "capacitance" in old:
            change = abs(nets_after[net]["pin"] + nets_after[net]["wire"]
                         - nets_before[net]["pin"] - nets_before[net]["wire"])
            if change >= CAP_STEP or old["cell"] != new["cell"]:
                culprit = net
            owner = culprit or "(clock)"
        else:
            owner = net
        moves.append((index < clock_length, owner, step, old, new))
    return moves


def explain_net(name, before, after, parasitics, states, near, lengths):
    """Capacitance change of a net and what made it. Nets off the traced paths have no
    timing report, so their pins are taken as unchanged."""
    before = before or {"pin": 0.0, "wire": None, "loads": {}}
    after = after or {"pin": 0.0, "wire": None, "loads": {}}
    ground_before, resistance_before, coupled_before = parasitics[0][name]
    ground_after, resistance_after, coupled_after = parasitics[1][name]
    by_state = defaultdict(float)
    neighbours = []
    for other in set(coupled_before) | set(coupled_after):
        change = coupled_after.get(other, 0.0) - coupled_before.get(other, 0.0)
        state = states.get(other, "removed")
        by_state[state] += change
        neighbours.append((change, other, state))
    neighbours.sort(reverse=True)
    if before["wire"] is None:
        wire_change = ground_after - ground_before + sum(by_state.values())
    else:
        wire_change = after["wire"] - before["wire"]
    shared = set(before["loads"]) & set(after["loads"])
    return {
        "total": after["pin"] - before["pin"] + wire_change,
        "pin": after["pin"] - before["pin"],
        "ground": ground_after - ground_before,
        "resistance": resistance_after - resistance_before,
        "length": lengths[1] - lengths[0],
        "coupling": dict(by_state),
        "neighbours": neighbours[:3],
        "near": sorted(near),
        "added": sorted(set(after["loads"]) - set(before["loads"])),
        "removed": sorted(set(before["loads"]) - set(after["loads"])),
        "resized": sorted((pin, before["loads"][pin][0], after["loads"][pin][0]) for pin in shared
                          if before["loads"][pin][0] != after["loads"][pin][0]),
        "state": states.get(name, "removed"),
    }


def net_cause(note):
    if note["added"]:
        return "ECO load"
    if note["removed"]:
        return "load removed"
    if note["resized"]:
        return "load resized"
    if note["state"] == "rerouted":
        return "rerouted"
    if note["near"]:
        return "wires beside it changed"
    return "no change found"


def describe(note):
    coupling = ", ".join(f"{state} {value:+.2f}" for state, value in sorted(note["coupling"].items())
                         if abs(value) >= 0.01)
    text = (f"cap {note['total']:+.2f} fF (pins {note['pin']:+.2f}, ground {note['ground']:+.2f}, "
            f"coupling {coupling or '0'}), wires {note['state']}, length {note['length']:+.2f} um, "
            f"resistance {note['resistance']:+.0f} ohm")
    if note["added"] or note["removed"]:
        text += f", loads +{' '.join(note['added'])} -{' '.join(note['removed'])}"
    if note["resized"]:
        text += ", resized loads " + " ".join(f"{pin} {old}->{new}" for pin, old, new in note["resized"])
    if note["near"]:
        text += f", changed nets beside it {len(note['near'])}: {' '.join(note['near'][:4])}"
    return text


# Comparison of the two layouts

def trace(options):
    worst = model_moves(options.before_lib, options.after_lib)
    derate = late_derate(options.derate_sdc)
    models = (read_model(options.before_lib), read_model(options.after_lib))
    paths_before, nets_before = read_paths(options.before_paths)
    paths_after, nets_after = read_paths(options.after_paths)
    if set(paths_before) != set(paths_after):
        raise TraceError("the two timing sessions traced different outputs")
    missing = sorted(set(nets_before) - set(nets_after))
    if missing:
        raise TraceError(f"nets of the earlier paths missing from the later report: {missing[:3]}")

    units_before, def_before = read_def(options.before_def)
    units_after, def_after = read_def(options.after_def)
    states = net_states(def_before, def_after)
    counts = defaultdict(int)
    clock_counts = defaultdict(int)
    for name, state in states.items():
        counts[state] += 1
        if (def_after.get(name) or def_before[name])["clock"]:
            clock_counts[state] += 1

    index = WireIndex()
    for name, state in states.items():
        if state == "same":
            continue
        if name in def_after:
            index.add(name, wire_boxes(def_after[name]["wires"], units_after))
        if name in def_before and state != "new":
            index.add(name, wire_boxes(def_before[name]["wires"], units_before))

    moved_clocks = sorted(name for name, state in states.items()
                          if state != "same" and (def_after.get(name) or def_before[name])["clock"])
    wanted = set(nets_before) | set(moved_clocks)
    parasitics = (read_spef(options.before_spef, wanted), read_spef(options.after_spef, wanted))
    notes = {}
    for name in wanted:
        if name not in def_before or name not in def_after:
            raise TraceError(f"net {name} of the paths is missing from a layout")
        boxes = wire_boxes(def_after[name]["wires"], units_after) + wire_boxes(def_before[name]["wires"],
                                                                              units_before)
        lengths = (wire_length(def_before[name]["wires"], units_before),
                   wire_length(def_after[name]["wires"], units_after))
        notes[name] = explain_net(name, nets_before.get(name), nets_after.get(name), parasitics, states,
                                  index.near(boxes, name), lengths)

    rows, detail = [], []
    clock_use = defaultdict(list)
    gap = 0.0
    for port in sorted({key[0] for key in paths_before}):
        if port not in worst:
            raise TraceError(f"{port} has no clock-to-output arc in the models")
        edge = max(("rise", "fall"), key=lambda e: worst[port][e])
        for side in ("rise", "fall"):
            before, after = paths_before[(port, side)], paths_after[(port, side)]
            stages = stage_moves(before, after, nets_before, nets_after)
            if stages is None:
                raise TraceError(f"{port} ({side}): the later path goes through other pins")
            total = sum(step for in_clock, owner, step, old, new in stages) / derate
            slew = before["source_clock_path"][0]["slew"] * PS
            at_load = (model_delay(models[1], port, side, slew, options.load)
                       - model_delay(models[0], port, side, slew, options.load))
            gap = max(gap, abs(at_load - total))
            data_nets = [p["net"] for p in before["source_path"] if p.get("instance") and "capacitance" in p]
            parts, by_net = defaultdict(float), defaultdict(float)
            for in_clock, owner, step, old, new in stages:
                if in_clock or owner == "(clock)":
                    part = "clock"
                elif owner == data_nets[0]:
                    part = "register"
                elif owner == data_nets[-1]:
                    part = "output"
                else:
                    part = "logic"
                parts[part] += step / derate
                by_net[(part, owner)] += step / derate

            detail.append(f"{port} ({side}): model {worst[port][side]:+.2f} ps at its worst, "
                          f"{at_load:+.2f} ps at {options.load:g} fF; path {total:+.2f} ps without the "
                          f"derate of {derate:g} ({total * derate:+.2f} ps with it) from {before['startpoint']}")
            for in_clock, owner, step, old, new in stages:
                caps = [f"{p['capacitance'] * FF:6.2f}" if "capacitance" in p else "     -" for p in (old, new)]
                cell = old["cell"] if old["cell"] == new["cell"] else f"{old['cell']} -> {new['cell']}"
                detail.append(f"  {'clock' if in_clock else 'data '} {old['pin']:<48} {cell:<22} "
                              f"{step:+6.2f} ps  cap {caps[0]} -> {caps[1]} fF  to {owner}")
            detail.append("  (stage moves as the timing session reports them, with the derate)")
            for (part, net), step in sorted(by_net.items(), key=lambda item: -abs(item[1])):
                if abs(step) >= 0.2 and net != "(clock)":
                    detail.append(f"  {part} net {net}: {step:+.2f} ps, {describe(notes[net])}")
                    for change, other, state in notes[net]["neighbours"]:
                        if abs(change) >= CAP_STEP:
                            detail.append(f"      coupling to {other} ({state}) {change:+.2f} fF")
            detail.append("")
            if side != edge:
                continue

            heavy = worst[port][side] - at_load
            data_steps = {key: step for key, step in by_net.items() if key[0] != "clock"}
            clock_steps = {key: step for key, step in by_net.items() if key[0] == "clock" and key[1] != "(clock)"}
            output_net = data_nets[-1]
            largest = max(data_steps.values(), default=0.0)
            if heavy > max(largest, parts["clock"]):
                owner = output_net
                cause = f"output net at heavy load: {net_cause(notes[owner])}"
            elif parts["clock"] >= largest:
                owner = max(clock_steps, key=clock_steps.get)[1] if clock_steps else "(clock)"
                cause = "launch clock"
            else:
                part, owner = max(data_steps, key=data_steps.get)
                cause = f"{PART_NAMES[part]}: {net_cause(notes[owner])}"
            for (p, net), step in by_net.items():
                if p == "clock" and net != "(clock)" and step >= 0.2:
                    clock_use[net].append((port, step))
            rows.append({"port": port, "edge": edge, "worst": worst[port][edge], "at_load": at_load,
                         "path": total, "heavy": heavy, "parts": {name: parts.get(name, 0.0) for name in SEGMENTS},
                         "cause": cause, "net": owner})

    summary = (f"nets of the later layout against the earlier: {counts['new']} new, {counts['joined']} with "
               f"other connections, {counts['rerouted']} rerouted with the same connections, {counts['same']} "
               f"unchanged, {counts['removed']} removed; clock nets: "
               + ", ".join(f"{clock_counts[s]} {s}" for s in ("new", "joined", "rerouted", "same", "removed")))
    clock_lines = ["clock nets on the traced paths that moved an output by 0.2 ps or more:"]
    for net, uses in sorted(clock_use.items(), key=lambda item: -max(step for port, step in item[1])):
        clock_lines.append(f"  {net}: up to {max(step for port, step in uses):+.2f} ps on {len(uses)} outputs, "
                           f"{describe(notes[net])}")
    clock_lines += ["", "clock nets whose wires changed:"]
    for net in moved_clocks:
        traced = len(clock_use.get(net, []))
        clock_lines.append(f"  {net}: {describe(notes[net])}, on {traced} traced outputs")
    Path(options.detail).write_text("\n".join([summary, ""] + clock_lines + [""] + detail))
    write_table(options.table, rows, options.load)

    print(f"trace_model_moves: {len(rows)} outputs traced")
    print(f"trace_model_moves: {summary}")
    print(f"trace_model_moves: largest gap between a path move and its model move at {options.load:g} fF: "
          f"{gap:.2f} ps")
    if gap > options.tolerance:
        raise TraceError(f"a path moved {gap:.2f} ps apart from its model, more than {options.tolerance} ps")
    return 0


def simple_table(heads, cells):
    widths = [max(len(heads[i]), *(len(c[i]) for c in cells)) for i in range(len(heads))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(c, widths)).rstrip() for c in cells]
    return lines + [rule]


def write_table(path, rows, load):
    """Both tables in reStructuredText: every output grouped by cause, and the groups."""
    groups = defaultdict(list)
    for row in rows:
        groups[row["cause"]].append(row)
    order = sorted(groups, key=lambda g: -max(r["worst"] for r in groups[g]))
    cells = []
    for group in order:
        for row in sorted(groups[group], key=lambda r: -r["worst"]):
            cells.append((f"``{row['port']}``", row["edge"], f"{row['worst']:+.1f}", f"{row['path']:+.1f}",
                          *(f"{row['parts'][name]:+.1f}" for name in SEGMENTS), f"{row['heavy']:+.1f}",
                          row["cause"], f"``{row['net']}``"))
    lines = simple_table(("output", "edge", "model", "path", *SEGMENTS, "heavy load", "cause", "net"), cells)
    summary = [(group, str(len(groups[group])),
                f"{min(r['worst'] for r in groups[group]):+.1f} to {max(r['worst'] for r in groups[group]):+.1f}")
               for group in order]
    lines += [""] + simple_table(("cause", "outputs", "model moves (ps)"), summary)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    select = commands.add_parser("select", help="list the outputs whose arcs moved")
    select.add_argument("--before-lib", required=True)
    select.add_argument("--after-lib", required=True)
    select.add_argument("--moved", type=float, default=4.0, help="ps")
    select.add_argument("--also", nargs="*", default=[], help="outputs to trace as well")
    select.add_argument("--out", required=True)

    compare = commands.add_parser("trace", help="compare the paths through the outputs")
    for side in ("before", "after"):
        for kind in ("lib", "paths", "def", "spef"):
            compare.add_argument(f"--{side}-{kind}", required=True)
    compare.add_argument("--derate-sdc", required=True, help="constraints that hold the late derate")
    compare.add_argument("--load", type=float, default=10.0, help="external load of the outputs (fF)")
    compare.add_argument("--tolerance", type=float, default=0.5,
                         help="largest gap allowed between a path move and its model move (ps)")
    compare.add_argument("--table", required=True)
    compare.add_argument("--detail", required=True)

    options = parser.parse_args()
    try:
        return select_ports(options) if options.command == "select" else trace(options)
    except (TraceError, OSError) as error:
        print(f"trace_model_moves: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
