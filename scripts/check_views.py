#!/usr/bin/env python3
"""Read-back of the block's hand-off views against the routed block's own timing and layout."""

import argparse
import os
import re
import shlex
import subprocess
import sys

import klayout.db as kdb

import liberty_models as liberty

MODES = ["func", "bist", "shift", "capture"]
CORNERS = ["slow", "fast"]

# Sample ports on the west, east, north and south edges. The test top brings
# them out on both copies.
SAMPLES = [("ls0_req_valid", "clk"), ("ls1_req_write", "clk"), ("ls0_req_ready", "clk"), ("ls1_rsp_valid", "clk"),
           ("axi_rvalid", "clk"), ("axi_arready", "clk"), ("axi_arvalid", "clk"), ("axi_wvalid", "clk"),
           ("dsc_valid", "clk"), ("dsc_ready", "clk"),
           ("cfg_req", "cfg_clk"), ("cfg_wdata[0]", "cfg_clk"), ("cfg_ack", "cfg_clk"),
           ("tdi", "tck"), ("tms", "tck"), ("tdo", "tck")]
COPIES = ["west", "east"]

SETUP_ARCS = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_ARCS = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
DELAY_ARCS = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
              "three_state_enable", "three_state_disable"}

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
PORT_SLACK = re.compile(r"^port_slack: (\S+) (setup|hold) (\S+)$")
CHECK_PORT = re.compile(r"^check_views: port (\S+) \S+ (\S+) (\S+)$")
CHECK_LINK = re.compile(r"^check_views: link (\S+) (\S+) block (\d) timed (\S+) pins (\d+)$")
CHECK_INSERTION = re.compile(r"^check_views: insertion (\S+) (rise|fall) (positive|negative) (\S+) (\S+)$")
LATENCY = re.compile(r"^\s*set_clock_latency -source -(early|late) (\S+) \[get_clocks (\S+)\]", re.M)
SOURCED = re.compile(r"^\s*source\b", re.M)


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.largest_gap = 0.0

    def judge(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def number(text):
    return None if text == "none" else float(text)


def expand_sdc(path):
    """Lines of an SDC with the project's sourced files in place; the helper's source stays."""
    lines = []
    with open(path) as source:
        for line in source:
            match = SOURCE.match(line)
            if match and not os.path.isabs(match.group(1)) and os.path.exists(match.group(1)):
                lines.extend(expand_sdc(match.group(1)))
            else:
                lines.append(line.rstrip("\n"))
    return lines


def model_constraints(mode, out):
    """The mode's constraints without drivers and port delays, with its periods, output load and cell derates."""
    lines = expand_sdc(f"constraints/{mode}.sdc")
    periods, derates, load = {}, {}, None
    for line in lines:
        match = re.match(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$", line)
        if match:
            derates[match.group(1)] = match.group(2)
        match = re.match(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", line)
        if match:
            load = match.group(1)
    if not periods or len(derates) != 2 or load is None:
        raise ValueError(f"constraints/{mode}.sdc lacks clocks, block-wide cell derates or an output load")

    path = os.path.join(out, "model_reference.sdc")
    with open(path, "w") as reference:
        reference.write(f"# Written by scripts/check_views.py from constraints/{mode}.sdc\n")
        for line in lines:
            if not re.match(r"^\s*(set_driving_cell|set_input_delay|set_output_delay)\b", line):
                reference.write(line + "\n")
    return {"sdc": path, "periods": periods, "derates": derates, "load": load}


def run_layout(command, script, environment, log_path):
    result = subprocess.run(shlex.split(command) + [script], capture_output=True, text=True,
                            env=dict(os.environ, **environment))
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if result.returncode != 0:
        raise RuntimeError(f"{script} ended with {result.returncode}, see {log_path}")
    return output.splitlines()


def matched(pattern, lines):
    return [match.groups() for match in map(pattern.match, lines) if match]


def model_arcs(path):
    """{pin: [(timing_type, related_pin)]}, and the clock tree paths at zero input slew by sense."""
    text = liberty.read(path)
    cells = liberty.groups(text, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    arcs, trees = {}, {}
    for pin, body in liberty.groups(cells[0][1], "pin"):
        arcs[pin] = []
        for _, timing in liberty.groups(body, "timing"):
            kind = liberty.attribute(timing, "timing_type")
            arcs[pin].append((kind, liberty.attribute(timing, "related_pin")))
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            sense = "negative" if liberty.attribute(timing, "timing_sense") == "negative_unate" else "positive"
            for edge in ("rise", "fall"):
                for _, table in liberty.groups(timing, f"cell_{edge}"):
                    values = re.search(r'values\s*\(\s*"([^",]*)', table)
                    trees[pin, kind[:3], edge, sense] = float(values.group(1))
    return arcs, trees


def check_constraints(args, results, corner, libs):
    """The plain mode constraints against sign-off's, port by port. Gives the sign-off slacks of each mode."""
    stem = os.path.join(args.views, args.block)
    signoff_slacks = {}
    for mode in MODES:
        plain_sdc = os.path.join(args.views, "constraints", f"{mode}.{corner}.sdc")
        with open(plain_sdc) as source:
            text = source.read()
        latency = {}
        for side, value, clock in LATENCY.findall(text):
            latency.setdefault(clock, {})[side] = float(value)
        leftovers = [word for word in ("at_mean_arrival", "mean_clock_arrival") if word in text]
        leftovers += ["source"] if SOURCED.search(text) else []
        results.judge(bool(latency) and not leftovers, f"sdc/{mode}/{corner}/plain",
                      f"{len(latency)} virtual port clocks" + (", still has " + " ".join(leftovers) if leftovers else ""))

        slacks = {}
        for kind, sdc in (("signoff", f"constraints/{mode}.sdc"), ("plain", plain_sdc)):
            lines = run_layout(args.layout, "scripts/port_slacks.tcl",
                               {"VIEW_LIBS": libs, "LAYOUT_DB": args.db, "VIEW_SPEF": f"{stem}.{corner}.spef",
                                "VIEW_SDC": sdc},
                               os.path.join(args.out, f"{mode}.{corner}.{kind}.log"))
            slacks[kind] = {(port, check): number(slack) for port, check, slack in matched(PORT_SLACK, lines)}
            if not slacks[kind]:
                raise RuntimeError(f"no port slacks under {sdc}")
        signoff_slacks[mode] = slacks["signoff"]

        # The virtual clocks give no common-path credit, so the plain constraints
        # may be stricter by up to the early-to-late spread of the reference register.
        bound = max(value["late"] - value["early"] for value in latency.values()) if latency else 0.0
        stricter = 0.0
        bad = []
        for key, signoff in slacks["signoff"].items():
            plain = slacks["plain"].get(key)
            if (signoff is None) != (plain is None):
                bad.append(f"{key[0]} {key[1]} {plain} against {signoff}")
            elif signoff is not None:
                stricter = max(stricter, signoff - plain)
                if plain - signoff > 0.01 or signoff - plain > bound + 0.01:
                    bad.append(f"{key[0]} {key[1]} {plain:.2f} against {signoff:.2f}")
        worst = {check: min((value for (_, kind), value in slacks["plain"].items()
                             if kind == check and value is not None), default=float("nan"))
                 for check in ("setup", "hold")}
        results.judge(not bad, f"sdc/{mode}/{corner}/slacks",
                      f"{len(slacks['signoff'])} port checks, the plain constraints up to {stricter:.1f} ps "
                      f"stricter (bound {bound:.1f}), worst setup {worst['setup']:.1f} and hold {worst['hold']:.1f} ps"
                      + ("; " + "; ".join(bad[:8]) if bad else ""))
    return signoff_slacks


def check_arcs(results, corner, arcs, slacks):
    """Every check that the block makes through a port has an arc of that side in the model."""
    related = {source for pin_arcs in arcs.values() for kind, source in pin_arcs if kind in DELAY_ARCS and source}
    checked = [key for key, slack in sorted(slacks.items()) if slack is not None]
    missing = []
    for port, check in checked:
        own = {kind for kind, _ in arcs.get(port, [])}
        wanted = (SETUP_ARCS if check == "setup" else HOLD_ARCS) | DELAY_ARCS
        if not own & wanted and port not in related:
            missing.append(f"{port} {check}")
    results.judge(not missing, f"arcs/{corner}",
                  f"{len(checked)} port checks of the block, {len(missing)} without an arc in the model"
                  + (": " + ", ".join(missing[:12]) if missing else ""))


def sample_figures(slacks, period, launch):
    """Setup and hold at an input, or the longest and shortest clock-to-output at an output, in ps."""
    setup, hold = slacks
    if setup is None or hold is None:
        return None
    if launch is None:
        return period - setup, -hold
    return period - launch - setup, hold - launch


def compare(results, name, labels, mine, theirs, tolerance):
    """Judges the block's figures against each set read through the views."""
    def text(figures):
        return "untimed" if figures is None else "/".join(f"{value:.1f}" for value in figures)

    ok = mine is not None
    for figures in theirs.values():
        if mine is None or figures is None:
            ok = False
            continue
        gaps = [abs(a - b) for a, b in zip(mine, figures)]
        results.largest_gap = max(results.largest_gap, *gaps)
        ok = ok and max(gaps) <= tolerance
    detail = [f"{labels} block {text(mine)}"] + [f"{copy} {text(figures)}" for copy, figures in theirs.items()]
    results.judge(ok, name, ", ".join(detail))


def check_model(args, results, corner, libs, model, signoff_slacks):
    """The abstract and model linked twice in the test top, against the block's own timing."""
    stem = os.path.join(args.views, args.block)
    arcs, trees = model_arcs(f"{stem}.{corner}.lib")
    check_arcs(results, corner, arcs, signoff_slacks)

    ports = " ".join(f"{port} {clock}" for port, clock in SAMPLES)
    block = run_layout(args.layout, "scripts/check_views.tcl",
                       {"CHECK_SIDE": "block", "CHECK_LIBS": libs, "LAYOUT_DB": args.db,
                        "CHECK_SPEF": f"{stem}.{corner}.spef", "CHECK_SDC": model["sdc"], "CHECK_PORTS": ports},
                       os.path.join(args.out, f"block.{corner}.log"))
    top = run_layout(args.layout, "scripts/check_views.tcl",
                     {"CHECK_SIDE": "top", "CHECK_TECH_LEF": args.tech_lef, "CHECK_LEF": f"{stem}.lef",
                      "CHECK_MODEL": f"{stem}.{corner}.lib", "CHECK_TOP_NETLIST": args.top_netlist,
                      "CHECK_TOP": args.top, "CHECK_PORTS": ports, "CHECK_LOAD": model["load"],
                      "CHECK_PERIODS": " ".join(f"{clock} {period:g}" for clock, period in model["periods"].items()),
                      "CHECK_DERATES": f"{model['derates']['early']} {model['derates']['late']}"},
                     os.path.join(args.out, f"top.{corner}.log"))

    links = matched(CHECK_LINK, top)
    linked = [link for link in links if link[1] == args.block and link[2] == "1" and link[3] == "1"]
    results.judge(len(links) == len(COPIES) and len(linked) == len(COPIES), f"link/{corner}",
                  ", ".join(f"{name} as {master} (block {is_block}, timed {timed}, {pins} pins)"
                            for name, master, is_block, timed, pins in links) or "no copy linked")

    own = {port: (number(setup), number(hold)) for port, setup, hold in matched(CHECK_PORT, block)}
    seen = {port: (number(setup), number(hold)) for port, setup, hold in matched(CHECK_PORT, top)}
    for port, clock in SAMPLES:
        period = model["periods"][clock]
        kinds = {kind for kind, _ in arcs.get(port, [])}
        launch = period / 2 if "falling_edge" in kinds else 0.0 if "rising_edge" in kinds else None
        labels = "setup/hold" if launch is None else "clock-to-output max/min"
        mine = sample_figures(own.get(port, (None, None)), period, launch)
        theirs = {copy: sample_figures(seen.get(f"{copy}_{port}", (None, None)), period, launch) for copy in COPIES}
        compare(results, f"timing/{corner}/{port}", labels, mine, theirs, args.tolerance)

    # The block gives each arrival from the source edge that causes it: the same edge
    # (positive) or, behind a clock inverter, the other one (negative).
    insertion = {}
    for clock, edge, sense, early, late in matched(CHECK_INSERTION, block):
        insertion[clock, edge, sense] = (float(early), float(late))
    for clock in model["periods"]:
        for sense in ("positive", "negative"):
            for edge in ("rise", "fall"):
                tree = (trees.get((clock, "min", edge, sense)), trees.get((clock, "max", edge, sense)))
                if sense == "negative" and (clock, edge, sense) not in insertion and tree == (None, None):
                    continue
                name = f"insertion/{corner}/{clock}/{edge}" + ("/inverted" if sense == "negative" else "")
                compare(results, name, "early/late", insertion.get((clock, edge, sense)),
                        {"model": tree if None not in tree else None}, args.tolerance)


def lef_shapes(path):
    """The die, and {layer: [box]} of the obstructions and of all pins, in nm."""
    with open(path) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    obstructions, pins = {}, {}
    section, layer = None, None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            section = obstructions
        elif words[0] == "PORT":
            section = pins
        elif words == ["END"]:
            section = None
        elif words[0] == "LAYER" and section is not None:
            layer = words[1]
        elif words[0] == "RECT" and section is not None:
            section.setdefault(layer, []).append(kdb.Box(*(round(float(value) * 1000) for value in words[1:5])))
    die = kdb.Box(0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return die, obstructions, pins


def check_abstract(results, lef, gds, technology, block):
    """Where the abstract leaves a layer open the GDS has no metal, and every pin lies on metal."""
    die, obstructions, pins = lef_shapes(lef)
    with open(technology) as source:
        numbers = {name: int(layer) for name, layer in re.findall(r"'(\w+) : (\d+)/\d+'", source.read())}
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(block)
    to_nm = kdb.ICplxTrans(layout.dbu / 0.001)
    for layer in sorted(obstructions):
        if layer not in numbers:
            continue
        metal = kdb.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == numbers[layer]:
                metal += kdb.Region(top.begin_shapes_rec(index))
        metal = metal.transformed(to_nm)
        opening = kdb.Region(die) - kdb.Region(obstructions[layer]) - kdb.Region(pins.get(layer, []))
        if not opening.is_empty():
            stray = (metal & opening).merged()
            results.judge(stray.is_empty(), f"abstract/{layer}",
                          f"{opening.area() / 1e6:.1f} um2 open, {stray.area() / 1e6:.3f} um2 of metal there")
        if layer in pins:
            bare = kdb.Region(pins[layer]) - metal
            results.judge(bare.is_empty(), f"abstract/{layer}/pins",
                          f"{len(pins[layer])} pin shapes, {bare.area() / 1e6:.3f} um2 of them off metal")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder that make views wrote")
    parser.add_argument("--db", required=True, help="the routed block's database")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True,
                        help="corner and its Liberty files, the port driver's among them")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the kit's GDS layer map")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="spm_pair")
    parser.add_argument("--block", default="spm_cache")
    parser.add_argument("--model-mode", default="func", help="mode whose constraints the models were written from")
    parser.add_argument("--tolerance", type=float, required=True, help="ps between the model and the block")
    parser.add_argument("--layout", required=True, help="layout tool command that runs the read-back scripts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    results = Results()
    stem = os.path.join(args.views, args.block)
    libraries = dict(args.corner)

    # Files
    wanted = [f"{stem}.{suffix}" for suffix in ("lef", "gds", "v", "pg.v", "def")]
    wanted += [f"{stem}.{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    wanted += [os.path.join(args.views, "constraints", f"{mode}.{corner}.sdc") for mode in MODES for corner in CORNERS]
    wanted += [os.path.join(args.views, name) for name in ("scan_chains.tsv", "sram_layouts.txt")]
    absent = [path for path in wanted if not os.path.isfile(path)]
    results.judge(not absent, "files", f"{len(wanted) - len(absent)} of {len(wanted)} present"
                  + (", missing " + " ".join(absent) if absent else ""))
    if absent:
        print(f"views-check: {results.passed} passed, {results.failed} failed")
        return 1

    with open(os.path.join(args.views, "scan_chains.tsv")) as source:
        header = next(line for line in source if not line.startswith("#")).split()
    results.judge(header == ["chain", "order", "flop", "cell", "clock", "edge", "lockup", "polarity"],
                  "scan map", "columns " + " ".join(header))

    # Timing, corner by corner
    try:
        model = model_constraints(args.model_mode, args.out)
    except (ValueError, OSError) as error:
        results.judge(False, "constraints", f"no reference for the models: {error}")
        model = None
    for corner in CORNERS if model else []:
        try:
            signoff_slacks = check_constraints(args, results, corner, libraries[corner])
            check_model(args, results, corner, libraries[corner], model, signoff_slacks[args.model_mode])
        except (RuntimeError, ValueError, OSError, KeyError) as error:
            results.judge(False, f"run/{corner}", f"the read-back could not run: {error}")

    # Abstract against the layout
    try:
        check_abstract(results, f"{stem}.lef", f"{stem}.gds", args.layers, args.block)
    except (ValueError, OSError, RuntimeError) as error:
        results.judge(False, "abstract", f"could not be read back: {error}")

    print(f"model against block: largest gap {results.largest_gap:.2f} ps, tolerance {args.tolerance:g} ps")
    print(f"views-check: {results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
