import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import pattern_faults  # noqa: E402
import pattern_sim  # noqa: E402

HEADER = "instance\tpin\tnet\tkind\tclass\treason\tpattern\tunit\n"


def table(tmp_path, rows):
    path = tmp_path / "faults.tsv"
    path.write_text(HEADER + "".join("\t".join(row) + "\n" for row in rows))
    return path


def test_a_table_row_is_read_by_its_columns(tmp_path):
    faults = pattern_faults.read_faults(table(tmp_path, [["u_a", "A", "n1", "sa0", "DT", "", "12", "u_port0"],
                                                        ["u_b", "Y", "n2", "stf", "UT", "tied", "-", "u_tap"]]))
    assert [(f.instance, f.kind, f.fault_class, f.pattern, f.unit) for f in faults] == \
        [("u_a", "sa0", "DT", 12, "u_port0"), ("u_b", "stf", "UT", None, "u_tap")]


def test_a_detected_fault_without_its_pattern_fails(tmp_path):
    with pytest.raises(pattern_sim.FormatError, match=r"faults.tsv:2: a DT fault without its detecting pattern"):
        pattern_faults.read_faults(table(tmp_path, [["u_a", "A", "n1", "sa1", "DT", "", "-", "u_port0"]]))


def test_a_short_row_fails(tmp_path):
    with pytest.raises(pattern_sim.FormatError, match=r"faults.tsv:2: 7 columns, expected 8"):
        pattern_faults.read_faults(table(tmp_path, [["u_a", "A", "n1", "sa1", "DT", "", "3"]]))


def test_the_sample_takes_every_unit_and_follows_their_sizes(tmp_path):
    rows = [[f"u{i}", "A", f"n{i}", "sa0", "DT", "", "1", "big"] for i in range(90)]
    rows += [[f"v{i}", "A", f"m{i}", "sa1", "DT", "", "1", f"small{i % 5}"] for i in range(10)]
    faults = pattern_faults.read_faults(table(tmp_path, rows))
    chosen = pattern_faults.stratified(faults, 20, random.Random(1))
    units = [fault.unit for fault in chosen]
    assert len(chosen) == 20
    assert all(f"small{i}" in units for i in range(5))
    assert units.count("big") == 15
