#!/usr/bin/env python3
"""Distance from every standard-cell row point of a DEF to the nearest whole spare group."""

import argparse
import math

import numpy
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
NOT_LOGIC = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


class ParseError(Exception):
    pass


def low_net(group):
    return f"spare_g{group:02d}_low"


def read_group(path):
    """Kinds of a group with their cell and count, from the spare group list."""
    kinds = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit():
            raise ParseError(f"{path}:{number}: expected kind, cell and count")
        kinds[fields[0]] = (fields[1], int(fields[2]))
    if not kinds:
        raise ParseError(f"{path}: no kinds")
    return kinds


def read_lefs(paths):
    """Size and class of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            kind, name, body = found.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise ParseError(f"{path}: {name} has no SIZE")
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
            else:
                klass = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", body)
                macros[name] = (float(size.group(1)), float(size.group(2)), klass.group(1) if klass else "CORE")
    if not macros or not sites:
        raise ParseError("the LEF files give no macros or no sites")
    return macros, sites


def read_keepout(path):
    found = re.search(r"^set keepout \{([\d.\s]+)\}", Path(path).read_text(), re.M)
    if not found:
        raise ParseError(f"{path}: no keep-out line")
    values = [float(value) for value in found.group(1).split()]
    if len(values) != 4:
        raise ParseError(f"{path}: the keep-out needs four numbers")
    return values


def statements(text, section):
    """Statements of a DEF section, each a list of tokens up to its semicolon."""
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.M | re.S)
    if not found:
        raise ParseError(f"the DEF has no {section} section")
    for statement in found.group(1).split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError("the DEF has no UNITS line")
    dbu = float(units.group(1))

    rows = []
    for found in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        name, site, x, y, count, lines, step_x, _ = found.groups()
        if int(lines) != 1:
            raise ParseError(f"row {name} is not horizontal")
        rows.append((name, site, int(x) / dbu, int(y) / dbu, int(count), int(step_x or 0) / dbu))
    row_lines = len(re.findall(r"^ROW\s", text, re.M))
    if not rows or len(rows) != row_lines:
        raise ParseError(f"{row_lines - len(rows)} of {row_lines} ROW lines not read")

    components = {}
    for tokens in statements(text, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise ParseError(f"component statement {' '.join(tokens[:4])} not read")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ParseError(f"component {name}: place not read")
                place = (token, int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu, tokens[index + 5])
        components[name.replace("\\", "")] = (master, place)
    if not components:
        raise ParseError("the DEF has no components")

    pins = {}
    for tokens in statements(text, "NETS"):
        if tokens[0] != "-" or len(tokens) < 2:
            raise ParseError(f"net statement {' '.join(tokens[:4])} not read")
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            instance, pin = tokens[index + 1].replace("\\", ""), tokens[index + 2]
            if SPARE.match(instance):
                pins[(instance, pin)] = net
            index += 4
    return rows, components, pins


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan script with the keep-out line")
    parser.add_argument("--group", required=True, help="list of the kinds of a spare group")
    parser.add_argument("--halo", type=float, required=True, help="macro halo (um) in which rows are cut")
    parser.add_argument("--limit", type=float, default=20.0, help="largest allowed distance (um)")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along a row (um)")
    parser.add_argument("--kind-limit", type=float,
                        help="after an ECO: largest distance (um) from a row point to an unused cell of each kind")
    parser.add_argument("--min-whole", type=int,
                        help="after an ECO: fewest groups that keep an unused cell of every kind")
    arguments = parser.parse_args(argv)

    try:
        kinds = read_group(arguments.group)
        macros, sites = read_lefs(arguments.lef)
        keepout = read_keepout(arguments.floorplan)
        rows, components, pins = read_def(arguments.def_file)
        unknown = sorted({master for master, _ in components.values() if master not in macros})
        if unknown:
            raise ParseError(f"no LEF for {', '.join(unknown[:3])}")
        unplaced = sorted(name for name, (_, place) in components.items() if place is None)
        if unplaced:
            raise ParseError(f"{len(unplaced)} components without a place, such as {unplaced[0]}")
        missing_sites = sorted({site for _, site, *_ in rows if site not in sites})
        if missing_sites:
            raise ParseError(f"no LEF for the site {missing_sites[0]}")
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"SPARES FAIL: {error}")
        return 1

    problems = []

    # Groups, their cells and whether each cell is complete
    groups = {}
    for name, (master, place) in components.items():
        found = SPARE.match(name)
        if found:
            groups.setdefault(int(found.group(1)), []).append((found.group(2), name, master, place))
    if not groups:
        problems.append("the DEF holds no spare cells")
    whole = []
    used = 0
    in_use = set()
    for number, cells in sorted(groups.items()):
        for kind, (cell, count) in kinds.items():
            have = [name for what, name, master, _ in cells if what == kind and master == cell]
            if len(have) < count:
                problems.append(f"group {number} has {len(have)} of {count} {kind} ({cell})")
        for kind, name, master, place in cells:
            if kind not in kinds:
                problems.append(f"{name} is of no kind of the group list")
            elif master != kinds[kind][0]:
                problems.append(f"{name} is a {master}, not a {kinds[kind][0]}")
            if place[0] != "FIXED":
                problems.append(f"{name} is {place[0]}, not FIXED")
            if master.startswith(("DFF", "SDF")) and pins.get((name, "CLK"), low_net(number)) == low_net(number):
                problems.append(f"{name} has no clock on its CLK pin")
        low = low_net(number)
        for kind, name, master, place in cells:
            # A spare flop's clock pin sits on a clock leaf whether or not the flop is used, and the
            # group's own tie-low drives the low net. The tie-high is open until an ECO takes it.
            nets = [net for (instance, pin), net in pins.items() if instance == name and pin != "CLK"]
            if any(net != low for net in nets) or (kind == "tiehi" and nets):
                in_use.add(name)
                if kind not in ("tielo", "tiehi"):
                    used += 1
        unused_kinds = {what for what, name, *_ in cells if name not in in_use}
        if arguments.kind_limit is not None and not all(kind in unused_kinds for kind in kinds):
            continue
        if all(any(what == kind for what, *_ in cells) for kind in kinds):
            centres = []
            for kind, name, master, place in cells:
                width, height, _ = macros[master]
                centres.append((place[1] + width / 2, place[2] + height / 2))
            middle_x = sum(x for x, _ in centres) / len(centres)
            middle_y = sum(y for _, y in centres) / len(centres)
            radius = max(math.hypot(x - middle_x, y - middle_y) for x, y in centres)
            whole.append((middle_x, middle_y, radius, centres))

    # Areas blocked for cells: the keep-out and every macro with its halo
    blocked = [tuple(keepout)]
    cell_area = 0.0
    spare_area = 0.0
    for name, (master, place) in components.items():
        width, height, klass = macros[master]
        if klass.startswith("BLOCK"):
            x, y, orient = place[1], place[2], place[3]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocked.append((x - arguments.halo, y - arguments.halo, x + width + arguments.halo, y + height + arguments.halo))
        elif klass not in NOT_LOGIC:
            cell_area += width * height
            if SPARE.match(name):
                spare_area += width * height

    # Every row point and its nearest whole group
    worst = (0.0, None)
    points = 0
    samples_xy = []
    for name, site, x0, y0, count, step in rows:
        site_width, site_height = sites[site]
        length = count * (step or site_width)
        y = y0 + site_height / 2
        samples = max(1, math.ceil(length / arguments.step))
        for index in range(samples + 1):
            x = x0 + length * index / samples
            if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in blocked):
                continue
            points += 1
            samples_xy.append((x, y))
            # The middle of a group bounds its reach within its radius, so only near groups are measured.
            nearest = math.inf
            for low, centres in sorted((math.hypot(x - mx, y - my) - radius, centres) for mx, my, radius, centres in whole):
                if low >= nearest:
                    break
                nearest = min(nearest, max(math.hypot(x - cx, y - cy) for cx, cy in centres))
            if nearest > worst[0]:
                worst = (nearest, (x, y))
    if points == 0:
        problems.append("no row point to measure")
    if worst[0] > arguments.limit:
        x, y = worst[1]
        problems.append(f"row point ({x:.2f}, {y:.2f}) lies {worst[0]:.2f} um from the nearest whole group")

    # After an ECO: every kind still unused near every row point, and enough groups left whole
    if arguments.kind_limit is not None:
        unused = {kind: [] for kind in kinds}
        for cells in groups.values():
            for kind, name, master, place in cells:
                if name not in in_use and kind in unused:
                    width, height, _ = macros[master]
                    unused[kind].append((place[1] + width / 2, place[2] + height / 2))
        print(f"{'kind':8s} {'cells':>6s} {'used':>5s} {'left':>5s} {'farthest':>10s}")
        for kind, (cell, count) in kinds.items():
            total = sum(1 for cells in groups.values() for what, *_ in cells if what == kind)
            left = len(unused[kind])
            farthest = math.inf
            if unused[kind] and samples_xy:
                cells_xy = numpy.array(unused[kind])
                farthest = 0.0
                for first in range(0, len(samples_xy), 4096):
                    chunk = numpy.array(samples_xy[first:first + 4096])
                    apart = numpy.hypot(chunk[:, None, 0] - cells_xy[None, :, 0], chunk[:, None, 1] - cells_xy[None, :, 1])
                    farthest = max(farthest, float(apart.min(axis=1).max()))
            print(f"{kind:8s} {total:6d} {total - left:5d} {left:5d} {farthest:7.2f} um")
            if farthest > arguments.kind_limit:
                problems.append(f"a row point lies {farthest:.2f} um from the nearest unused {kind}, "
                                f"limit {arguments.kind_limit:.2f} um")
        print(f"groups with an unused cell of every kind {len(whole)} of {len(groups)}")
        if arguments.min_whole is not None and len(whole) < arguments.min_whole:
            problems.append(f"{len(whole)} groups keep an unused cell of every kind, fewer than {arguments.min_whole}")

    spare_cells = sum(len(cells) for cells in groups.values())
    share = 100 * spare_area / cell_area if cell_area else 0.0
    where = f" at ({worst[1][0]:.2f}, {worst[1][1]:.2f})" if worst[1] else ""
    print(f"spare groups {len(groups)}, whole {len(whole)}, spare cells {spare_cells}, in use {used}")
    print(f"row points {points}, largest distance {worst[0]:.2f} um{where}, limit {arguments.limit:.2f} um")
    print(f"spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 of cells, share {share:.2f}%")
    for problem in problems:
        print(f"MISS  {problem}")
    print("SPARES FAIL" if problems else "SPARES PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
