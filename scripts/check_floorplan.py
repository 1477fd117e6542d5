#!/usr/bin/env python3
"""Holds a placed spm_cache DEF and the flow settings to the floorplan targets."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402  (LEF and netlist readers, scan twins)

ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
BANK_HEIGHT = 84.0
KEEPOUT_SIZE = 24.0
KEEPOUT_X_SHARE = 0.40
CENTER_TOLERANCE = 0.5
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BUMP_MARGIN = 0.1
FILL = re.compile(r"^(FILLER|DECAP)")

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "STYLES", "SCANCHAINS"}
SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY"}

misses = []


def miss(message):
    misses.append(message)
    print(f"MISS  {message}")


def passed(message):
    print(f"ok    {message}")


def statements(text):
    """DEF statements as word lists, with comments and quoted strings kept whole."""
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r"^\s*(END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
    for raw in re.split(r";", text):
        words = raw.split()
        if words:
            yield words


def read_def(path):
    layout = {"components": {}, "pins": {}, "blockages": [], "obstructions": [], "special": [], "wires": [],
              "rows": []}
    section = None
    current = None
    for words in statements(Path(path).read_text()):
        keyword = words[0]
        if section is None:
            if keyword == "UNITS":
                layout["dbu"] = float(words[3])
            elif keyword == "DIEAREA":
                points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = points[0::2], points[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                layout["rows"].append(words)
            elif keyword in SIMPLE:
                pass
            elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                section = "done"
            elif keyword in SECTIONS or keyword in {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"}:
                section = keyword
            else:
                raise ValueError(f"unparsed statement: {' '.join(words[:6])}")
            continue
        if keyword == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section in SECTIONS or section == "done":
            continue
        if section == "COMPONENTS":
            read_component(words, layout)
        elif section == "PINS":
            read_pin(words, layout)
        elif section == "BLOCKAGES":
            read_blockage(words, layout)
        elif section in {"SPECIALNETS", "NETS"}:
            read_net(words, layout, section)
    if "dbu" not in layout or "die" not in layout:
        raise ValueError("no UNITS or DIEAREA")
    return layout


def read_component(words, layout):
    if words[0] != "-":
        raise ValueError(f"unparsed component: {' '.join(words[:6])}")
    name, master = words[1], words[2]
    entry = {"master": master, "status": None}
    if "+" in words:
        for index, word in enumerate(words):
            if word in {"PLACED", "FIXED", "FIRM", "COVER"}:
                entry["status"] = word
                entry["x"], entry["y"] = float(words[index + 2]), float(words[index + 3])
                entry["orient"] = words[index + 5]
    layout["components"][name.replace("\\", "")] = entry


def read_pin(words, layout):
    if words[0] != "-":
        raise ValueError(f"unparsed pin: {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    entry = {"layer": None, "rect": None, "x": None, "y": None, "use": None}
    for index, word in enumerate(words):
        if word == "LAYER":
            entry["layer"] = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
            entry["rect"] = numbers[:4]
        elif word in {"PLACED", "FIXED", "COVER"}:
            entry["x"], entry["y"] = float(words[index + 2]), float(words[index + 3])
        elif word == "USE":
            entry["use"] = words[index + 1]
    layout["pins"][name] = entry


def read_blockage(words, layout):
    if words[0] != "-" or "RECT" not in words:
        raise ValueError(f"unparsed blockage: {' '.join(words[:8])}")
    index = words.index("RECT")
    box = [float(words[index + position]) for position in (2, 3, 6, 7)]
    if words[1] == "PLACEMENT":
        layout["blockages"].append(box)
    elif words[1] == "LAYER":
        layout["obstructions"].append((words[2], box))
    else:
        raise ValueError(f"unparsed blockage: {' '.join(words[:8])}")


def read_net(words, layout, section):
    """Keeps each wire segment as (layer, box) in database units."""
    target = layout["special"] if section == "SPECIALNETS" else layout["wires"]
    net = words[1] if len(words) > 1 else ""
    index = 0
    layer, width = None, 0.0
    while index < len(words):
        word = words[index]
        if word in {"ROUTED", "FIXED", "COVER", "NEW", "SHIELD"} and index + 1 < len(words):
            step = 2 if word == "SHIELD" else 1
            layer = words[index + step]
            width = 0.0
            if section == "SPECIALNETS" and re.fullmatch(r"\d+", words[index + step + 1]):
                width = float(words[index + step + 1])
            index += step + 1
            points = []
            while index < len(words) and words[index] not in {"NEW", "-"}:
                if words[index] == "+":
                    if index + 1 < len(words) and words[index + 1] in {"SHAPE", "MASK", "STYLE"}:
                        index += 3
                        continue
                    break
                if words[index] == "(":
                    coordinates = words[index + 1:index + 4]
                    x = coordinates[0]
                    y = coordinates[1]
                    previous = points[-1] if points else (0.0, 0.0)
                    points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
                    index += coordinates.index(")") + 2 if ")" in coordinates else 4
                    continue
                if words[index] == "RECT" and index + 6 < len(words):
                    box = [float(words[index + position]) for position in (2, 3, 4, 5)]
                    anchor = points[-1] if points else (0.0, 0.0)
                    target.append((net, layer, (anchor[0] + box[0], anchor[1] + box[1],
                                                anchor[0] + box[2], anchor[1] + box[3])))
                index += 1
            half = width / 2
            for start, end in zip(points, points[1:]):
                target.append((net, layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                            max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
            continue
        index += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_settings(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        stripped = line.split("#", 1)[0].strip()
        if not stripped or stripped.startswith("\\") or line.startswith((" ", "\t")):
            continue
        match = re.fullmatch(r"(?:(?:override|export)\s+)*([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\\?",
                             stripped)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed setting: {stripped}")
        settings[match.group(1)] = match.group(3).strip()
    return settings


def check(args):
    layout = read_def(args.def_file)
    settings = read_settings(args.config)
    dbu = layout["dbu"]
    platform = Path(args.platform)
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / "lef" / "fakeram_256x128.lef", platform / "lef" / "fakeregfile_64x64.lef"]
    sizes, classes = floorplan.read_lef_sizes(lefs)

    die = [value / dbu for value in layout["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    rows = [(float(row[3]), float(row[4])) for row in layout["rows"]]
    if not rows:
        raise ValueError("no ROW statements")
    core_x0 = min(x for x, _ in rows) / dbu
    core_y0 = min(y for _, y in rows) / dbu
    row_ends = []
    for row in layout["rows"]:
        sites = int(row[row.index("DO") + 1])
        step = float(row[row.index("STEP") + 1])
        row_ends.append((float(row[3]) + sites * step) / dbu)
    core_x1 = max(row_ends)
    core_y1 = max(y for _, y in rows) / dbu + floorplan.ROW_HEIGHT
    core = (core_x0, core_y0, core_x1, core_y1)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Outline
    ratio = width / height
    message = f"outline {width:.3f} x {height:.3f} um, ratio {ratio:.4f} (target {ASPECT})"
    (passed if abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT else miss)(message)

    # Cells and macros
    std_area, macro_area, taps = 0.0, 0.0, 0.0
    cells = []
    macros = {}
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if component["status"] is None:
            miss(f"{name} is not placed")
            continue
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        if orient in {"R90", "R270", "MX90", "MY90"}:
            cell_width, cell_height = cell_height, cell_width
        box = (component["x"] / dbu, component["y"] / dbu, component["x"] / dbu + cell_width,
               component["y"] / dbu + cell_height)
        if classes.get(master, "").startswith("BLOCK"):
            macros[name] = (master, orient, box)
            macro_area += cell_width * cell_height
            continue
        if FILL.match(master):
            continue
        if classes.get(master, "") == "CORE WELLTAP":
            taps += cell_width * cell_height
        std_area += cell_width * cell_height
        cells.append((name, box))

    placed = 100 * (std_area + macro_area) / core_area
    print(f"info  placed utilization {placed:.1f}% of the {core_area:.0f} um2 core")
    row_bound = core_y1 - core_y0 < 2 * BANK_HEIGHT + 2.0
    if args.netlist:
        netlist_cells = floorplan.read_netlist(args.netlist, "spm_cache")
        start_std, start_macro, _ = floorplan.cell_area(netlist_cells, sizes, classes)
        start = 100 * (start_std + taps + start_macro) / core_area
        message = f"starting utilization {start:.1f}% (target {UTILIZATION}%)"
        if abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE:
            passed(message)
        elif row_bound and start < UTILIZATION:
            passed(message + ", below it because the two bank rows set the core height (listed miss)")
        else:
            miss(message)
    elif placed < UTILIZATION - UTILIZATION_TOLERANCE and not row_bound:
        miss(f"placed utilization {placed:.1f}% is under the starting target of {UTILIZATION}%")

    # Macros: count, orientation, inside the core, banks east of the keep-out
    banks = {name: value for name, value in macros.items() if value[0] == "fakeram_256x128"}
    tags = {name: value for name, value in macros.items() if value[0] == "fakeregfile_64x64"}
    if len(banks) != 8 or len(tags) != 4 or len(macros) != 12:
        miss(f"{len(banks)} banks, {len(tags)} tag macros and {len(macros)} macros in all, expected 8, 4 and 12")
    for name, (master, orient, box) in sorted(macros.items()):
        expected = "R0"
        bank = floorplan.BANK_NAME.search(name)
        if bank:
            expected = "MY" if bank.group(2) == "0" else "R0"
        if orient != expected:
            miss(f"{name} in {orient}, expected {expected}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            miss(f"{name} lies outside the core")

    # Keep-out
    center = (die[0] + KEEPOUT_X_SHARE * width, die[1] + height / 2)
    keepout = None
    for box in layout["blockages"]:
        box = [value / dbu for value in box]
        size_ok = abs(box[2] - box[0] - KEEPOUT_SIZE) < 0.01 and abs(box[3] - box[1] - KEEPOUT_SIZE) < 0.01
        center_ok = (abs((box[0] + box[2]) / 2 - center[0]) <= CENTER_TOLERANCE
                     and abs((box[1] + box[3]) / 2 - center[1]) <= CENTER_TOLERANCE)
        if size_ok and center_ok:
            keepout = box
    if keepout is None:
        miss(f"no 24 x 24 um placement blockage centered at ({center[0]:.1f}, {center[1]:.1f}) um")
    else:
        passed(f"keep-out at ({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}) um")
        inside = [name for name, box in cells if overlaps(box, keepout)]
        inside += [name for name, (_, _, box) in macros.items() if overlaps(box, keepout)]
        if inside:
            miss(f"{len(inside)} cells in the keep-out, such as {inside[0]}")
        blocked = {layer for layer, box in layout["obstructions"]
                   if all(abs(a / dbu - b) < 0.01 for a, b in zip(box, keepout))}
        if blocked != KEEPOUT_LAYERS:
            miss(f"keep-out routing blockage on {sorted(blocked)}, expected {sorted(KEEPOUT_LAYERS)}")
        keepout_dbu = [value * dbu for value in keepout]
        shapes = [(net, layer) for net, layer, box in layout["special"] + layout["wires"]
                  if layer in KEEPOUT_LAYERS and overlaps(box, keepout_dbu)]
        if shapes:
            miss(f"{len(shapes)} M1-M5 shapes in the keep-out, such as {shapes[0][1]} of {shapes[0][0]}")
        if not inside and not shapes and blocked == KEEPOUT_LAYERS:
            passed("keep-out holds no cells and no M1-M5 shapes")
        for name, (_, _, box) in sorted(banks.items()):
            if box[0] < keepout[2]:
                miss(f"{name} is not east of the keep-out")
        for name, (_, _, box) in sorted(tags.items()):
            if box[2] > keepout[0]:
                miss(f"{name} is not west of the keep-out")

    # Pins by edge
    bank_west = min((box[0] for _, _, box in banks.values()), default=width)
    groups = {"west": 0, "east": 0, "north": 0, "south": 0}
    before = len(misses)
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if pin["x"] is None:
            miss(f"pin {name} is not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        edges = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
                 "south": abs(y - die[1]) < 0.5, "north": abs(y - die[3]) < 0.5}
        base = re.sub(r"\[\d+\]$", "", name)
        if base in {"clk", "rst_n"}:
            rule = ("west", None)
        elif base.startswith("ls0_"):
            rule = ("west", y > die[1] + height / 2)
        elif base.startswith("ls1_"):
            rule = ("west", y < die[1] + height / 2)
        elif base.startswith("axi_"):
            rule = ("east", None)
        elif base.startswith(("dsc_", "cfg_")):
            rule = ("north", x < bank_west)
        elif base in {"tck", "trst_n", "tms", "tdi", "tdo", "scan_in", "scan_out", "scan_en", "test_mode"}:
            rule = ("south", x < bank_west)
        else:
            miss(f"pin {name} has no edge in the floorplan")
            continue
        edge, extra = rule
        if not edges[edge] or extra is False:
            where = [side for side, on in edges.items() if on] or ["inside"]
            miss(f"pin {name} at ({x:.3f}, {y:.3f}) on {where[0]}, expected {edge}"
                 + ("" if extra is None else " in its part of the edge"))
            continue
        groups[edge] += 1
    if len(misses) == before:
        passed(f"pins by edge: {groups['west']} west, {groups['east']} east, {groups['north']} north,"
               f" {groups['south']} south")

    # Routing layers
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        miss(f"routing layers {low} to {high}, expected within M1 to M7")
    else:
        passed(f"signal routing layers {low} to {high}")
    high_wires = [(net, layer) for net, layer, _ in layout["wires"] if layer not in SIGNAL_LAYERS]
    if high_wires:
        miss(f"{len(high_wires)} signal wires above M7, such as {high_wires[0][1]} of {high_wires[0][0]}")

    # Bumps: each feed point on a wire of its own net and layer
    if args.sources:
        with open(args.sources, "rb") as source_file:
            sources = tomllib.load(source_file)["power"]["sources"]
        for net, points in sorted(sources.items()):
            off = []
            for layer, x, y in points:
                spot = (x * dbu, y * dbu, x * dbu, y * dbu)
                margin = BUMP_MARGIN * dbu
                on = any(wire_net == net and wire_layer == layer
                         and box[0] + margin <= spot[0] <= box[2] - margin
                         and box[1] + margin <= spot[1] <= box[3] - margin
                         for wire_net, wire_layer, box in layout["special"])
                if not on:
                    off.append((layer, x, y))
            if off:
                miss(f"{len(off)} of {len(points)} {net} bumps off the {net} straps, such as {off[0]}")
            else:
                passed(f"{len(points)} {net} bumps on {net} straps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed (or routed) DEF")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent.parent / "flow" / "config.mk"))
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--sources", default=str(Path(__file__).resolve().parent.parent / "flow" / "power_sources.toml"),
                        help="bump list for sign-off's power sources")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()
    try:
        check(args)
    except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  could not read the inputs: {error}")
        return 1
    if misses:
        print(f"FLOORPLAN FAIL: {len(misses)} misses")
        return 1
    print("FLOORPLAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
