"""Hand-worked cases for the pattern generator in atpg/."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATE = os.path.join(ROOT, "atpg", "generate.py")
sys.path.insert(0, os.path.join(ROOT, "atpg"))

import model as test_model  # noqa: E402
import patterns as pattern_files  # noqa: E402


def run_generate(tmp_path, case, *extra, name="out"):
    out = tmp_path / name
    command = [sys.executable, GENERATE, os.path.join(CASES, f"{case}.v"), "--top", case, "--out", str(out),
               "--build", str(tmp_path / "build"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    return result, out


def fault_rows(path):
    rows = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or line.startswith("instance\t"):
                continue
            instance, pin, net, kind, name, reason, first, unit = line.rstrip("\n").split("\t")
            rows[(instance, pin, kind)] = (name, reason, first)
    return rows


def chain_map(tmp_path, flip=None):
    path = tmp_path / "atpg_chain.tsv"
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "scan_chains.py"), os.path.join(CASES, "atpg_chain.v"),
                    "--top", "atpg_chain", "--chains", "1", "--map", str(path)], check=True, capture_output=True)
    if flip:
        lines = path.read_text().splitlines()
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if len(fields) == 8 and fields[2] == flip:
                fields[7] = "true" if fields[7] == "inverted" else "inverted"
                lines[index] = "\t".join(fields)
        path.write_text("\n".join(lines) + "\n")
    return path


def test_consensus_term_is_redundant(tmp_path):
    result, out = run_generate(tmp_path, "atpg_consensus", "--all-flops-scan", "--models", "stuck_at", "--threads", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = fault_rows(out / "faults_stuck_at.tsv")
    assert rows[("u_consensus", "Y", "sa0")][:2] == ("UT", "redundant")
    assert rows[("u_sum", "C", "sa0")][:2] == ("UT", "redundant")
    assert rows[("u_consensus", "Y", "sa1")][0] == "DT"
    assert rows[("u_first", "Y", "sa0")][0] == "DT"
    assert rows[("u_second", "Y", "sa0")][0] == "DT"


def test_fault_behind_x_source_is_untestable_by_the_generator(tmp_path):
    result, out = run_generate(tmp_path, "atpg_xsource", "--all-flops-scan", "--models", "stuck_at", "--threads", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = fault_rows(out / "faults_stuck_at.tsv")
    # sa0 needs A = 1, where the good output is X; sa1 turns a good 0 into X, which is only a possible detection
    assert rows[("u_gate", "A", "sa0")][:2] == ("UTG", "functional inputs X")
    assert rows[("u_gate", "A", "sa1")][0] == "PT"


def test_transition_is_launched_by_the_first_frame(tmp_path):
    # flop_u sees a transition only because flop_t toggles at the launch pulse; flop_v watches the same
    # structure behind a cfg_clk flop, which the launch does not pulse
    result, out = run_generate(tmp_path, "atpg_launch", "--all-flops-scan", "--models", "transition", "--threads", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    rows = fault_rows(out / "faults_transition.tsv")
    assert rows[("flop_u", "D", "str")][0] == "DT"
    assert rows[("flop_u", "D", "stf")][0] == "DT"
    assert rows[("u_take_t", "A", "str")][0] == "DT"
    assert rows[("flop_v", "D", "str")][:2] == ("UTG", "cfg_clk/tck not pulsed in transition")
    assert rows[("flop_v", "D", "stf")][:2] == ("UTG", "cfg_clk/tck not pulsed in transition")


def test_unknown_cell_fails_the_model_build(tmp_path):
    result, out = run_generate(tmp_path, "atpg_unknown_cell", "--all-flops-scan", "--threads", "1")
    assert result.returncode == 1
    assert "ATPG FAIL" in result.stdout
    assert "MYSTERYx1_ASAP7_75t_L" in result.stdout


def settle(model, ports):
    """Three-valued values of every node, with the given source ports and all else X."""
    values = []
    for node, kind in enumerate(model.kind):
        if kind == test_model.CONST0:
            values.append(0)
        elif kind == test_model.CONST1:
            values.append(1)
        elif kind == test_model.GATE:
            inputs = [values[source] for source in model.inputs[node]]
            values.append(model.types[model.gate_type[node]].ternary(inputs))
        else:
            values.append(ports.get(model.name[node]))
    return values


def test_trst_n_sets_the_tap_flops_and_releases_them_to_x():
    model = test_model.Model(os.path.join(CASES, "atpg_async.v"), top="atpg_async", all_flops_scan=True)
    outputs = {port: model.net_node[model.design.resolve(port)] for port in ("reset_q", "set_q")}
    held = settle(model, {"trst_n": 0})
    assert (held[outputs["reset_q"]], held[outputs["set_q"]]) == (0, 1)
    released = settle(model, {"trst_n": 1})
    assert (released[outputs["reset_q"]], released[outputs["set_q"]]) == (None, None)


def test_writer_follows_chain_polarity(tmp_path):
    # chain: scan_in -> flop_0 (true) -> QN -> flop_1 (inverted) -> QN -> INV -> flop_2 (inverted) -> QN -> BUF -> scan_out
    path = chain_map(tmp_path)
    model = test_model.Model(os.path.join(CASES, "atpg_chain.v"), str(path), top="atpg_chain")
    chain = model.chains[0]
    assert [row["polarity"] for row in chain["cells"]] == [False, True, True]
    assert chain["inverted_out"] is False
    order = [model.flop_index[name] for name in ("flop_0", "flop_1", "flop_2")]
    state = [None] * 3
    for flop, bit in zip(order, "101"):
        state[flop] = bit
    response = [None] * 3
    for flop, bit in zip(order, "011"):
        response[flop] = bit
    # shifted in 0, 1, 1: flop_2 stores 0 ^ 1, flop_1 stores 1 ^ 1, flop_0 stores 1
    assert pattern_files.load_line(model, chain, "".join(state), 3) == "011"
    # flop_2 (1) leaves first through a true scan_out path, after its own inverted SI polarity
    assert pattern_files.expect_line(model, chain, "".join(response), 3) == "000"
    assert pattern_files.load_line(model, chain, "".join(state), 5) == "00011"
    assert pattern_files.expect_line(model, chain, "".join(response), 5) == "000XX"


def test_patterns_pass_the_plain_resimulation(tmp_path):
    path = chain_map(tmp_path)
    result, out = run_generate(tmp_path, "atpg_chain", "--chains", str(path), "--threads", "2")
    assert result.returncode == 0, result.stdout + result.stderr
    chain = pattern_files.read(str(out / "chain.pat"))
    assert chain["patterns"][0]["load"][0] == "001"
    assert chain["patterns"][0]["expect"][0] == "001"
    stuck = pattern_files.read(str(out / "stuck_at.pat"))
    assert stuck["patterns"][0]["capture"] == "none"
    assert all(pattern["capture"] in ("clk", "cfg_clk", "tck") for pattern in stuck["patterns"][1:])
    transition = pattern_files.read(str(out / "transition.pat"))
    assert all(pattern["pulses"] == 2 and pattern["capture"] == "clk" for pattern in transition["patterns"][1:])
    assert all(set(pattern["resets"].values()) == {1} for pattern in transition["patterns"])


def test_wrong_chain_polarity_is_caught(tmp_path):
    path = chain_map(tmp_path, flip="flop_1")
    result, out = run_generate(tmp_path, "atpg_chain", "--chains", str(path), "--threads", "1")
    assert result.returncode == 1
    assert "ATPG FAIL" in result.stdout
    report = (out / "report.txt").read_text()
    assert "file" in report and "model" in report


def test_results_do_not_depend_on_threads(tmp_path):
    path = chain_map(tmp_path)
    first, out_first = run_generate(tmp_path, "atpg_chain", "--chains", str(path), "--threads", "1", name="one")
    second, out_second = run_generate(tmp_path, "atpg_chain", "--chains", str(path), "--threads", "3", name="three")
    assert first.returncode == 0 and second.returncode == 0
    for name in ("faults_stuck_at.tsv", "faults_transition.tsv"):
        assert (out_first / name).read_text() == (out_second / name).read_text()
    for name in ("stuck_at.pat", "transition.pat"):
        body_first = [line for line in (out_first / name).read_text().splitlines() if not line.startswith("#")]
        body_second = [line for line in (out_second / name).read_text().splitlines() if not line.startswith("#")]
        assert body_first == body_second


def test_transition_takes_the_class_of_an_untestable_stuck_at_twin(tmp_path):
    # u_gate/A needs in_x = 1 to pass a 0 from flop_a, so stuck-at 0 there is UTG and so is slow-to-rise; the
    # faulty 1 of slow-to-fall is only masked to X, which leaves it a possible detection
    result, out = run_generate(tmp_path, "atpg_twin", "--all-flops-scan", "--threads", "1")
    assert result.returncode == 0, result.stdout + result.stderr
    stuck = fault_rows(out / "faults_stuck_at.tsv")
    rows = fault_rows(out / "faults_transition.tsv")
    assert stuck[("u_gate", "A", "sa0")][:2] == ("UTG", "functional inputs X")
    assert rows[("u_gate", "A", "str")][:2] == ("UTG", "functional inputs X (stuck-at twin)")
    assert rows[("u_gate", "A", "stf")][0] == "PT"
    assert rows[("flop_b", "QN", "str")][0] == "DT"
