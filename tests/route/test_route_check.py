import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "route"


def run(log, report, tmp_path, ceiling=None):
    out = tmp_path / "first.txt"
    extra = [] if ceiling is None else ["--ceiling", str(ceiling)]
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "lib" / "route_check.py"), "--log", str(CASES / log),
                             "--report", str(CASES / report), "--out", str(out)] + extra, capture_output=True, text=True)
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


def test_overflow_within_the_ceiling_is_told_apart(tmp_path):
    code, text = run("overflow.log", "clean.rpt", tmp_path, ceiling=13)
    assert code == 2
    assert "within the listed ceiling of 13 tracks" in text
    assert "first global route: FAIL" in text


def test_overflow_above_the_ceiling_fails(tmp_path):
    code, text = run("overflow.log", "clean.rpt", tmp_path, ceiling=12)
    assert code == 1
    assert "ABOVE CEILING the first route ends 13 tracks over, above the listed 12" in text


def test_unread_route_is_above_any_ceiling(tmp_path):
    code, text = run("empty.log", "clean.rpt", tmp_path, ceiling=1000)
    assert code == 1
    assert "ABOVE CEILING the first route could not be read" in text


def test_clean_route_passes_under_a_ceiling(tmp_path):
    code, text = run("clean.log", "clean.rpt", tmp_path, ceiling=0)
    assert code == 0
    assert "first global route: PASS" in text
