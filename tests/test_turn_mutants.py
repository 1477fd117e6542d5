import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import turn_mutants  # noqa: E402


def run(tmp_path, line, capsys):
    cases = tmp_path / "mutants.txt"
    cases.write_text(line + "\n")
    sys.argv = ["turn_mutants.py", "+test=progress_turn", "--cases", str(cases), "--design", str(ROOT / "design.json"),
                "--simulate", "false {files} {top} {plusargs}", "--out", str(tmp_path / "out")]
    code = turn_mutants.main()
    return code, capsys.readouterr().out


@pytest.fixture(autouse=True)
def in_root(monkeypatch):
    monkeypatch.chdir(ROOT)


def test_listed_mutants_apply_once():
    cases = turn_mutants.read_cases(ROOT / "tests" / "cases" / "turn_mutants.txt")
    assert len(cases) == 12
    for case in cases:
        text = (ROOT / case["file"]).read_text()
        assert text.count(case["original"]) == 1, case["description"]


def test_absent_original_fails(tmp_path, capsys):
    code, out = run(tmp_path, "rtl/spm_cache.sv\tassign mshr_yield[0] = nothing;\tassign mshr_yield[0] = 1'b0;\tabsent", capsys)
    assert code == 1
    assert "found 0 times" in out


def test_unchanged_mutant_fails(tmp_path, capsys):
    text = "assign mshr_yield[0] = mshr_turn && allocating[1];"
    code, out = run(tmp_path, f"rtl/spm_cache.sv\t{text}\t{text}\tsame", capsys)
    assert code == 1
    assert "changes nothing" in out


def test_simulation_that_cannot_run_fails(tmp_path, capsys):
    code, out = run(tmp_path, "rtl/spm_cache.sv\t// MSHR choice of each lane\t// MSHR choice of both lanes\tcomment", capsys)
    assert code == 1
    assert "did not run to its end" in out
