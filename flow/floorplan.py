#!/usr/bin/env python3
"""Writes the floorplan, power grid and bump list of spm_cache from its synthesized netlist."""

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Targets of the floorplan
UTILIZATION = 0.52
ASPECT = 1.25
MIN_CORE_HEIGHT = 169.0
KEEPOUT_SIZE = 24.0
KEEPOUT_X_SHARE = 0.40
CHANNEL_WIDTH = 12.0
EAST_STRIP = 20.0
MACRO_GAP = 2.16
# Macros that stand back to back keep this apart, since their M4 obstructions are wide metal,
# which needs 72 nm of space
MACRO_SPACING = 0.192
CORE_MARGIN = 2.16
ROW_MARGIN = 0.6

# Grids of the kit (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
DBU = 1000

# Power grid above M6 and the bumps
M7_WIDTH = 0.544
M7_PITCH = 10.8
M8_WIDTH = 2.0
M8_PITCH = 6.25
M9_WIDTH = 4.0
MESH_PITCH = 12.5
# VDD M9 straps lie this far east of the die's west edge and every MESH_PITCH on, with VSS halfway
M9_VDD_X = 6.25
TAG_M5_PITCH = 1.08
TAG_M7_PITCH = 2.7
BUMP_PITCH = 50.0
BUMP_EDGE = 4.0

# Scan twins counted in place of the plain flops, since the swap follows the floorplan
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3",
    "DFFLQNx1": "SDFLx1", "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3",
}

BANK_MASTER = "fakeram_256x128"
TAG_MASTER = "fakeregfile_64x64"
BANK_NAME = re.compile(r"u_bank_h([01])_p([01])_w([01])\b")
TAG_NAME = re.compile(r"u_tag_h([01])_m([01])\b")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify"}


def fail(message):
    print(f"floorplan.py: {message}", file=sys.stderr)
    sys.exit(1)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def um(value):
    return f"{value:.3f}"


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as lef:
            name = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_netlist(path, top):
    """Returns {instance name: master} for the flattened top, expanding any hierarchy."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(2)
        cells = []
        for statement in body.split(";"):
            statement = statement.strip()
            head = re.match(r"([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                            statement, flags=re.S)
            if not head or head.group(1) in KEYWORDS:
                continue
            cells.append((head.group(3).lstrip("\\"), head.group(1)))
        modules[match.group(1).lstrip("\\")] = cells
    if top not in modules:
        fail(f"module {top} not found in {path}")

    flat = {}

    def expand(module, prefix, depth):
        if depth > 64:
            fail(f"hierarchy under {module} is too deep")
        for name, master in modules[module]:
            if master in modules:
                expand(master, f"{prefix}{name}/", depth + 1)
            else:
                flat[prefix + name] = master

    expand(top, "", 0)
    return flat


def find_macros(cells, classes):
    banks, tags = {}, {}
    for name, master in cells.items():
        if not classes.get(master, "").startswith("BLOCK"):
            continue
        bank = BANK_NAME.search(name)
        tag = TAG_NAME.search(name)
        if master == BANK_MASTER and bank:
            key = tuple(int(digit) for digit in bank.groups())
            if key in banks:
                fail(f"two banks match {bank.group(0)}: {banks[key]} and {name}")
            banks[key] = name
        elif master == TAG_MASTER and tag:
            key = tuple(int(digit) for digit in tag.groups())
            if key in tags:
                fail(f"two tag macros match {tag.group(0)}: {tags[key]} and {name}")
            tags[key] = name
        else:
            fail(f"macro {name} ({master}) has no place in the floorplan")
    if len(banks) != 8 or len(tags) != 4:
        fail(f"expected 8 banks and 4 tag macros, found {len(banks)} and {len(tags)}")
    return banks, tags


def cell_area(cells, sizes, classes):
    standard, macro, flops = 0.0, 0.0, 0
    for name, master in cells.items():
        if master not in sizes:
            fail(f"no LEF size for {master} (instance {name})")
        width, height = sizes[master]
        if classes.get(master, "").startswith("BLOCK"):
            macro += width * height
            continue
        stem, _, suffix = master.partition("_ASAP7_75t_")
        if stem in SCAN_TWIN:
            twin = f"{SCAN_TWIN[stem]}_ASAP7_75t_{suffix}"
            width, height = sizes[twin]
            flops += 1
        standard += width * height
    return standard, macro, flops


def tap_area(core_width, core_height, sizes):
    # The kit's rule puts a tap every 50 um along a row and an end cap (the same cell) at both
    # ends of each row piece. The macros and the keep-out cut a row into about 3.2 pieces.
    width, height = sizes["TAPCELL_ASAP7_75t_L"]
    rows = core_height / ROW_HEIGHT
    return rows * (core_width / 50.0 + 2 * 3.2) * width * height


def size_core(standard, macro, sizes):
    """Core height and width for the target utilization, die at the target aspect ratio."""
    margin = 2 * CORE_MARGIN
    height = 100.0
    for _ in range(50):
        area = (standard + macro + tap_area(ASPECT * (height + margin) - margin, height, sizes)) / UTILIZATION
        # core width = ASPECT * (height + margin) - margin, core area = width * height
        a, b, c = ASPECT, ASPECT * margin - margin, -area
        height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    return height


def plan(netlist, top, platform):
    lef_dir = platform / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / f"{BANK_MASTER}.lef",
                                                                      lef_dir / f"{TAG_MASTER}.lef"]
    sizes, classes = read_lef_sizes(lefs)
    cells = read_netlist(netlist, top)
    banks, tags = find_macros(cells, classes)
    standard, macro, flops = cell_area(cells, sizes, classes)

    # Outline: 52% of the core, unless two bank rows need more height
    height = size_core(standard, macro, sizes)
    row_bound = height < MIN_CORE_HEIGHT
    rows = math.ceil(max(height, MIN_CORE_HEIGHT) / ROW_HEIGHT - 1e-9)
    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * CORE_MARGIN
    core_width = snap_up(ASPECT * die_height - 2 * CORE_MARGIN, SITE_WIDTH)
    die_width = core_width + 2 * CORE_MARGIN
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    taps = tap_area(core_width, core_height, sizes)
    utilization = (standard + macro + taps) / (core_width * core_height)

    # Keep-out at 40% of the die width and half its height, on the row grid
    center_x = KEEPOUT_X_SHARE * die_width
    center_y = die_height / 2
    keepout = (snap_down(center_x - KEEPOUT_SIZE / 2, SITE_WIDTH), snap_down(center_y - KEEPOUT_SIZE / 2, ROW_HEIGHT))
    keepout = (*keepout, keepout[0] + KEEPOUT_SIZE, keepout[1] + KEEPOUT_SIZE)

    # Bank rows east of the keep-out: w0 of pair 0 (MY), lo channel, w0 of pair 1 (R0),
    # w1 of pair 0 (MY), hi channel, w1 of pair 1 (R0)
    bank_width, bank_height = sizes[BANK_MASTER]
    row_width = 4 * bank_width + 2 * CHANNEL_WIDTH + MACRO_SPACING
    row_x = snap_down(core[2] - EAST_STRIP - row_width, M4_PITCH)
    if row_x < keepout[2] + MACRO_GAP:
        fail(f"bank rows start at {row_x:.2f} um, inside the keep-out's margin (ends at {keepout[2]:.2f} um)")
    south_y = snap_up(core[1], M4_PITCH)
    north_y = snap_down(core[3] - bank_height, M4_PITCH)
    if north_y < south_y + bank_height:
        fail("the two bank rows overlap")
    columns = [(0, 0, "MY", 0.0), (1, 0, "R0", CHANNEL_WIDTH), (0, 1, "MY", MACRO_SPACING), (1, 1, "R0", CHANNEL_WIDTH)]
    bank_places = []
    for half, y in ((0, south_y), (1, north_y)):
        x = row_x
        for pair, word, orient, gap in columns:
            x = snap_up(x + gap, M4_PITCH)
            bank_places.append((banks[(half, pair, word)], x, y, orient, f"h{half}_p{pair}_w{word}"))
            x += bank_width

    # Tag column west of the keep-out, half 0 below the center line, pins facing west
    tag_width, tag_height = sizes[TAG_MASTER]
    tag_x = snap_down(keepout[0] - MACRO_GAP - tag_width, M4_PITCH)
    tag_places = []
    y = snap_down(center_y - 2 * tag_height - 1.5 * MACRO_SPACING, M4_PITCH)
    for half, macro_index in ((0, 0), (0, 1), (1, 0), (1, 1)):
        tag_places.append((tags[(half, macro_index)], tag_x, y, "R0", f"h{half}_m{macro_index}"))
        y = snap_up(y + tag_height + MACRO_SPACING, M4_PITCH)

    return {
        "netlist": netlist, "cells": len(cells), "flops": flops, "standard": standard, "macro": macro,
        "taps": taps, "utilization": utilization, "row_bound": row_bound, "height_for_target": height,
        "die": (0.0, 0.0, die_width, die_height), "core": core, "keepout": keepout,
        "banks": bank_places, "tags": tag_places, "row_x": row_x,
    }


def bump_array(die, shift=0.0):
    """Bump centers of the chip's array over the die as (net, x, y): one 50 um array that both rails
    share, VDD and VSS alternating in x and y, centered on the die. A shift moves the whole array in
    x and y, every bump keeping its net, and the bumps that then fall off the die are dropped."""
    width, height = die[2], die[3]
    columns = int((width - 2 * BUMP_EDGE) // BUMP_PITCH) + 1
    rows = int((height - 2 * BUMP_EDGE) // BUMP_PITCH) + 1
    x0 = (width - (columns - 1) * BUMP_PITCH) / 2 + shift
    y0 = (height - (rows - 1) * BUMP_PITCH) / 2 + shift
    first_i = math.ceil((BUMP_EDGE - x0) / BUMP_PITCH - 1e-9)
    first_j = math.ceil((BUMP_EDGE - y0) / BUMP_PITCH - 1e-9)
    array = []
    j = first_j
    while y0 + j * BUMP_PITCH <= height - BUMP_EDGE + 1e-9:
        i = first_i
        while x0 + i * BUMP_PITCH <= width - BUMP_EDGE + 1e-9:
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            array.append((net, round(x0 + i * BUMP_PITCH, 3), round(y0 + j * BUMP_PITCH, 3)))
            i += 1
        j += 1
    return array


def m9_straps(core):
    """Center lines of the M9 straps of each net, as pdngen lays them within the core."""
    straps = {"VDD": [], "VSS": []}
    x = M9_VDD_X
    while x - M9_WIDTH / 2 >= core[0] - 1e-9 and x + MESH_PITCH / 2 + M9_WIDTH / 2 <= core[2] + 1e-9:
        straps["VDD"].append(round(x, 3))
        straps["VSS"].append(round(x + MESH_PITCH / 2, 3))
        x += MESH_PITCH
    return straps


def feed_points(array, straps):
    """Each bump fed at one point, on the nearest M9 strap of its own net, with the distance moved in x."""
    points = []
    for net, x, y in array:
        if not straps.get(net):
            fail(f"no M9 strap of {net} for the bump at ({x:.3f}, {y:.3f})")
        strap = min(straps[net], key=lambda center: abs(center - x))
        points.append((net, strap, y, round(strap - x, 3)))
    return points


def write_floorplan(layout, path, source):
    die, core, keepout = layout["die"], layout["core"], layout["keepout"]
    lines = [
        f"# Generated by flow/floorplan.py from {source}. Rerun the generator rather than editing.",
        f"# {layout['cells']} cells ({layout['flops']} flops counted as scan flops): {layout['standard']:.0f} um2,"
        f" taps about {layout['taps']:.0f} um2, macros {layout['macro']:.0f} um2.",
    ]
    if layout["row_bound"]:
        lines.append(f"# 52% would give a core {layout['height_for_target']:.1f} um tall, under the two bank rows."
                     f" The rows set the height, and the starting utilization is"
                     f" {100 * layout['utilization']:.1f}%.")
    else:
        lines.append(f"# Starting utilization {100 * layout['utilization']:.1f}% of the core.")
    lines += [
        "",
        "# Outline (config.mk reads these two lines)",
        f"set die_area {{{' '.join(um(value) for value in die)}}}",
        f"set core_area {{{' '.join(um(value) for value in core)}}}",
        "",
        "proc macro_named {pattern} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    error \"floorplan: [llength $found] macros match $pattern\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
        "proc place_fixed {pattern x y orient} {",
        "  set inst [macro_named $pattern]",
        "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact",
        "  $inst setPlacementStatus FIRM",
        "}",
        "",
        "# Keep-out for the thermal and process monitor: no cells, no M1-M5 wires",
        f"set keepout {{{' '.join(um(value) for value in keepout)}}}",
        "create_blockage -region $keepout",
        "foreach layer {M1 M2 M3 M4 M5} {",
        "  create_obstruction -region $keepout -layer $layer",
        "}",
        "",
    ]

    # Rows through the keep-out are split so that the M1/M2 rails stop at it
    lines += [
        "# Split the rows that pass within 0.6 um of the keep-out. The M5 straps stop short of it, so",
        "# the rails of those rows would reach the grid only at their far ends.",
        "set block [ord::get_db_block]",
        f"set keepout_dbu [lmap value $keepout {{expr {{round($value * {DBU})}}}}]",
        "lassign $keepout_dbu keepout_x0 keepout_y0 keepout_x1 keepout_y1",
        f"set margin {round(ROW_MARGIN * DBU)}",
        "foreach row [$block getRows] {",
        "  set box [$row getBBox]",
        "  if {[$box yMin] >= $keepout_y1 + $margin || [$box yMax] <= $keepout_y0 - $margin} {",
        "    continue",
        "  }",
        "  set site [$row getSite]",
        "  set site_width [$site getWidth]",
        "  set name [$row getName]",
        "  set orient [$row getOrient]",
        "  set x0 [$box xMin]",
        "  set x1 [$box xMax]",
        "  set y [$box yMin]",
        "  odb::dbRow_destroy $row",
        "  set west_sites [expr {($keepout_x0 - $x0) / $site_width}]",
        "  odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $site_width",
        "  set east_x [expr {$x0 + (($keepout_x1 - $x0 + $site_width - 1) / $site_width) * $site_width}]",
        "  set east_sites [expr {($x1 - $east_x) / $site_width}]",
        "  odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width",
        "}",
        "",
        "# Bank rows: tag half 0 on the south edge, half 1 on the north edge",
    ]
    for name, x, y, orient, label in layout["banks"]:
        lines.append(f"place_fixed *u_bank_{label}* {um(x)} {um(y)} {orient}")
    lines += ["", "# Tag column west of the keep-out, pins facing west"]
    for name, x, y, orient, label in layout["tags"]:
        lines.append(f"place_fixed *u_tag_{label}* {um(x)} {um(y)} {orient}")

    # North and south pins stay west of the bank rows
    middle = die[3] / 2
    pin_end = layout["row_x"] - 4.0
    lines += [
        "",
        "# Pins by edge",
        f"set_io_pin_constraint -pin_names {{clk rst_n}} -region left:{um(middle - 6)}-{um(middle + 6)}",
        f"set_io_pin_constraint -pin_names [get_ports ls0_*] -region left:{um(middle + 6)}-{um(die[3] - 2)}",
        f"set_io_pin_constraint -pin_names [get_ports ls1_*] -region left:2.000-{um(middle - 6)}",
        "set_io_pin_constraint -pin_names [get_ports axi_*] -region right:*",
        f"set_io_pin_constraint -pin_names [get_ports {{cfg_* dsc_*}}] -region top:2.000-{um(pin_end)}",
        f"set_io_pin_constraint -pin_names [get_ports {{tck trst_n tms tdi tdo scan_* test_mode}}]"
        f" -region bottom:2.000-{um(pin_end)}",
        "place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2",
        "",
    ]
    path.write_text("\n".join(lines))


def write_pdn(layout, path, source):
    core = layout["core"]
    # pdngen counts strap offsets from the core's lower left corner to the strap's center line
    m9_offset = (M9_VDD_X - core[0]) % MESH_PITCH
    m8_offset = (M8_PITCH / 4 - core[1]) % M8_PITCH
    text = f"""# Generated by flow/floorplan.py from {source}. Rerun the generator rather than editing.

# Supplies
add_global_connection -net VDD -pin_pattern {{^VDD$}} -power
add_global_connection -net VSS -pin_pattern {{^VSS$}} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and M5/M6 straps in the kit's pattern
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps and the M8/M9 mesh that the bumps feed
add_pdn_stripe -grid core -layer M7 -width {M7_WIDTH} -spacing {M7_PITCH / 2 - M7_WIDTH:.3f} -pitch {M7_PITCH} -offset 1.000
add_pdn_stripe -grid core -layer M8 -width {M8_WIDTH} -spacing {M8_PITCH / 2 - M8_WIDTH:.3f} -pitch {M8_PITCH} -offset {m8_offset:.3f} -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width {M9_WIDTH} -spacing {MESH_PITCH / 2 - M9_WIDTH:.3f} -pitch {MESH_PITCH} -offset {m9_offset:.3f} -starts_with POWER

# Vias. The cut pitches above M6 keep the deck's V6, V7 and V8 spacing.
add_pdn_connect -grid core -layers {{M1 M2}}
add_pdn_connect -grid core -layers {{M2 M5}}
add_pdn_connect -grid core -layers {{M5 M6}}
add_pdn_connect -grid core -layers {{M6 M7}} -cut_pitch 0.078
add_pdn_connect -grid core -layers {{M7 M8}} -cut_pitch 0.078
add_pdn_connect -grid core -layers {{M8 M9}} -cut_pitch 0.114

# The kit's view of a tag macro takes 1.345 pJ on each edge of each of its two clocks, which is
# 4.6 mW at 850 MHz, against the 0.8 mW that the drop analysis uses. Through an 8.36 um wide
# footprint that is more than the core pattern's one or two M5 straps and single M7 strap carry
# within the drop budget, so the tags get M5 straps five times and M7 straps four times as dense.
define_pdn_grid -name tags -macro -cells {TAG_MASTER} -voltage_domains CORE -halo {{1.0 1.0 1.0 1.0}}
add_pdn_stripe -grid tags -layer M5 -width 0.12 -spacing 0.072 -pitch {TAG_M5_PITCH} -offset 0.300
add_pdn_stripe -grid tags -layer M7 -width {M7_WIDTH} -spacing 0.8 -pitch {TAG_M7_PITCH} -offset 0.500
add_pdn_connect -grid tags -layers {{M4 M5}}
add_pdn_connect -grid tags -layers {{M5 M6}}
add_pdn_connect -grid tags -layers {{M6 M7}} -cut_pitch 0.078
add_pdn_connect -grid tags -layers {{M7 M8}} -cut_pitch 0.078

# Banks: core M5 straps cross them and drop onto their M4 supply pins
define_pdn_grid -name banks -macro -default -voltage_domains CORE -halo {{1.0 1.0 1.0 1.0}}
add_pdn_connect -grid banks -layers {{M4 M5}}
"""
    path.write_text(text)


def write_sources(points, path, source):
    def rail(net):
        return ",\n  ".join(f'["M9", {x:.3f}, {y:.3f}]' for point_net, x, y, _ in points if point_net == net)

    moves = sorted({abs(moved) for _, _, _, moved in points})
    text = (f"# Generated by flow/floorplan.py from {source}. Rerun the generator rather than editing.\n"
            f"# One feed point for each bump of the shared {BUMP_PITCH:g} um array, on the nearest M9 strap\n"
            f"# of its own net, {' or '.join(f'{move:.3f}' for move in moves)} um from the bump's center in x.\n"
            f"[power.sources]\nVDD = [\n  {rail('VDD')},\n]\nVSS = [\n  {rail('VSS')},\n]\n")
    path.write_text(text)


def read_outline(path):
    text = path.read_text()
    areas = []
    for name in ("die_area", "core_area"):
        match = re.search(rf"^set {name} {{([-\d. ]+)}}$", text, flags=re.M)
        if not match:
            fail(f"no {name} in {path}")
        areas.append(tuple(float(value) for value in match.group(1).split()))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized gate-level netlist")
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default=str(HERE), help="folder for floorplan.tcl, pdn.tcl, power_sources.toml")
    parser.add_argument("--outline", help="floorplan script whose die and core are kept; floorplan.tcl is not written")
    args = parser.parse_args()

    layout = plan(args.netlist, args.top, Path(args.platform))
    out = Path(args.out)
    source = os.path.basename(args.netlist)
    if args.outline:
        layout["die"], layout["core"] = read_outline(Path(args.outline))
    else:
        write_floorplan(layout, out / "floorplan.tcl", source)
    die = layout["die"]
    points = feed_points(bump_array(die), m9_straps(layout["core"]))
    write_pdn(layout, out / "pdn.tcl", source)
    write_sources(points, out / "power_sources.toml", source)

    if args.outline:
        print(f"die {die[2]:.3f} x {die[3]:.3f} um, kept from {args.outline}")
    else:
        state = " (height set by the bank rows)" if layout["row_bound"] else ""
        print(f"die {die[2]:.3f} x {die[3]:.3f} um, starting utilization {100 * layout['utilization']:.1f}%{state}")
    for net in ("VDD", "VSS"):
        moves = sorted({moved for point_net, _, _, moved in points if point_net == net})
        count = sum(1 for point in points if point[0] == net)
        print(f"{net}: {count} bumps, fed {', '.join(f'{move:+.3f}' for move in moves)} um in x from their centers")


if __name__ == "__main__":
    main()
