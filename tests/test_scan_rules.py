import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import scan_rules  # noqa: E402
from netlist import Netlist  # noqa: E402

LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBRARIES = [str(LIBERTY / name) for name in (
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
)]
GOOD = (CASES / "scan_rules_good.v").read_text()
MAP = CASES / "scan_rules_good_chains.tsv"


@pytest.fixture(scope="module")
def library():
    if not all(Path(path).exists() for path in LIBRARIES):
        pytest.fail("the ASAP7 Liberty files are missing, so the scan rule tests cannot run")
    return scan_rules.read_liberty(LIBRARIES)


def design(library, tmp_path, *changes, added=""):
    text = GOOD
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    text = text.replace("endmodule", added + "endmodule")
    path = tmp_path / "netlist.v"
    path.write_text(text)
    return scan_rules.Design(Netlist(str(path), "top"), library), path


def run(netlist, *options):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_rules.py"), str(netlist), "--top", "top",
                           "--liberty", *LIBRARIES, *options], capture_output=True, text=True)


# Whole runs

def test_good_netlist_passes_every_rule(library):
    result = run(CASES / "scan_rules_good.v", "--map", str(MAP))
    assert result.returncode == 0, result.stdout
    for rule in scan_rules.RULES:
        assert f"SCAN RULE {rule} PASS" in result.stdout


def test_map_from_the_netlist_itself_is_refused(library, tmp_path):
    chain_map = tmp_path / "chains.tsv"
    subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_chains.py"), str(CASES / "scan_rules_good.v"),
                    "--top", "top", "--chains", "2", "--map", str(chain_map)], check=True, capture_output=True)
    result = run(CASES / "scan_rules_good.v", "--map", str(chain_map), "--rule", "chains")
    assert result.returncode == 1
    assert "traced from the netlist under check" in result.stdout


def test_missing_cell_fails_every_rule(library, tmp_path):
    path = tmp_path / "netlist.v"
    path.write_text(GOOD.replace("AND2x2_ASAP7_75t_L u_and", "AND2x9_ASAP7_75t_L u_and"))
    result = run(path, "--map", str(MAP))
    assert result.returncode == 1
    assert result.stdout.count("cannot read the inputs: no Liberty cell for AND2x9_ASAP7_75t_L") == 4


@pytest.mark.parametrize("old, new, message", [
    ("  AND2x2_ASAP7_75t_L u_and (.A(f0_qn), .B(r0_qn), .Y(q));", "  assign q = f0_qn & r0_qn;",
     "a statement that is not read: assign q = f0_qn & r0_qn"),
    (".SI(scan_in[0])", ".SI({scan_in[0]})", "instance f0 pin SI has a connection that is not read"),
])
def test_unread_netlist_fails_every_rule(library, tmp_path, old, new, message):
    path = tmp_path / "netlist.v"
    path.write_text(GOOD.replace(old, new))
    result = run(path, "--map", str(MAP))
    assert result.returncode == 1
    assert result.stdout.count(message) == 4


def test_expect_passes_only_on_the_planted_rule(library, tmp_path):
    _, path = design(library, tmp_path, (".CLK(gclk)", ".CLK(q)"))
    assert run(path, "--map", str(MAP), "--expect", "clocks").returncode == 0
    result = run(path, "--map", str(MAP), "--expect", "loops")
    assert result.returncode == 1
    assert "loops does not fail on a finding (pass); clocks fails too" in result.stdout


def test_map_from_the_def_matches(tmp_path):
    chain_map = tmp_path / "chains.tsv"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_chains.py"), "--def",
                             str(CASES / "scan_rules_good.def"), "--chains", "2", "--map", str(chain_map)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert chain_map.read_text().splitlines()[1:] == MAP.read_text().splitlines()[1:]


# Rule 1

def test_clocks_pass(library, tmp_path):
    problems, info, _ = scan_rules.rule_clocks(design(library, tmp_path)[0])
    assert problems == []
    assert "    1 on clk through 1 clock gate" in info


def test_clock_from_logic_fails(library, tmp_path):
    problems, _, _ = scan_rules.rule_clocks(design(library, tmp_path, (".CLK(gclk)", ".CLK(q)"))[0])
    assert problems == ["flop f1 CLK is reached from logic AND2x2_ASAP7_75t_L u_and (ports none in its cone)"]


def test_clock_from_two_ports_fails(library, tmp_path):
    changed = design(library, tmp_path, (".CLK(tck), .D(d), .SE(se_buf)", ".CLK(both), .D(d), .SE(se_buf)"),
                     added="  OR2x2_ASAP7_75t_L u_or (.A(clk), .B(tck), .Y(both));\n")[0]
    problems, _, _ = scan_rules.rule_clocks(changed)
    assert problems == ["flop f2 CLK is reached from logic OR2x2_ASAP7_75t_L u_or (ports clk, tck in its cone)"]


def test_inverted_test_enable_fails(library, tmp_path):
    problems, _, _ = scan_rules.rule_clocks(design(library, tmp_path, (".SE(se_nn)", ".SE(se_n)"))[0])
    assert problems == ["flop f1 CLK is reached from the clock gate u_icg, whose SE comes from "
                        "scan_en through an odd number of inverters (1)"]


def test_tied_test_enable_fails(library, tmp_path):
    problems, _, _ = scan_rules.rule_clocks(design(library, tmp_path, (".SE(se_nn)", ".SE(1'b0)"))[0])
    assert problems == ["flop f1 CLK is reached from the clock gate u_icg, whose SE comes from the constant 1'b0"]


# Rule 2

def test_resets_pass(library, tmp_path):
    problems, info, _ = scan_rules.rule_resets(design(library, tmp_path)[0])
    assert problems == []
    assert info == ["    1 follow rst_n", "    1 follow trst_n", "    2 held inactive"]


def test_reset_from_a_flop_fails(library, tmp_path):
    problems, _, _ = scan_rules.rule_resets(design(library, tmp_path, (".RESETN(rst_buf)", ".RESETN(f0_qn)"))[0])
    assert problems == ["r0 RESETN (net f0_qn) is unknown in test mode with rst_n=0 cfg_rst_n=0 trst_n=0"]


def test_reset_from_two_ports_fails(library, tmp_path):
    problems, _, _ = scan_rules.rule_resets(design(library, tmp_path, (".B(test_mode)", ".B(rst_n)"))[0])
    assert problems == ["r1 SETN (net trst_gated) depends on more than one reset port"]


def test_reset_held_active_fails(library, tmp_path):
    problems, _, _ = scan_rules.rule_resets(design(library, tmp_path, (".RESETN(tie_high)", ".RESETN(1'b0)"))[0])
    assert problems == ["r1 RESETN (net 1'b0) is held active in test mode"]


# Rule 3

def test_no_loop_passes(library, tmp_path):
    problems, _, summary = scan_rules.rule_loops(design(library, tmp_path)[0])
    assert problems == []
    assert summary.startswith("10 cells with arcs")


def test_loop_fails(library, tmp_path):
    problems, _, _ = scan_rules.rule_loops(design(library, tmp_path, (".A(trst_n)", ".A(trst_gated)"))[0])
    assert problems == ["combinational loop through 1 cell: AND2x2_ASAP7_75t_L u_trst_gate"]


def test_loop_through_two_cells_fails(library, tmp_path):
    changed = design(library, tmp_path, (".A(f0_qn), .B(r0_qn)", ".A(back), .B(r0_qn)"),
                     added="  INVx1_ASAP7_75t_L u_back (.A(q), .Y(back));\n")[0]
    problems, _, _ = scan_rules.rule_loops(changed)
    assert problems == ["combinational loop through 2 cells: AND2x2_ASAP7_75t_L u_and, INVx1_ASAP7_75t_L u_back"]


# Rule 4

def chains(library, tmp_path, *changes, added="", chain_map=MAP):
    changed, path = design(library, tmp_path, *changes, added=added)
    return scan_rules.rule_chains(changed, chain_map=str(chain_map), netlist_path=str(path))[0]


def test_chains_pass(library, tmp_path):
    assert chains(library, tmp_path) == []


def test_chain_order_fails(library, tmp_path):
    swapped = tmp_path / "swapped.tsv"
    swapped.write_text(MAP.read_text().replace("\tf0\t", "\tfirst\t").replace("\tf1\t", "\tf0\t")
                       .replace("\tfirst\t", "\tf1\t"))
    assert chains(library, tmp_path, chain_map=swapped) == ["chain 0 position 0: f0 in the netlist, f1 in the map"]


def test_chain_inverter_fails(library, tmp_path):
    problems = chains(library, tmp_path, (".SI(f0_qn)", ".SI(f0_qn_n)"),
                      added="  INVx1_ASAP7_75t_L u_planted (.A(f0_qn), .Y(f0_qn_n));\n")
    assert problems == ["chain 0 position 1 (f1): polarity true in the netlist, inverted in the map"]


def test_scan_out_polarity_fails(library, tmp_path):
    problems = chains(library, tmp_path, ("BUFx2_ASAP7_75t_L u_out1", "INVx1_ASAP7_75t_L u_out1"))
    assert problems == ["chain 1 scan_out: true in the netlist, inverted in the map"]


def test_broken_chain_fails(library, tmp_path):
    problems = chains(library, tmp_path, (".SI(scan_in[1])", ".SI(d)"))
    assert problems == ["chain 1 position 0: after scan_in the chain reaches nothing"]


# Liberty functions

@pytest.mark.parametrize("text, values, expected", [
    ("(A * B) + (!A * !B)", {"A": 1, "B": 1}, 1),
    ("(A * B) + (!A * !B)", {"A": 1}, None),
    ("(A * B) + C", {"A": 0, "C": 1}, 1),
    ("A'", {"A": 0}, 1),
    ("A B + C", {"A": 1, "B": 0, "C": 0}, 0),
    ("A ^ B", {"A": 1, "B": 1}, 0),
])
def test_functions_in_three_values(text, values, expected):
    assert scan_rules.evaluate(scan_rules.parse_function(text), values) == expected


# Capture exceptions

def exceptions(tmp_path, *lines, expect=None):
    sdc = tmp_path / "capture.sdc"
    sdc.write_text("create_clock -name clk -period 1000 [get_ports clk]\n" + "\n".join(lines) + "\n")
    command = [sys.executable, str(ROOT / "scripts" / "capture_exceptions.py"), str(sdc), "--root", str(tmp_path)]
    if expect is not None:
        command += ["--expect-masked", str(expect)]
    return subprocess.run(command, capture_output=True, text=True)


def test_capture_constraints_mask_nothing():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "capture_exceptions.py"),
                             "constraints/capture.sdc"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout
    assert "0 masked observe points, every exception classified" in result.stdout


def test_classified_exceptions_pass(tmp_path):
    result = exceptions(tmp_path,
                        "set_max_delay 5000 -from [get_clocks clk] -to [get_clocks {cfg_clk}]",
                        "set_false_path -hold -from [get_ports clk] -to [get_ports q]",
                        "set_false_path -from [get_ports {rst_n trst_n}]",
                        "set_max_delay 900 -to [get_ports scan_out*]",
                        "set_clock_groups -asynchronous -group {clk} -group {tck}")
    assert result.returncode == 0, result.stdout
    assert "5 exceptions, 0 masked observe points" in result.stdout


def test_multicycle_inside_clk_is_masked(tmp_path):
    line = "set_multicycle_path -setup 2 -from [get_clocks clk] -to [get_clocks clk]"
    result = exceptions(tmp_path, line)
    assert result.returncode == 1
    assert f"CAPTURE EXCEPTIONS FAIL: 1 exception, 1 masked observe point, such as capture.sdc:2: {line}" \
        in result.stdout
    assert exceptions(tmp_path, line, expect=1).returncode == 0
    assert exceptions(tmp_path, line, expect=0).returncode == 1


@pytest.mark.parametrize("line", [
    "set_false_path -to [get_pins u_core/r0/D]",
    "set_false_path -from [get_ports rst_n] -through [get_pins u_core/a/Y]",
    "set_disable_timing [get_cells u_core/a]",
    "set_max_delay 900 -from [get_ports d]",
])
def test_possible_clk_paths_are_masked(tmp_path, line):
    assert "1 masked observe point" in exceptions(tmp_path, line).stdout


@pytest.mark.parametrize("line, message", [
    ("set_false_path -setup -from [get_clocks clk] -reset_path", "option -reset_path is not understood"),
    ("set_false_path -from $launch", "holds a variable"),
    ("set_max_delay -from [get_clocks clk] -to [get_clocks tck]", "set_max_delay takes 1 number"),
    ("group_path -name core -from [get_clocks clk]", "the command group_path is not understood"),
    ("source missing.sdc", "the sourced file missing.sdc is missing"),
])
def test_unread_constraints_fail(tmp_path, line, message):
    result = exceptions(tmp_path, line)
    assert result.returncode == 1
    assert message in result.stdout
