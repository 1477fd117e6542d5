import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import spare_distance  # noqa: E402

CASES = ROOT / "tests" / "cases"
LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
LEFS = [LEF / "asap7sc7p5t_28_L_1x_220121a.lef", LEF / "fakeregfile_64x64.lef"]


def check(def_file, capsys):
    if not all(path.exists() for path in LEFS):
        pytest.fail("the ASAP7 LEF files are missing, so the spare check cannot run")
    code = spare_distance.main([str(def_file), "--lef", *map(str, LEFS), "--floorplan", str(CASES / "spare_keepout.tcl"),
                                "--group", str(ROOT / "flow" / "spare_group.txt"), "--halo", "1.0"])
    return code, capsys.readouterr().out


def test_groups_on_a_grid_cover_every_row(capsys):
    code, out = check(CASES / "spare_good.def", capsys)
    assert code == 0, out
    assert "spare groups 9, whole 9, spare cells 180, in use 0" in out
    assert "SPARES PASS" in out


def test_a_removed_group_leaves_its_corner_too_far(capsys):
    code, out = check(CASES / "spare_missing_group.def", capsys)
    assert code == 1
    assert "MISS  row point (0.00, 0.14) lies 27.51 um from the nearest whole group" in out


def test_a_group_without_a_kind_does_not_count(capsys):
    code, out = check(CASES / "spare_missing_kind.def", capsys)
    assert code == 1
    assert "group 3 has 0 of 1 xor2 (XOR2x1_ASAP7_75t_L)" in out
    assert "whole 8" in out


def test_a_layout_without_rows_fails(tmp_path, capsys):
    broken = tmp_path / "no_rows.def"
    broken.write_text("\n".join(line for line in (CASES / "spare_good.def").read_text().splitlines()
                                if not line.startswith("ROW")))
    code, out = check(broken, capsys)
    assert code == 1
    assert "SPARES FAIL" in out


def test_an_unread_component_fails(tmp_path, capsys):
    broken = tmp_path / "garbled.def"
    broken.write_text((CASES / "spare_good.def").read_text().replace("+ FIXED ( 6000 8100 )", "+ FIXED 6000 8100", 1))
    code, out = check(broken, capsys)
    assert code == 1
    assert "place not read" in out


def test_a_spare_flop_without_a_clock_fails(tmp_path, capsys):
    broken = tmp_path / "no_clock.def"
    broken.write_text((CASES / "spare_good.def").read_text().replace(" ( spare_g04_dff_1 CLK )", "", 1))
    code, out = check(broken, capsys)
    assert code == 1
    assert "MISS  spare_g04_dff_1 has no clock on its CLK pin" in out


def test_an_unread_net_fails(tmp_path, capsys):
    broken = tmp_path / "garbled_net.def"
    broken.write_text((CASES / "spare_good.def").read_text().replace("- spare_g02_low", "spare_g02_low", 1))
    code, out = check(broken, capsys)
    assert code == 1
    assert "net statement spare_g02_low" in out


def after_eco(def_file, capsys, kind_limit, min_whole, limit=60.0):
    if not all(path.exists() for path in LEFS):
        pytest.fail("the ASAP7 LEF files are missing, so the spare check cannot run")
    code = spare_distance.main([str(def_file), "--lef", *map(str, LEFS), "--floorplan", str(CASES / "spare_keepout.tcl"),
                                "--group", str(ROOT / "flow" / "spare_group.txt"), "--halo", "1.0",
                                "--limit", str(limit), "--kind-limit", str(kind_limit),
                                "--min-whole", str(min_whole)])
    return code, capsys.readouterr().out


def used_xor(tmp_path):
    # The XOR2 and the tie-high of group 5 wired into a new net, as an ECO would leave them
    text = (CASES / "spare_good.def").read_text()
    text = text.replace("NETS 10 ;", "NETS 11 ;\n- eco_net ( spare_g05_xor2_0 Y ) ( spare_g05_tiehi_0 H ) ;", 1)
    used = tmp_path / "used.def"
    used.write_text(text)
    return used


def test_after_an_eco_the_used_kinds_are_counted(tmp_path, capsys):
    code, out = after_eco(used_xor(tmp_path), capsys, 60.0, 8)
    assert code == 0, out
    assert "in use 1" in out
    assert "groups with an unused cell of every kind 8 of 9" in out
    xor = next(line for line in out.splitlines() if line.startswith("xor2"))
    assert xor.split()[1:4] == ["9", "1", "8"]
    tiehi = next(line for line in out.splitlines() if line.startswith("tiehi"))
    assert tiehi.split()[1:4] == ["9", "1", "8"]


def test_after_an_eco_too_few_whole_groups_fail(tmp_path, capsys):
    code, out = after_eco(used_xor(tmp_path), capsys, 60.0, 9)
    assert code == 1
    assert "MISS  8 groups keep an unused cell of every kind, fewer than 9" in out


def test_after_an_eco_a_kind_too_far_fails(tmp_path, capsys):
    code, out = after_eco(used_xor(tmp_path), capsys, 17.0, 8)
    assert code == 1
    assert "MISS  a row point lies 17.85 um from the nearest unused xor2, limit 17.00 um" in out
    assert "MISS  a row point lies 17.82 um from the nearest unused tiehi, limit 17.00 um" in out
