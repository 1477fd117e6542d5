import os
import subprocess
import sys

import klayout.db as db

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)

DEF_TEXT = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 1 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
"""


def run(script, *arguments):
    return subprocess.run([PYTHON, os.path.join(REPO, "scripts", script), *arguments],
                          capture_output=True, text=True)


def write_gds(path, extra=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("tiny")
    child = layout.create_cell("CELL")
    child.shapes(layout.layer(7, 0)).insert(db.Box(0, 0, 100, 400))
    child.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 400, 100))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(1000, 1000)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 2000, 4000, 2100))
    if extra:
        top.shapes(layout.layer(*extra[0])).insert(extra[1])
    layout.write(str(path))


# Layer comparison
def test_same_layout_passes(tmp_path):
    write_gds(tmp_path / "a.gds")
    result = run("gds_layers.py", "--before", str(tmp_path / "a.gds"), "--after", str(tmp_path / "a.gds"),
                 "--top", "tiny", "--metal-only")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "masks changed: none" in result.stdout


def test_metal_change_passes(tmp_path):
    write_gds(tmp_path / "a.gds")
    write_gds(tmp_path / "b.gds", ((30, 0), db.Box(0, 3000, 400, 3100)))
    result = run("gds_layers.py", "--before", str(tmp_path / "a.gds"), "--after", str(tmp_path / "b.gds"),
                 "--top", "tiny", "--metal-only")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "masks changed: M3" in result.stdout


def test_base_change_fails(tmp_path):
    write_gds(tmp_path / "a.gds")
    write_gds(tmp_path / "b.gds", ((7, 0), db.Box(2000, 0, 2100, 400)))
    result = run("gds_layers.py", "--before", str(tmp_path / "a.gds"), "--after", str(tmp_path / "b.gds"),
                 "--top", "tiny", "--metal-only")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "masks changed: Gate" in result.stdout
    assert "metal-only: FAIL" in result.stdout


def test_unknown_layer_fails(tmp_path):
    write_gds(tmp_path / "a.gds")
    write_gds(tmp_path / "b.gds", ((222, 7), db.Box(0, 0, 10, 10)))
    result = run("gds_layers.py", "--before", str(tmp_path / "a.gds"), "--after", str(tmp_path / "b.gds"),
                 "--top", "tiny")
    assert result.returncode == 2
    assert "unknown layer 222/7" in result.stderr


def test_missing_top_fails(tmp_path):
    write_gds(tmp_path / "a.gds")
    result = run("gds_layers.py", "--before", str(tmp_path / "a.gds"), "--after", str(tmp_path / "a.gds"),
                 "--top", "other")
    assert result.returncode == 2
    assert "no top cell other" in result.stderr


# Checksums
def sums(tmp_path, def_text, gds):
    (tmp_path / "tiny.def").write_text(def_text)
    return run("layout_checksum.py", "--def", str(tmp_path / "tiny.def"), "--gds", str(gds))


def test_checksum_ignores_time_stamps(tmp_path):
    write_gds(tmp_path / "a.gds")
    first = sums(tmp_path, DEF_TEXT, tmp_path / "a.gds")
    data = bytearray((tmp_path / "a.gds").read_bytes())
    data[10:22] = bytes([0x07, 0xd0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1])
    (tmp_path / "b.gds").write_bytes(bytes(data))
    second = sums(tmp_path, DEF_TEXT, tmp_path / "b.gds")
    assert first.returncode == second.returncode == 0
    assert first.stdout == second.stdout


def test_checksum_finds_moved_coordinate(tmp_path):
    write_gds(tmp_path / "a.gds")
    expected = sums(tmp_path, DEF_TEXT, tmp_path / "a.gds")
    (tmp_path / "expected.sha256").write_text(expected.stdout)
    (tmp_path / "tiny.def").write_text(DEF_TEXT.replace("( 1080 1080 )", "( 1134 1080 )"))
    result = run("layout_checksum.py", "--def", str(tmp_path / "tiny.def"), "--gds", str(tmp_path / "a.gds"),
                 "--expect", str(tmp_path / "expected.sha256"))
    assert result.returncode == 1
    assert "def differs" in result.stdout
    assert "gds differs" not in result.stdout


def test_checksum_cut_gds_fails(tmp_path):
    write_gds(tmp_path / "a.gds")
    data = (tmp_path / "a.gds").read_bytes()
    (tmp_path / "cut.gds").write_bytes(data[:len(data) // 2])
    result = sums(tmp_path, DEF_TEXT, tmp_path / "cut.gds")
    assert result.returncode == 2
