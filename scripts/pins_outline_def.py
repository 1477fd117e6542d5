#!/usr/bin/env python3
"""Write the outline, rows, macros and pins of a routed DEF as a small DEF of its own."""
import argparse
import re
import sys

MACROS = ("fakeram_", "fakeregfile_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", required=True, help="first comment line: where the layout came from")
    args = parser.parse_args()

    header, rows, tracks, macros, pins = [], [], [], [], []
    section = None
    components = 0
    with open(args.layout) as layout:
        for line in layout:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section == "COMPONENTS":
                if word == "END":
                    section = None
                elif word == "-":
                    components += 1
                    fields = line.split()
                    if fields[2].startswith(MACROS):
                        macros.append(line.rstrip("\n"))
                        if not line.rstrip().endswith(";"):
                            sys.exit(f"pins_outline_def: macro entry on more than one line: {line.strip()}")
                continue
            if section == "PINS":
                pins.append(line.rstrip("\n"))
                if word == "END":
                    section = None
                continue
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                header.append(line.rstrip("\n"))
            elif word == "ROW":
                rows.append(line.rstrip("\n"))
            elif word == "TRACKS":
                tracks.append(line.rstrip("\n"))
            elif word == "COMPONENTS":
                section = "COMPONENTS"
            elif word == "PINS":
                section = "PINS"
                pins.append(line.rstrip("\n"))

    if len(header) != 6 or not rows or not pins or not macros:
        sys.exit(f"pins_outline_def: incomplete layout {args.layout}: {len(header)} header lines, "
                 f"{len(rows)} rows, {len(macros)} macros, {len(pins)} pin lines")
    declared = int(re.match(r"PINS (\d+) ;", pins[0]).group(1))
    written = sum(1 for line in pins if line.lstrip().startswith("- "))
    if declared != written:
        sys.exit(f"pins_outline_def: {written} pins read, {declared} declared")

    with open(args.out, "w") as out:
        out.write(f"# {args.note}\n")
        out.write("# Written by scripts/pins_outline_def.py; do not edit.\n")
        for line in header + rows + tracks:
            out.write(line + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n")
        for line in macros:
            out.write(line + "\n")
        out.write("END COMPONENTS\n")
        for line in pins:
            out.write(line + "\n")
        out.write("END DESIGN\n")
    print(f"pins_outline_def: {len(rows)} rows, {len(macros)} of {components} components, {declared} pins")


if __name__ == "__main__":
    main()
