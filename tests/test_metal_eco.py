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


def run(tmp_path, group, start=CASES / "eco_spare_start.v"):
    if not all(Path(path).exists() for path in LIBRARIES):
        pytest.fail("the ASAP7 Liberty files are missing, so the ECO test cannot run")
    files = {kind: tmp_path / f"eco.{kind}" for kind in ("json", "v", "txt")}
    code = eco_patch.main([str(start), str(CASES / "eco_target.v"), "--top", "eco_top", "--liberty", *LIBRARIES,
                           "--rounds", "2", "--patterns", "1024", "--metal-only", str(group),
                           "--start-layout", str(CASES / "eco_spare_start.def"),
                           "--patch", str(files["json"]), "--netlist", str(files["v"]), "--report", str(files["txt"])])
    return code, files


def small_group(tmp_path, *kinds):
    lines = [line for line in (CASES / "spare_group_small.txt").read_text().splitlines()
             if line.startswith("#") or line.split()[0] in kinds or line.startswith("tie")]
    path = tmp_path / "group.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_new_gates_go_onto_spares(tmp_path):
    code, files = run(tmp_path, CASES / "spare_group_small.txt")
    assert code == 0
    patch = json.loads(files["json"].read_text())
    assert patch["cells"] == [] and patch["remove"] == []
    assert patch["left"] == ["_13_"]
    assert sorted(entry["spare"] for entry in patch["spares"]) == ["spare_g01_and2_0", "spare_g01_inv1_0"]
    connections = {(c["inst"], c["pin"]): c["net"] for c in patch["connect"]}
    assert sorted([connections[("spare_g01_and2_0", "A")], connections[("spare_g01_and2_0", "B")]]) == ["_02_", "b_buffered"]
    assert connections[("hold1", "A")] == connections[("spare_g01_and2_0", "Y")]


def test_patched_netlist_equals_target(tmp_path):
    code, files = run(tmp_path, CASES / "spare_group_small.txt")
    assert code == 0
    again = tmp_path / "again"
    again.mkdir()
    code, second = run(again, CASES / "spare_group_small.txt", start=files["v"])
    assert code == 0
    assert json.loads(second["json"].read_text())["endpoints"] == []


def test_and_gate_from_nand_and_inverter(tmp_path):
    code, files = run(tmp_path, small_group(tmp_path, "nand2", "inv1"))
    assert code == 0
    patch = json.loads(files["json"].read_text())
    by_master = {entry["master"]: entry for entry in patch["spares"]}
    assert by_master["AND2x2_ASAP7_75t_L"]["spare"] == "spare_g01_nand2_0"
    assert by_master["AND2x2_ASAP7_75t_L"]["inverter"].startswith("spare_g01_inv1_")


def test_gate_without_a_spare_kind_is_refused(tmp_path, capsys):
    code, _ = run(tmp_path, small_group(tmp_path, "inv1"))
    assert code == 2
    assert "no spare kind implements" in capsys.readouterr().err


def test_too_few_spares_are_refused(tmp_path, capsys):
    start = tmp_path / "start.v"
    start.write_text((CASES / "eco_spare_start.v").read_text()
                     .replace(" INVx1_ASAP7_75t_L spare_g01_inv1_0 (.A(spare_g01_low));\n", "")
                     .replace(" INVx1_ASAP7_75t_L spare_g01_inv1_1 (.A(spare_g01_low));\n", ""))
    code, _ = run(tmp_path, small_group(tmp_path, "nand2", "inv1"), start=start)
    assert code == 2
    assert "no unused spare left" in capsys.readouterr().err


def test_wider_gate_is_split_over_spares(tmp_path, capsys):
    target = tmp_path / "target.v"
    target.write_text((CASES / "eco_target.v").read_text().replace(
        "AND2x2_ASAP7_75t_L _202_ (\n    .A(_101_),\n    .B(b),", "AND3x1_ASAP7_75t_L _202_ (\n    .A(_101_),\n    .B(b),\n    .C(c),"))
    files = {kind: tmp_path / f"eco.{kind}" for kind in ("json", "v")}
    code = eco_patch.main([str(CASES / "eco_spare_start.v"), str(target), "--top", "eco_top", "--liberty", *LIBRARIES,
                           "--rounds", "2", "--patterns", "1024", "--metal-only", str(CASES / "spare_group_small.txt"),
                           "--start-layout", str(CASES / "eco_spare_start.def"), "--no-substitute",
                           "--patch", str(files["json"]), "--netlist", str(files["v"])])
    assert code == 0
    patch = json.loads(files["json"].read_text())
    assert patch["cells"] == []
    assert "built from 2 gates" in capsys.readouterr().err
    assert {entry["master"] for entry in patch["spares"]} >= {"AND3x1_ASAP7_75t_L"}


def test_patch_that_adds_removes_resizes_or_places_cells_is_refused(tmp_path, capsys):
    if not all(Path(path).exists() for path in LIBRARIES):
        pytest.fail("the ASAP7 Liberty files are missing, so the ECO test cannot run")
    start = tmp_path / "start.v"
    start.write_text((CASES / "eco_spare_start.v").read_text().replace(
        "spare_g01_inv1_0 (.A(spare_g01_low))", "spare_g01_inv1_0 (.A(q2))"))
    code = eco_patch.main([str(start), str(CASES / "eco_target.v"), "--top", "eco_top",
                           "--liberty", *LIBRARIES, "--rounds", "2", "--patterns", "1024",
                           "--metal-only", str(CASES / "spare_group_small.txt"),
                           "--start-layout", str(CASES / "eco_spare_start.def"),
                           "--check-patch", str(CASES / "eco_metal_bad_patch.json")])
    error = capsys.readouterr().err
    assert code == 2
    assert "not a metal-only patch" in error
    for part in ("would add 1 cells, such as eco_cell_1", "would remove 1 cells, such as _13_",
                 "would place 1 cells", "would resize 1 cells, such as _12_ for a pin C",
                 "would rewire 1 spares already in use, such as spare_g01_inv1_0"):
        assert part in error


def test_same_patch_passes_without_metal_only(tmp_path, capsys):
    good = json.loads((CASES / "eco_metal_bad_patch.json").read_text())
    good["connect"] = [entry for entry in good["connect"] if entry["pin"] != "C"]
    path = tmp_path / "functional.json"
    path.write_text(json.dumps(good))
    code = eco_patch.main([str(CASES / "eco_spare_start.v"), str(CASES / "eco_target.v"), "--top", "eco_top",
                           "--liberty", *LIBRARIES, "--rounds", "2", "--patterns", "1024", "--check-patch", str(path)])
    assert code == 0, capsys.readouterr().err
