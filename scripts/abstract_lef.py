#!/usr/bin/env python3
"""Mends the block's LEF abstract: the keep-out open on its layers, and the bump mesh as supply pins."""

import argparse
import csv
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def nm(value):
    return round(float(value) * 1000)


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return [tuple(interval) for interval in merged]


def minus(intervals, cuts):
    left = []
    for low, high in intervals:
        start = low
        for cut_low, cut_high in cuts:
            if cut_high <= start or cut_low >= high:
                continue
            if cut_low > start:
                left.append((start, cut_low))
            start = max(start, cut_high)
        if start < high:
            left.append((start, high))
    return left


def subtract(rects, cuts):
    """Rectangles covering the union of rects less the union of cuts, in vertical slabs merged along x."""
    edges = sorted({x for box in rects + cuts for x in (box[0], box[2])})
    result = []
    running = {}
    for low, high in zip(edges, edges[1:]):
        keep = merge([(box[1], box[3]) for box in rects if box[0] <= low and box[2] >= high])
        cut = merge([(box[1], box[3]) for box in cuts if box[0] <= low and box[2] >= high])
        following = {}
        for interval in minus(keep, cut):
            following[interval] = running.pop(interval, low)
        for (y0, y1), x0 in running.items():
            result.append((x0, y0, low, y1))
        running = following
    for (y0, y1), x0 in running.items():
        result.append((x0, y0, edges[-1], y1))
    return sorted(result)


def read_shapes(path):
    die, holes, straps = None, {}, {}
    with open(path) as source:
        for row in csv.DictReader((line for line in source if not line.startswith("#")), delimiter="\t"):
            box = tuple(nm(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "die":
                die = box
            elif row["kind"] == "keepout":
                holes.setdefault(row["layer"], []).append(box)
            elif row["kind"] == "strap":
                straps.setdefault(row["net"], {}).setdefault(row["layer"], []).append(box)
    return die, holes, straps


def parse_layers(lines):
    """{layer: [rect]} of a PORT or OBS body."""
    layers = {}
    layer = None
    for line in lines:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = RECT.match(line)
        if match:
            layers[layer].append(tuple(nm(value) for value in match.groups()))
    return layers


def layer_lines(layers, indent):
    lines = []
    for layer, boxes in layers.items():
        lines.append(f"{indent}LAYER {layer} ;")
        lines.extend(f"{indent}  RECT  {' '.join(um(value) for value in box)} ;" for box in sorted(set(boxes)))
    return lines


def mend(text, holes, straps):
    lines = text.splitlines()
    out = []
    index = 0
    found_pins, found_obstruction = set(), False
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"] and words[1] in straps:
            net = words[1]
            end = lines.index(f"  END {net}", index)
            body = lines[index:end]
            port_start = next(number for number, text in enumerate(body) if text.strip() == "PORT")
            ports = parse_layers(body[port_start:])
            mesh = straps[net]
            for layer, boxes in ports.items():
                stray = set(boxes) - set(mesh.get(layer, []))
                if layer in mesh and stray:
                    raise ValueError(f"pin {net} has {len(stray)} shapes on {layer} that are no strap")
                mesh.setdefault(layer, []).extend(stray)
            out.extend(body[:port_start])
            out.append("    PORT")
            out.extend(layer_lines(dict(sorted(mesh.items())), "      "))
            out.append("    END")
            out.append(f"  END {net}")
            found_pins.add(net)
            index = end + 1
            continue
        if line.strip() == "OBS":
            end = lines.index("  END", index)
            layers = parse_layers(lines[index + 1:end])
            for layer in holes:
                if layer not in layers:
                    raise ValueError(f"the abstract has no obstruction on {layer} to open")
            # The top joins the straps and nothing else on their layers, so the rest
            # of those layers stays blocked.
            mesh_layers = {layer for net in straps.values() for layer in net}
            mended = {}
            for layer, boxes in layers.items():
                cuts = list(holes.get(layer, []))
                if layer in mesh_layers:
                    cuts += [box for net in straps.values() for box in net.get(layer, [])]
                mended[layer] = subtract(boxes, cuts) if cuts else boxes
            out.append(line)
            out.extend(layer_lines(mended, "    "))
            out.append("  END")
            found_obstruction = True
            index = end + 1
            continue
        out.append(line)
        index += 1
    missing = set(straps) - found_pins
    if missing or not found_obstruction:
        raise ValueError(f"the abstract lacks {'pins ' + ', '.join(sorted(missing)) if missing else 'obstructions'}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract as the layout tool wrote it")
    parser.add_argument("--shapes", required=True, help="die, keep-out and strap shapes from scripts/write_views.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, holes, straps = read_shapes(args.shapes)
    if die is None or not holes or not straps:
        print(f"ABSTRACT FAIL: {args.shapes} lacks the die, the keep-out or the straps")
        return 1
    with open(args.lef) as source:
        text = source.read()
    try:
        mended = mend(text, holes, straps)
    except ValueError as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/abstract_lef.py from {args.lef}\n")
        out.write(mended)
    counts = ", ".join(f"{net} {' '.join(f'{layer} {len(boxes)}' for layer, boxes in sorted(layers.items()))}"
                       for net, layers in sorted(straps.items()))
    print(f"abstract: keep-out open on {' '.join(sorted(holes))}; supply pins {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
