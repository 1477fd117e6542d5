#!/usr/bin/env python3
"""Windows that the sign-off DRC drew in several runs, and the share of the die they cover together."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def windows(folder):
    """The windows that one DRC run cut from the layout, each known by the box of every layer in it.
    The same window of the same layout gives the same boxes in any run."""
    found = set()
    for path in sorted(Path(folder, "drc").glob("window*.gds")):
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            raise SystemExit(f"drc_windows: {path} holds no cell")
        boxes = []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty():
                info = layout.get_info(index)
                boxes.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                              round(box.right, 3), round(box.top, 3)))
        if not boxes:
            raise SystemExit(f"drc_windows: {path} is empty")
        found.add(tuple(sorted(boxes)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of sign-off DRC runs")
    parser.add_argument("--windows", type=int, required=True, help="windows of the whole die, as the DRC run reports")
    args = parser.parse_args()
    total = args.windows

    union = set()
    for folder in args.runs:
        boxes = windows(folder)
        if not boxes:
            raise SystemExit(f"drc_windows: no windows in {folder}")
        new = len(boxes - union)
        union |= boxes
        print(f"{folder}: {len(boxes)} windows, {new} not drawn before")
    print(f"{len(union)} of {total} windows drawn in all ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    sys.exit(main())
