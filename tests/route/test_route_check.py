import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "route"


def run(log, report, tmp_path):
    out = tmp_path / "first.txt"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "lib" / "route_check.py"), "--log", str(CASES / log),
                             "--report", str(CASES / report), "--out", str(out)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_route_passes(tmp_path):
    code, text = run("clean.log", "clean.rpt", tmp_path)
    assert code == 0
    assert "first global route: PASS" in text


@pytest.mark.parametrize("log, report, reason", [
    ("overflow.log", "clean.rpt", "overflows by 13 tracks"),
    ("clean.log", "crowded.rpt", "1 gcell edges are above 100 %"),
    ("empty.log", "clean.rpt", "no congestion table"),
    ("clean.log", "missing.rpt", "no congestion report"),
])
def test_bad_route_fails(tmp_path, log, report, reason):
    code, text = run(log, report, tmp_path)
    assert code == 1
    assert reason in text
    assert "first global route: FAIL" in text
