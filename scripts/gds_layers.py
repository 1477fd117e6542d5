#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files, with the masks that changed."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer classes of ASAP7, by the names of the platform's layer properties.
# V0 joins M1 to the local interconnect (LIG, LISD) and is made with the
# devices, so it counts as a base layer. A metal-only order may change M1 to M9
# and V1 to V9.
METAL = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
BASE = ["well", "P_SUB", "fin", "Active", "Nselect", "Pselect", "SLVT", "LVT", "SRAMVT", "Gate", "Dummy", "GCut",
        "SDT", "LIG", "LISD", "V0"]
MARKER = ["BOUNDARY", "DIEAREA", "Die Area", "TEXT", "SRAMDRC", "PLACEMENT_BLK"]
STACK = BASE + METAL + MARKER

# The DEF reader puts the keep-out (DEF placement blockages) on a layer that the
# layer map does not number, and the GDS writer gives it the first free number.
WRITER_LAYERS = {(31, 0): ("PLACEMENT_BLK", "drawing")}

PURPOSES = {"drawing": "", "pin": ".pin", "label": ".label", "net": ".net", "blockage": ".blockage"}


class CompareError(Exception):
    pass


def platform_file(name):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    return os.path.join(platform, "KLayout", name)


def read_layer_names(properties_path, technology_path):
    names = {}

    # Layer properties: names such as "19 / 251 M1 pin"
    for node in ElementTree.parse(properties_path).getroot().iter("properties"):
        source = node.findtext("source") or ""
        label = node.findtext("name") or ""
        match_source = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        match_label = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", label.strip())
        if not match_source or not match_label:
            continue
        base, _, purpose = match_label.group(1).rpartition(" ")
        if purpose.lower() not in PURPOSES:
            base, purpose = match_label.group(1), "drawing"
        names[(int(match_source.group(1)), int(match_source.group(2)))] = (base.strip(), purpose.lower())

    # DEF reader's layer map in the technology, for the layers the properties lack
    text = open(technology_path).read()
    for entry in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        key = (int(entry[1]), int(entry[2]))
        if key not in names:
            base, _, purpose = entry[0].partition(".")
            names[key] = (base, {"PIN": "pin", "LABEL": "label"}.get(purpose, "drawing"))

    for key, value in WRITER_LAYERS.items():
        names.setdefault(key, value)
    return names


def layer_class(base):
    if base in METAL:
        return "metal"
    if base in BASE:
        return "base"
    if base in MARKER:
        return "marker"
    return None


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: can't be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path}: no top cell {top_name}")
    return layout, top


def changed_windows(before, after, before_top):
    """Where a cell by cell comparison finds differences, by layer: a list of
    boxes in top cell coordinates, or None where the whole layer must be compared.
    Only these windows need the boolean, which is slow on a whole block. A cell
    found in one file only is not marked itself, because its placements are
    reported as instance differences in the parent."""
    windows = {}
    current = {}
    everything = []

    def mark(layer, box=None):
        key = (layer.layer, layer.datatype)
        if box is None or current.get("cell") != before_top.cell_index():
            windows[key] = None
        elif windows.get(key, []) is not None:
            windows.setdefault(key, []).append(box)

    def mark_shape(shape, *_):
        layer = current.get("layer")
        if layer is None:
            everything.append("shape outside a layer")
        else:
            mark(layer, shape.bbox())

    def mark_instance(layout, instance):
        cell = layout.cell(instance.cell_index)
        for layer_index in layout.layer_indexes():
            if not cell.bbox(layer_index).empty():
                mark(layout.get_info(layer_index), instance.bbox(layout, layer_index))

    diff = db.LayoutDiff()
    diff.on_begin_cell(lambda cell_before, *_: current.update(cell=cell_before))
    diff.on_begin_layer(lambda layer, *_: current.update(layer=layer))
    diff.on_end_layer(lambda: current.update(layer=None))
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only")(mark_shape)
        getattr(diff, f"on_{kind}_in_b_only")(mark_shape)
    diff.on_layer_in_a_only(lambda layer, *_: mark(layer))
    diff.on_layer_in_b_only(lambda layer, *_: mark(layer))
    diff.on_instance_in_a_only(lambda instance, *_: mark_instance(before, instance))
    diff.on_instance_in_b_only(lambda instance, *_: mark_instance(after, instance))
    diff.on_dbu_differs(lambda *_: everything.append("database units differ"))

    flags = db.LayoutDiff.SmartCellMapping | db.LayoutDiff.NoProperties | db.LayoutDiff.Verbose
    if not diff.compare(before, after, flags) and not windows:
        everything.append("difference on no layer")
    return None if everything else windows


def text_set(layout, top, layer_index):
    texts = set()
    if layer_index is None:
        return texts
    shapes = top.begin_shapes_rec(layer_index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.add((text.string, text.x, text.y))
        shapes.next()
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="file for the table, besides standard output")
    parser.add_argument("--metal-only", action="store_true", help="fail when a layer other than M1-M9, V1-V9 changed")
    parser.add_argument("--layer-properties", default=platform_file("asap7.lyp"))
    parser.add_argument("--technology", default=platform_file("asap7.lyt"))
    parser.add_argument("--geometry", action="store_true",
                        help="compare every layer by its shapes, also where the hashes agree")
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_names(args.layer_properties, args.technology)
        before, before_top = load(args.before, args.top)
        after, after_top = load(args.after, args.top)
    except (OSError, ElementTree.ParseError, CompareError) as error:
        print(f"gds_layers: {error}", file=sys.stderr)
        return 2
    if before.dbu != after.dbu:
        print(f"gds_layers: database units differ ({before.dbu} and {after.dbu})", file=sys.stderr)
        return 2

    # Layers of either file, each named and classed
    layers = {}
    unknown = []
    for layout, path in ((before, args.before), (after, args.after)):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            key = (info.layer, info.datatype)
            if key not in names or layer_class(names[key][0]) is None:
                unknown.append(f"{key[0]}/{key[1]} in {path}")
            layers.setdefault(key, None)
    if unknown:
        for entry in unknown:
            print(f"gds_layers: unknown layer {entry}", file=sys.stderr)
        return 2

    windows = changed_windows(before, after, before_top)

    rows = []
    for key in sorted(layers, key=lambda key: (STACK.index(names[key][0]), key)):
        base, purpose = names[key]
        before_index = before.find_layer(*key)
        after_index = after.find_layer(*key)
        only_before = only_after = (0, 0.0)
        if args.geometry or windows is None or key in windows:
            window = None
            if not args.geometry and windows is not None and windows[key] is not None:
                window = db.Region([box.enlarged(1, 1) for box in windows[key]]).merged()
            regions = []
            for layout, top, index in ((before, before_top, before_index), (after, after_top, after_index)):
                if index is None:
                    regions.append(db.Region())
                elif window is None:
                    regions.append(db.Region(top.begin_shapes_rec(index)))
                else:
                    shapes = db.RecursiveShapeIterator(layout, top, index, window, True)
                    regions.append(db.Region(shapes) & window)
            removed = regions[0] - regions[1]
            added = regions[1] - regions[0]
            texts_before = text_set(before, before_top, before_index)
            texts_after = text_set(after, after_top, after_index)
            only_before = (removed.count() + len(texts_before - texts_after), removed.area() * before.dbu ** 2)
            only_after = (added.count() + len(texts_after - texts_before), added.area() * before.dbu ** 2)
        changed = only_before[0] > 0 or only_after[0] > 0
        rows.append((base + PURPOSES[purpose], f"{key[0]}/{key[1]}", layer_class(base), base, purpose,
                     only_before, only_after, changed))
    elapsed = time.time() - start

    lines = [f"{'layer':<14} {'gds':>7} {'class':<7} {'only before':>22} {'only after':>22}  status",
             f"{'':<14} {'':>7} {'':<7} {'shapes':>8} {'um2':>13} {'shapes':>8} {'um2':>13}"]
    for name, number, kind, _, _, only_before, only_after, changed in rows:
        lines.append(f"{name:<14} {number:>7} {kind:<7} {only_before[0]:>8} {only_before[1]:>13.4f} "
                     f"{only_after[0]:>8} {only_after[1]:>13.4f}  {'changed' if changed else 'unchanged'}")
    masks = []
    for _, _, kind, base, purpose, _, _, changed in rows:
        if changed and kind != "marker" and purpose == "drawing" and base not in masks:
            masks.append(base)
    lines.append("masks changed: " + (" ".join(masks) if masks else "none"))
    lines.append(f"compared in {elapsed:.1f} s")

    outside = [row for row in rows if row[7] and row[2] != "metal"]
    if args.metal_only:
        if outside:
            lines.append("metal-only: FAIL, changed outside M1-M9 and V1-V9: " + " ".join(row[0] for row in outside))
        else:
            lines.append("metal-only: pass, every change lies on M1-M9 and V1-V9")

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(report)
    return 1 if args.metal_only and outside else 0


if __name__ == "__main__":
    sys.exit(main())
