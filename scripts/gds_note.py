#!/usr/bin/env python3
"""Note of the cells that the block's GDS places but does not draw, which the top's merge must bring."""

import argparse
import os
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="spm_cache")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"GDS NOTE FAIL: {args.gds} has no cell {args.top}")
        return 1

    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    empty = {}
    for name, count in counts.items():
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_cells() == 0:
            empty[name] = count

    with open(args.out, "w") as out:
        out.write(f"Written by scripts/gds_note.py from {os.path.basename(args.gds)}.\n\n")
        out.write(f"{args.top} places {sum(counts.values())} instances of {len(counts)} cells (standard cells, macros\n"
                  "and vias), each by reference to its own layout as the flow merged them from the kit.\n")
        if not empty:
            out.write("Every placed cell is drawn, so the top's merge needs no other layout.\n")
        else:
            out.write("The cells below are empty in it, and the top's merge must bring a layout for each, drawn\n"
                      "to the same LEF, or its DRC and LVS see nothing there.\n")
            if all(name.startswith(("fakeram", "fakeregfile")) for name in empty):
                out.write("They are ASAP7's SRAM macros, which the kit ships as LEF, Liberty and Verilog, with\n"
                          "empty stubs in place of their GDS.\n")
            out.write(f"\n{'cell':<24}instances\n")
            for name, count in sorted(empty.items()):
                out.write(f"{name:<24}{count}\n")
    print(f"gds note: {len(empty)} empty cells of {len(counts)}: {', '.join(sorted(empty)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
