#!/usr/bin/env python3
"""Static drop of the routed layout with each rail's bump grid shifted by half its pitch in x and y."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

EDGE_UM = 4.0


def die_size(def_path):
    with open(def_path) as source:
        text = source.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) / units for value in corners.groups())
    return x1 - x0, y1 - y0


def pitch(values):
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:]) if b - a > 1e-3})
    return steps[0] if steps else None


def shifted_grid(points, width, height):
    """The rail's bump lattice moved by half a pitch and filled out to the die's edges."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    pitch_x, pitch_y = pitch(xs), pitch(ys)
    if pitch_x is None or pitch_y is None:
        raise SystemExit("the bump list has a single row or column, so its pitch is unknown")
    first_x = xs[0] + pitch_x / 2 - math.floor((xs[0] + pitch_x / 2 - EDGE_UM) / pitch_x) * pitch_x
    first_y = ys[0] + pitch_y / 2 - math.floor((ys[0] + pitch_y / 2 - EDGE_UM) / pitch_y) * pitch_y
    grid = []
    y = first_y
    while y <= height - EDGE_UM:
        x = first_x
        while x <= width - EDGE_UM:
            grid.append((round(x, 3), round(y, 3)))
            x += pitch_x
        y += pitch_y
    return grid, pitch_x, pitch_y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", help="routed layout database, with its DEF beside it")
    parser.add_argument("--sources", required=True, help="TOML with [power.sources], the bump points of each rail")
    parser.add_argument("--saif", required=True, help="activity of the workload")
    parser.add_argument("--scope", default="spm_cache_tb/dut")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--power", required=True, help="layout tool command that runs scripts/layout_power.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.sources, "rb") as source:
        sources = tomllib.load(source)["power"]["sources"]
    width, height = die_size(os.path.splitext(arguments.db)[0] + ".def")
    for net, points in sorted(sources.items()):
        grid, pitch_x, pitch_y = shifted_grid([(x, y) for _, x, y in points], width, height)
        with open(os.path.join(arguments.out, f"{net}.points"), "w") as out:
            out.writelines(f"{x} {y}\n" for x, y in grid)
        print(f"{net}: {len(points)} bumps, pitch {pitch_x:g} x {pitch_y:g} um; shifted by half: {len(grid)} bumps")

    environment = dict(os.environ, LAYOUT_DB=os.path.abspath(arguments.db), POWER_SDC=arguments.sdc,
                       POWER_SAIF=os.path.abspath(arguments.saif), POWER_SCOPE=arguments.scope,
                       DROP_SOURCES=os.path.abspath(arguments.out))
    result = subprocess.run(shlex.split(arguments.power), capture_output=True, text=True, env=environment)
    output = result.stdout + result.stderr
    with open(os.path.join(arguments.out, "drop.log"), "w") as log:
        log.write(output)

    drops = {}
    for block in re.split(r"#+ IR report #+", output, flags=re.I)[1:]:
        net = re.search(r"Net\s*:\s*(\S+)", block)
        drop = re.search(r"Worstcase IR drop\s*:\s*([-\d.eE+]+)\s*V", block)
        if net and drop:
            drops[net.group(1)] = float(drop.group(1))
    if result.returncode != 0 or set(drops) != set(sources):
        print(f"IR SHIFTED FAIL: no drop for every rail (exit {result.returncode}), see {arguments.out}/drop.log")
        return 1

    power = re.search(r"^layout_power: .*", output, re.M)
    if power:
        print(power.group(0))
    failed = False
    for net, drop in sorted(drops.items()):
        share = 100.0 * drop / arguments.supply
        verdict = "over" if share > arguments.limit_pct else "within"
        print(f"{net}: worst drop {drop * 1e3:.2f} mV, {share:.2f}% of {arguments.supply:g} V, "
              f"{verdict} {arguments.limit_pct:g}%")
        failed |= share > arguments.limit_pct
    print("IR SHIFTED FAIL" if failed else "IR SHIFTED PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
