import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import eco_patch  # noqa: E402

CASES = ROOT / "tests" / "cases"
LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBRARIES = [str(LIBERTY / name) for name in (
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
)]


def run(start, target, *options):
    return eco_patch.main([str(start), str(target), "--top", "eco_top", "--liberty", *LIBRARIES,
                           "--rounds", "2", "--patterns", "1024", *map(str, options)])


@pytest.fixture
def patched(tmp_path):
    if not all(Path(path).exists() for path in LIBRARIES):
        pytest.fail("the ASAP7 Liberty files are missing, so the ECO test cannot run")
    files = {kind: tmp_path / f"eco.{kind}" for kind in ("json", "v", "txt")}
    code = run(CASES / "eco_start.v", CASES / "eco_target.v", "--patch", files["json"],
               "--netlist", files["v"], "--report", files["txt"])
    assert code == 0
    return files


def test_changed_logic_is_copied_and_old_logic_removed(patched):
    patch = json.loads(patched["json"].read_text())
    assert patch["endpoints"] == ["u_core.second_q$_DFF_P_/D", "y", "z"]
    assert sorted(c["master"] for c in patch["cells"]) == ["AND2x2_ASAP7_75t_L", "INVx1_ASAP7_75t_L"]
    and_gate = next(c for c in patch["cells"] if c["master"].startswith("AND2"))
    assert sorted([and_gate["pins"]["A"], and_gate["pins"]["B"]]) == ["_02_", "b_buffered"]
    connections = {(c["inst"], c["pin"]): c["net"] for c in patch["connect"]}
    assert connections[("hold1", "A")] == and_gate["pins"]["Y"]
    assert connections[("output2", "A")] == "b_buffered"
    assert ("output1", "A") in connections
    assert patch["remove"] == ["_13_"]


def test_written_netlist_equals_target(patched, tmp_path):
    assert run(patched["v"], CASES / "eco_target.v", "--patch", tmp_path / "again.json") == 0
    assert json.loads((tmp_path / "again.json").read_text())["endpoints"] == []


def test_wrong_patch_fails_the_check(patched, capsys):
    patch = json.loads(patched["json"].read_text())
    for connection in patch["connect"]:
        if connection["inst"] == "hold1":
            connection["net"] = "_01_"
    patched["json"].write_text(json.dumps(patch))
    capsys.readouterr()
    assert run(CASES / "eco_start.v", CASES / "eco_target.v", "--check-patch", patched["json"]) == 1
    assert "u_core.second_q$_DFF_P_/D" in capsys.readouterr().err


def test_new_register_is_refused(tmp_path, capsys):
    text = (CASES / "eco_target.v").read_text()
    extra = "  DFFHQNx1_ASAP7_75t_L \\u_core.third_q$_DFF_P_  (.QN(_106_), .CLK(clk), .D(a));\nendmodule"
    target = tmp_path / "target.v"
    target.write_text(text.replace("endmodule", extra))
    assert run(CASES / "eco_start.v", target) == 2
    assert "third_q" in capsys.readouterr().err


@pytest.mark.parametrize("text, a, b, expected", [
    ("(A * !B) + (!A * B)", 0b1100, 0b1010, 0b0110),
    ("!(A B)", 0b1100, 0b1010, 0b0111),
    ("A' | B", 0b1100, 0b1010, 0b1011),
    ("A ^ B", 0b1100, 0b1010, 0b0110),
])
def test_liberty_functions(text, a, b, expected):
    function = eco_patch.Function(text)
    values = {"A": a, "B": b}
    assert function.evaluate(*[values[name] for name in function.inputs], 0b1111) == expected


def run_port_case(folder, *options):
    folder.mkdir(exist_ok=True)
    files = {kind: folder / f"port.{kind}" for kind in ("json", "v", "toml", "tcl")}
    registers = folder / "port_registers.txt"
    registers.write_text("# port registers\nu_axi.ready_q ready\n")
    code = eco_patch.main([str(CASES / "eco_port_start.v"), str(CASES / "eco_port_target.v"), "--top", "eco_port_top",
                           "--liberty", *LIBRARIES, "--rounds", "2", "--patterns", "1024",
                           "--patch", str(files["json"]), "--netlist", str(files["v"]), "--tcl", str(files["tcl"]),
                           "--frozen", str(files["toml"]), "--start-layout", "start.def",
                           "--release", "1.2", "--start-release", "1.1", "--port-registers", str(registers), *options])
    return code, files


def test_clock_edge_change_gets_an_inverter_on_the_leaf(tmp_path):
    code, files = run_port_case(tmp_path)
    assert code == 0
    patch = json.loads(files["json"].read_text())
    inverter = next(c for c in patch["cells"] if c["name"] in patch["clock_cells"])
    assert inverter["master"] == "INVx2_ASAP7_75t_L"
    assert inverter["pins"]["A"] == "clk"
    assert {"inst": "u_core.held_q$_DFF_P_", "pin": "CLK", "net": inverter["pins"]["Y"]} in patch["connect"]
    assert patch["places"][inverter["name"]] == ["u_core.held_q$_DFF_P_"]
    assert patch["remove"] == []
    frozen = files["toml"].read_text()
    assert '"u_core.held_q$_DFF_P_",  # clock edge' in frozen
    assert "release 1.2 RTL" in frozen
    assert f"\"{inverter['name']}\",  # clock inverter on clk for 1 of these registers" in frozen


def test_port_register_keeps_its_port_path_alone(tmp_path):
    code, files = run_port_case(tmp_path)
    assert code == 0
    patch = json.loads(files["json"].read_text())
    tap = next(c for c in patch["cells"] if c["name"].startswith("eco_port_cell"))
    assert tap["master"] == "INVx1_ASAP7_75t_L"
    assert tap["pins"]["A"] == "ready_b"
    assert patch["places"][tap["name"]] == ["rebuffer1"]
    assert {"inst": "eco_cell_1", "pin": "A", "net": tap["pins"]["Y"]} in patch["connect"]
    assert patch["isolated"] == ["eco_cell_1/A"]


def test_port_register_without_a_first_inverter_gets_a_buffer(tmp_path):
    start = tmp_path / "start.v"
    start.write_text((CASES / "eco_port_start.v").read_text().replace(
        "INVx4_ASAP7_75t_L rebuffer1 (.A(ready_n),", "NAND2x1_ASAP7_75t_L rebuffer1 (.B(1'b1),\n    .A(ready_n),"))
    registers = tmp_path / "port_registers.txt"
    registers.write_text("u_axi.ready_q ready\n")
    patch_file = tmp_path / "patch.json"
    code = eco_patch.main([str(start), str(CASES / "eco_port_target.v"), "--top", "eco_port_top",
                           "--liberty", *LIBRARIES, "--rounds", "2", "--patterns", "1024",
                           "--patch", str(patch_file), "--port-registers", str(registers)])
    assert code == 0
    patch = json.loads(patch_file.read_text())
    tap = next(c for c in patch["cells"] if c["name"].startswith("eco_port_cell"))
    assert tap["master"] == "BUFx2_ASAP7_75t_L"
    assert tap["pins"]["A"] == "ready_n"
    assert patch["places"][tap["name"]] == ["u_axi.ready_q$_DFF_P_"]


def test_register_left_on_its_old_edge_fails_the_check(tmp_path, capsys):
    code, files = run_port_case(tmp_path)
    assert code == 0
    patch = json.loads(files["json"].read_text())
    patch["connect"] = [c for c in patch["connect"] if c["pin"] != "CLK"]
    files["json"].write_text(json.dumps(patch))
    capsys.readouterr()
    code, _ = run_port_case(tmp_path / "check", "--check-patch", str(files["json"]))
    assert code == 1
    assert "u_core.held_q$_DFF_P_/CLK" in capsys.readouterr().err


def test_other_clock_is_refused(tmp_path, capsys):
    text = (CASES / "eco_port_target.v").read_text().replace(".A(clk),\n    .Y(_103_)", ".A(a),\n    .Y(_103_)")
    target = tmp_path / "target.v"
    target.write_text(text)
    code = eco_patch.main([str(CASES / "eco_port_start.v"), str(target), "--top", "eco_port_top",
                           "--liberty", *LIBRARIES, "--rounds", "2", "--patterns", "1024"])
    assert code == 2
    assert "only a change of clock edge" in capsys.readouterr().err


def redundant_target(tmp_path):
    """The target with z = b & (c | !c): the same values as z = b, from more inputs."""
    target = tmp_path / "redundant.v"
    target.write_text((CASES / "eco_target.v").read_text()
                      .replace("  wire _105_;\n", "  wire _105_;\n  wire _106_;\n  wire _107_;\n")
                      .replace("  BUFx2_ASAP7_75t_L _204_ (\n    .A(b),\n    .Y(z)\n  );\n",
                               "  INVx1_ASAP7_75t_L _205_ (\n    .A(c),\n    .Y(_107_)\n  );\n"
                               "  OR2x2_ASAP7_75t_L _206_ (\n    .A(c),\n    .B(_107_),\n    .Y(_106_)\n  );\n"
                               "  AND2x2_ASAP7_75t_L _204_ (\n    .A(b),\n    .B(_106_),\n    .Y(z)\n  );\n"))
    return target


def test_other_inputs_count_as_a_change_unless_values_only(patched, tmp_path):
    target = redundant_target(tmp_path)
    by_inputs = tmp_path / "inputs.json"
    assert run(patched["v"], target, "--patch", by_inputs) == 0
    assert json.loads(by_inputs.read_text())["endpoints"] == ["z"]
    by_values = tmp_path / "values.json"
    assert run(patched["v"], target, "--values-only", "--patch", by_values) == 0
    assert json.loads(by_values.read_text())["endpoints"] == []


def test_hand_part_without_connections_is_refused(tmp_path, capsys):
    hand = tmp_path / "hand.json"
    hand.write_text(json.dumps({"nets": [], "connect": []}))
    assert run(CASES / "eco_start.v", CASES / "eco_target.v", "--hand", hand) == 2
    assert "a hand patch needs the lists nets and connect" in capsys.readouterr().err

