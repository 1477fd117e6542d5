#!/usr/bin/env python3
"""Static drop of the routed layout with the shared bump array moved by half its pitch in x and y."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import BUMP_PITCH, bump_array, feed_points  # noqa: E402


def read_layout(def_path):
    """Die size and the center lines of each supply net's vertical M9 straps, in um."""
    die, units, net = None, None, None
    straps = {}
    in_special = False
    with open(def_path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (corners[2] - corners[0]) / units, (corners[3] - corners[1]) / units
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    net = head.group(1)
                stripe = re.search(r"\bM9 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", line)
                if stripe and stripe.group(1) == stripe.group(2):
                    straps.setdefault(net, set()).add(round(int(stripe.group(1)) / units, 3))
    if die is None or not in_special:
        raise SystemExit(f"{def_path}: no DIEAREA or SPECIALNETS")
    return die, {net: sorted(centers) for net, centers in straps.items()}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", help="routed layout database, with its DEF beside it")
    parser.add_argument("--sources", required=True, help="TOML with [power.sources], the bump points of each rail")
    parser.add_argument("--shift", type=float, default=BUMP_PITCH / 2, help="move of the bump array in x and y (um)")
    parser.add_argument("--saif", required=True, help="activity of the workload")
    parser.add_argument("--scope", default="spm_cache_tb/dut")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--supply", type=float, required=True, help="V")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--power", required=True, help="layout tool command that runs scripts/layout_power.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.sources, "rb") as source:
        sources = tomllib.load(source)["power"]["sources"]
    (width, height), straps = read_layout(os.path.splitext(arguments.db)[0] + ".def")
    die = (0.0, 0.0, width, height)
    missing = sorted(set(sources) - set(straps))
    if missing:
        print(f"IR SHIFTED FAIL: the layout has no M9 straps of {', '.join(missing)}")
        return 1

    # The sources as listed must be the unmoved array on this layout's straps
    listed = {net: sorted((round(x, 3), round(y, 3)) for _, x, y in points) for net, points in sources.items()}
    placed = {}
    for net, x, y, _ in feed_points(bump_array(die), straps):
        placed.setdefault(net, []).append((x, y))
    if listed != {net: sorted(placed.get(net, [])) for net in listed}:
        print(f"IR SHIFTED FAIL: {arguments.sources} is not the bump array on this layout's M9 straps")
        return 1

    shifted = feed_points(bump_array(die, arguments.shift), straps)
    for net in sorted(sources):
        points = [(x, y, moved) for point_net, x, y, moved in shifted if point_net == net]
        if not points:
            print(f"IR SHIFTED FAIL: no {net} bump is left on the die after the shift")
            return 1
        with open(os.path.join(arguments.out, f"{net}.points"), "w") as out:
            out.writelines(f"{x} {y}\n" for x, y, _ in points)
        moves = ", ".join(f"{move:+.3f}" for move in sorted({moved for _, _, moved in points}))
        print(f"{net}: {len(sources[net])} bumps; array moved {arguments.shift:g} um in x and y: {len(points)} bumps, "
              f"fed {moves} um in x from their centers")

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
