#!/usr/bin/env python3
"""Picture of a metal-only ECO: the spare cells it wired in and the nets it routed again."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_picture import coverage, footprint, paint, read_def, read_lef_sizes, text_region, write_png  # noqa: E402

SPARE = re.compile(r"^spare_g\d+_[a-z0-9]+_\d+$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

CELLS = (222, 222, 222)
MACROS = (150, 150, 160)
SPARES = (120, 190, 120)
WIRES = (30, 80, 220)
MARKS = (220, 30, 30)
INK = (0, 0, 0)


def net_paths(def_file, names):
    """Wire centre lines of the named nets, as lists of points in DEF units."""
    paths = {}
    inside = False
    statement = []
    with open(def_file) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            found = re.match(r"\s*-\s+(\S+)", text)
            if not found or found.group(1).replace("\\", "") not in names:
                continue
            lines = []
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                points = []
                for x, y in POINT.findall(segment.split("VIA")[0] if "RECT" in segment else segment):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if len(points) > 1:
                    lines.append(points)
            paths[found.group(1).replace("\\", "")] = lines
    missing = sorted(set(names) - set(paths))
    if missing:
        raise ValueError(f"{len(missing)} nets not in the DEF, such as {missing[0]}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--instances", required=True, help="instances whose connections the ECO changed")
    parser.add_argument("--nets", required=True, help="nets whose routing the ECO changed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    arguments = parser.parse_args()

    instances = {line.split()[0] for line in Path(arguments.instances).read_text().splitlines() if line.strip()}
    nets = {line.split()[0] for line in Path(arguments.nets).read_text().splitlines() if line.strip()}
    layout = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    if not layout["die"] or not layout["components"]:
        print("eco_picture: the DEF has no die area or no components")
        return 1
    spares = [c for c in layout["components"] if SPARE.match(c[0].replace("\\", ""))]
    used = [c for c in spares if c[0].replace("\\", "") in instances]
    if not used or not nets:
        print(f"eco_picture: {len(used)} spare cells in use and {len(nets)} rerouted nets, nothing to mark")
        return 1
    paths = net_paths(arguments.def_file, nets)

    # The legend strip goes under the die, so the die keeps its pixel grid.
    units = layout["units"]
    left, bottom, right, top = layout["die"]
    pixel = max(1, (right - left) // arguments.width)
    columns = (right - left) // pixel
    legend_rows = 160
    rows = (top - bottom) // pixel + legend_rows
    origin = db.Point(left, bottom - legend_rows * pixel)
    image = np.full((rows, columns, 3), 255.0)

    macros = db.Region()
    cells = db.Region()
    for name, master, x, y, orient in layout["components"]:
        if master not in sizes:
            continue
        box = footprint(x, y, sizes[master], orient, units)
        (macros if master.startswith("fake") else cells).insert(box)
    paint(image, coverage(cells, origin, pixel, columns, rows), CELLS)
    paint(image, coverage(macros, origin, pixel, columns, rows), MACROS)

    groups = db.Region()
    for name, master, x, y, orient in spares:
        groups.insert(footprint(x, y, sizes[master], orient, units))
    paint(image, np.minimum(1.0, 4 * coverage(groups.sized(2 * pixel), origin, pixel, columns, rows)), SPARES)

    wires = db.Region()
    for lines in paths.values():
        for points in lines:
            wires.insert(db.Path([db.Point(x, y) for x, y in points], 3 * pixel).polygon())
    paint(image, np.minimum(1.0, 2 * coverage(wires, origin, pixel, columns, rows)), WIRES)

    marks = db.Region()
    for name, master, x, y, orient in used:
        marks.insert(footprint(x, y, sizes[master], orient, units).enlarged(4 * pixel, 4 * pixel))
    paint(image, np.minimum(1.0, 4 * coverage(marks, origin, pixel, columns, rows)), MARKS)

    outline = db.Region(db.Box(left, bottom, right, top)) - db.Region(db.Box(left, bottom, right, top).enlarged(-2 * pixel, -2 * pixel))
    paint(image, coverage(outline, origin, pixel, columns, rows), INK)

    # Legend
    group_names = {name.replace("\\", "").split("_")[1] for name, *_ in spares}
    entries = [
        [(MARKS, f"spare cell wired in by the ECO ({len(used)})"),
         (WIRES, f"net routed again by the ECO ({len(paths)})"),
         (SPARES, f"spare cell ({len(spares)} in {len(group_names)} groups)")],
        [(CELLS, "standard cell"),
         (MACROS, "SRAM bank and tag macro")],
    ]
    swatch = 24 * pixel
    line = 40 * pixel
    text = db.Region()
    for column, labels in enumerate(entries):
        for number, (fill, label) in enumerate(labels):
            x = left + 20 * pixel + column * (right - left) // 2
            y = bottom - 24 * pixel - number * line
            box = db.Region(db.Box(x, y - swatch, x + swatch, y))
            paint(image, coverage(box, origin, pixel, columns, rows), fill)
            paint(image, coverage(box.sized(pixel) - box, origin, pixel, columns, rows), INK)
            text += text_region(label, 20 * pixel, x + swatch + 12 * pixel, y - 22 * pixel, units)
    paint(image, coverage(text, origin, pixel, columns, rows), INK)
    write_png(arguments.out, image)
    print(f"eco_picture: {len(used)} spare cells and {len(paths)} nets marked, {columns} x {rows} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
