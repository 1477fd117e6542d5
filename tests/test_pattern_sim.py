import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import pattern_sim  # noqa: E402

GOOD = ROOT / "tests" / "cases" / "patterns_small.pat"


def variant(tmp_path, old, new, count=1):
    text = GOOD.read_text()
    assert text.count(old) >= count, old
    path = tmp_path / "bad.pat"
    path.write_text(text.replace(old, new, count))
    return path


def test_the_small_file_parses():
    patterns = pattern_sim.read_patterns(GOOD)
    assert patterns.kind == "stuck_at"
    assert (patterns.chains, patterns.shift, patterns.lengths) == (2, 4, {0: 4, 1: 3})
    assert [p.capture for p in patterns.patterns] == ["none", "clk"]
    assert patterns.patterns[1].resets == (1, 1, 0)
    assert patterns.patterns[1].loads[1] == "0110"
    assert patterns.expect_counts() == (11, 5)


def test_the_memory_image_puts_chain_0_in_bit_0(tmp_path):
    patterns = pattern_sim.read_patterns(GOOD)
    pattern_sim.write_chunk(tmp_path, patterns.patterns[1:], patterns)
    assert (tmp_path / "load.hex").read_text().split() == ["1", "2", "3", "0"]
    # care bits above the values: cycle 0 cares about chain 0 only, cycle 3 about neither
    assert (tmp_path / "expect.hex").read_text().split() == ["11", "22", "30", "00"]
    assert (tmp_path / "setup.hex").read_text().split() == [f"{(1 << 8) | (1 << 5) | (1 << 3) | 6:08x}"]


def test_a_short_load_line_fails(tmp_path):
    path = variant(tmp_path, "LOAD 1 0110", "LOAD 1 011")
    with pytest.raises(pattern_sim.FormatError, match=r"bad.pat:18: pattern 1 LOAD 1: length 3, expected 4"):
        pattern_sim.read_patterns(path)


def test_a_long_expect_line_fails(tmp_path):
    path = variant(tmp_path, "EXPECT 0 0011", "EXPECT 0 00110")
    with pytest.raises(pattern_sim.FormatError, match=r"pattern 0 EXPECT 0: length 5, expected 4"):
        pattern_sim.read_patterns(path)


def test_an_unknown_line_fails(tmp_path):
    path = variant(tmp_path, "EXPECT 1 X10X\n", "EXPECT 1 X10X\nSTROBE 1 X10X\n")
    with pytest.raises(pattern_sim.FormatError, match=r"bad.pat:21: unparsed line: STROBE 1 X10X"):
        pattern_sim.read_patterns(path)


def test_a_count_that_does_not_match_fails(tmp_path):
    path = variant(tmp_path, "PATTERNS 2", "PATTERNS 3")
    with pytest.raises(pattern_sim.FormatError, match=r"PATTERNS 3, but the file has 2"):
        pattern_sim.read_patterns(path)


def test_a_pattern_without_end_fails(tmp_path):
    path = variant(tmp_path, "END\nPATTERN 1", "PATTERN 1")
    with pytest.raises(pattern_sim.FormatError, match=r"bad.pat:15: pattern 0 has no END"):
        pattern_sim.read_patterns(path)


def test_a_truncated_file_fails(tmp_path):
    text = GOOD.read_text()
    path = tmp_path / "bad.pat"
    path.write_text(text[:text.rindex("END")])
    with pytest.raises(pattern_sim.FormatError, match=r"pattern 1 has no END \(truncated file\?\)"):
        pattern_sim.read_patterns(path)


def test_a_chain_without_expect_fails(tmp_path):
    path = variant(tmp_path, "EXPECT 1 X10X\n", "")
    with pytest.raises(pattern_sim.FormatError, match=r"pattern 1: no EXPECT for chain 1"):
        pattern_sim.read_patterns(path)


def test_a_care_bit_past_the_chain_fails(tmp_path):
    path = variant(tmp_path, "EXPECT 1 011X", "EXPECT 1 0110")
    with pytest.raises(pattern_sim.FormatError, match=r"bits past the chain's 3 flops are not X"):
        pattern_sim.read_patterns(path)


def test_a_capture_without_pulses_fails(tmp_path):
    path = variant(tmp_path, "CAPTURE clk PULSES 1", "CAPTURE clk PULSES 0")
    with pytest.raises(pattern_sim.FormatError, match=r"pattern 1: CAPTURE clk with PULSES 0"):
        pattern_sim.read_patterns(path)


def test_a_netlist_sum_that_differs_fails():
    with pytest.raises(pattern_sim.FormatError, match=r"NETLIST 0{64} is not the sum of"):
        pattern_sim.read_patterns(GOOD, netlist=GOOD)


def test_a_branch_model_reads_its_inputs_through_wires_of_their_own():
    model = "module AN (Y, A, B);\n  output Y;\n  input A;\n  input B;\n  assign Y = (A & B);\nendmodule\n"
    text = pattern_sim.branch_inputs(model)
    assert "  wire A_branch = A;\n  wire B_branch = B;\n" in text
    assert "assign Y = (A_branch & B_branch);" in text
    assert "  input A;\n" in text
