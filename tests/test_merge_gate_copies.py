import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBRARIES = [str(LIBERTY / name) for name in (
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
)]


def merge(case, tmp_path):
    if not all(Path(path).exists() for path in LIBRARIES):
        pytest.fail("the ASAP7 Liberty files are missing, so the merge test cannot run")
    output = tmp_path / "merged.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "merge_gate_copies.py"), str(CASES / case),
                             str(output), "--top", "top", "--liberty", *LIBRARIES],
                            capture_output=True, text=True)
    return result, output


def test_rebuilt_enable_is_merged(tmp_path):
    result, output = merge("gate_copies_equal.v", tmp_path)
    assert result.returncode == 0, result.stderr
    assert "equal on all 4 patterns of 2 cone inputs" in result.stdout
    text = output.read_text()
    assert "u_icg_copy1" not in text
    assert "r1 (.D(d), .CLK(gclk)" in text


def test_different_enable_fails(tmp_path):
    result, _ = merge("gate_copies_differ.v", tmp_path)
    assert result.returncode != 0
    assert "differ on some of the 4 patterns of 2 cone inputs" in result.stderr
