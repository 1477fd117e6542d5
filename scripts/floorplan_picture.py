"""Floorplan picture of a placed DEF: macros, keep-out, placement blockages, spare groups and cell density."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import numpy as np

DENSITY_RAMP = [(255, 255, 229), (255, 247, 188), (254, 227, 145), (254, 196, 79), (254, 153, 41),
                (236, 112, 20), (204, 76, 2), (153, 52, 4), (102, 37, 6)]
BANK = (49, 109, 170)
TAG = (118, 84, 170)
KEEPOUT = (150, 150, 150)
BLOCKAGE = (120, 190, 120)
DIE = (232, 232, 232)
INK = (20, 20, 20)
WHITE = (255, 255, 255)
SPARE = (230, 0, 150)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(path):
    """Statements of the DEF up to its NETS section, as lists of words."""
    words = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                break
            if line.lstrip().startswith("#"):
                continue
            if line.startswith("END "):
                yield line.split()
                continue
            for word in line.split():
                words.append(word)
                if word == ";":
                    yield words
                    words = []


def read_def(path):
    layout = {"units": 1000, "die": None, "rows": [], "components": [], "blockages": [], "layer_blockages": 0}
    section = None
    for words in def_statements(path):
        head = words[0]
        if head == "UNITS":
            layout["units"] = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            layout["die"] = numbers[:4]
        elif head == "ROW":
            layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                   int(words[11])))
        elif head in ("COMPONENTS", "BLOCKAGES", "PINS", "VIAS"):
            section = head
        elif head == "END":
            section = None
        elif head == "-" and section == "COMPONENTS":
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
            if status is None:
                continue
            at = words.index(status)
            x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
            layout["components"].append((words[1], words[2], x, y, orient))
        elif head == "-" and section == "BLOCKAGES":
            if words[1] != "PLACEMENT":
                layout["layer_blockages"] += 1
                continue
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            for at in range(0, len(numbers) - 3, 4):
                layout["blockages"].append(numbers[at:at + 4])
    return layout


def footprint(x, y, size, orient, units):
    width, height = (round(value * units) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def coverage(region, origin, pixel, columns, rows):
    """Covered fraction of each pixel, top row first."""
    if region.is_empty():
        return np.zeros((rows, columns))
    raster = np.array(region.rasterize(origin, db.Vector(pixel, pixel), columns, rows), dtype=float)
    return np.flipud(raster / float(pixel) ** 2)


def ramp(values):
    stops = np.array(DENSITY_RAMP, dtype=float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(stops) - 1)
    weight = (position - low)[..., None]
    return stops[low] * (1 - weight) + stops[high] * weight


def paint(image, mask, color):
    image[:] = image * (1 - mask[..., None]) + np.array(color, dtype=float) * mask[..., None]


def hatch(columns, rows, spacing, width, both=False):
    y, x = np.mgrid[0:rows, 0:columns]
    lines = ((x + y) % spacing) < width
    if both:
        lines |= ((x - y) % spacing) < width
    return lines.astype(float)


def text_region(text, height, x, y, units, vertical=False, center=False, longest=None):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, 1.0 / units)
    box = glyphs.bbox()
    scale = height / max(box.height(), 1)
    if longest:
        scale = min(scale, longest / max(box.width(), 1))
    glyphs = glyphs.transformed(db.ICplxTrans(scale, 0, False, -box.left * scale, -box.bottom * scale))
    if vertical:
        glyphs = glyphs.transformed(db.ICplxTrans(1.0, 90, False, 0, 0))
    box = glyphs.bbox()
    if center:
        return glyphs.moved(x - box.center().x, y - box.center().y)
    return glyphs.moved(x - box.left, y - box.bottom)


def write_png(path, image):
    pixels = np.clip(np.rint(image), 0, 255).astype(np.uint8)
    rows, columns, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    chunks = chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=2.16, help="density bin edge in um")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    units = layout["units"]
    if layout["die"] is None or not layout["rows"] or not layout["components"]:
        sys.exit(f"floorplan_picture: {args.def_file} has no die area, rows or placed components")
    missing = sorted({master for _, master, *_ in layout["components"] if master not in sizes})
    if missing:
        examples = ", ".join(missing[:5])
        sys.exit(f"floorplan_picture: no LEF size for {len(missing)} masters, such as {examples}")

    # Shapes in DEF units
    die = db.Box(*layout["die"])
    rows = db.Region()
    for site, x, y, count_x, count_y, step in layout["rows"]:
        site_width, site_height = (round(value * units) for value in sizes[site])
        rows.insert(db.Box(x, y, x + max(step, site_width) * (count_x - 1) + site_width,
                           y + site_height * count_y))
    rows.merge()

    banks, tags, cells = db.Region(), db.Region(), db.Region()
    labels = []
    spare_groups = {}
    for name, master, x, y, orient in layout["components"]:
        if name.startswith("FILLER") or master.startswith(("FILLER", "DECAP")):
            continue
        box = footprint(x, y, sizes[master], orient, units)
        if master.startswith("fakeram"):
            banks.insert(box)
            labels.append((name, box, master))
        elif master.startswith("fakeregfile"):
            tags.insert(box)
            labels.append((name, box, master))
        else:
            cells.insert(box)
            if name.startswith("spare_g"):
                group = name.split("_")[1]
                spare_groups.setdefault(group, db.Region()).insert(box)
    macros = banks + tags
    blockages = db.Region()
    for box in layout["blockages"]:
        blockages.insert(db.Box(*box))
    core = db.Region(rows.bbox())
    keepout = core - rows - macros - blockages

    # Picture frame: the die, and a legend strip under it
    margin = round(3 * units)
    legend_height = round(36 * units)
    frame = db.Box(die.left - margin, die.bottom - margin - legend_height,
                   die.right + margin, die.top + margin)
    pixel = -(-frame.width() // args.width)
    columns = args.width
    pixel_rows = -(-frame.height() // pixel)
    origin = db.Point(frame.left, frame.top - pixel_rows * pixel)

    def cover(region):
        return coverage(region, origin, pixel, columns, pixel_rows)

    image = np.full((pixel_rows, columns, 3), 255.0)
    paint(image, cover(db.Region(die)), DIE)

    # Density of standard cells over the row area in each bin, drawn in the rows only
    bin_size = round(args.bin * units)
    bin_columns = -(-die.width() // bin_size)
    bin_rows = -(-die.height() // bin_size)
    bin_origin = db.Point(die.left, die.bottom)
    bin_step = db.Vector(bin_size, bin_size)
    cell_area = np.array(cells.merged().rasterize(bin_origin, bin_step, bin_columns, bin_rows))
    row_area = np.array(rows.rasterize(bin_origin, bin_step, bin_columns, bin_rows))
    density = np.divide(cell_area, row_area, out=np.zeros_like(cell_area),
                        where=row_area > 0.05 * bin_size ** 2)
    centers_x = (origin.x + (np.arange(columns) + 0.5) * pixel - die.left) // bin_size
    centers_y = (origin.y + (np.arange(pixel_rows)[::-1] + 0.5) * pixel - die.bottom) // bin_size
    inside = (centers_x >= 0) & (centers_x < bin_columns)
    inside_y = (centers_y >= 0) & (centers_y < bin_rows)
    heat = np.zeros((pixel_rows, columns))
    bin_index = np.ix_(centers_y[inside_y].astype(int), centers_x[inside].astype(int))
    heat[np.ix_(inside_y, inside)] = density[bin_index]
    row_cover = cover(rows)
    image[:] = image * (1 - row_cover[..., None]) + ramp(heat) * row_cover[..., None]

    stripes = hatch(columns, pixel_rows, 6, 2)
    keepout_cover = cover(keepout)
    paint(image, keepout_cover, WHITE)
    paint(image, keepout_cover * stripes, KEEPOUT)
    blockage_cover = cover(blockages)
    paint(image, blockage_cover, BLOCKAGE)
    paint(image, blockage_cover * hatch(columns, pixel_rows, 8, 1, both=True), INK)
    paint(image, cover(banks), BANK)
    paint(image, cover(tags), TAG)
    paint(image, cover(db.Region(die) - db.Region(die.enlarged(-pixel, -pixel))), INK)
    paint(image, cover(blockages.sized(pixel // 2) - blockages), INK)

    # Spare groups as frames a little larger than the group, so that a group of 8 um shows
    spares = db.Region()
    for group in spare_groups.values():
        spares.insert(group.bbox())
    spare_frames = spares.sized(round(1.2 * units)) - spares.sized(round(1.2 * units) - 2 * pixel)
    paint(image, cover(spare_frames), SPARE)

    # Macro names along each macro, and outlines so that abutted macros stay apart
    text_height = round(2.6 * units)
    for name, box, master in labels:
        short = name.replace(".u_ram", "").removeprefix("u_")
        vertical = box.height() > box.width()
        across, along = (box.width(), box.height()) if vertical else (box.height(), box.width())
        center = box.center()
        glyphs = text_region(short, min(text_height, round(across * 0.4)), center.x, center.y, units,
                             vertical=vertical, center=True, longest=round(along * 0.85))
        paint(image, cover(glyphs), WHITE)
        outline = db.Region(box)
        paint(image, cover(outline - outline.sized(-pixel)), INK)
    if not blockages.is_empty():
        center = blockages.bbox().center()
        glyphs = text_region("monitor", text_height, center.x, center.y, units, center=True)
        paint(image, cover(glyphs.sized(pixel)), BLOCKAGE)
        paint(image, cover(glyphs), INK)

    # Legend: fills on the left, the density scale on the right
    left = die.left
    top = die.bottom - margin - round(3 * units)
    swatch = round(4 * units)
    line = round(6 * units)
    text = db.Region()
    cross = hatch(columns, pixel_rows, 8, 1, both=True)
    entries = [
        (BANK, None, f"SRAM bank, fakeram_256x128 ({banks.count()})"),
        (TAG, None, f"tag macro, fakeregfile_64x64 ({tags.count()})"),
        (WHITE, (stripes, KEEPOUT), "keep-out: no rows (macro halo, gaps)"),
        (BLOCKAGE, (cross, INK), f"placement blockage ({blockages.count()})"),
    ]
    if spare_groups:
        entries.append((SPARE, None, f"spare cell group ({len(spare_groups)})"))
    for number, (fill, pattern, label) in enumerate(entries):
        x = left
        y = top - number * line
        box = db.Region(db.Box(x, y - swatch, x + swatch, y))
        box_cover = cover(box)
        paint(image, box_cover, fill)
        if pattern:
            paint(image, box_cover * pattern[0], pattern[1])
        paint(image, cover(box.sized(pixel) - box), INK)
        text += text_region(label, text_height, x + swatch + round(2 * units), y - swatch + round(0.7 * units),
                            units)

    left += round(die.width() * 0.55)
    width = die.right - left - round(6 * units)
    text += text_region(f"cell density per {args.bin:g} um bin", text_height, left, top - text_height, units)
    text += text_region("(fill and decap left out)", text_height, left, top - text_height - line, units)
    bar_top = top - 2 * line - round(1 * units)
    bar = db.Box(left, bar_top - swatch, left + width, bar_top)
    bar_cover = cover(db.Region(bar))
    position = np.clip((origin.x + (np.arange(columns) + 0.5) * pixel - left) / width, 0, 1)
    scale = ramp(np.tile(position, (pixel_rows, 1)))
    image[:] = image * (1 - bar_cover[..., None]) + scale * bar_cover[..., None]
    paint(image, cover(db.Region(bar).sized(pixel) - db.Region(bar)), INK)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        x = left + round(fraction * width)
        text += text_region(f"{fraction:.0%}", text_height, x, bar_top - swatch - round(3.5 * units), units,
                            center=True)
    paint(image, cover(text), INK)

    write_png(args.out, image)
    print(f"floorplan_picture: {args.out}, {columns} x {pixel_rows} px, {banks.count()} banks, "
          f"{tags.count()} tags, {cells.count()} cells, {len(spare_groups)} spare groups, "
          f"{blockages.count()} placement and "
          f"{layout['layer_blockages']} layer blockages, "
          f"keep-out {keepout.area() / units ** 2:.0f} um2, "
          f"density mean {cell_area.sum() / max(row_area.sum(), 1):.1%}, max bin {density.max():.0%}")


if __name__ == "__main__":
    main()
