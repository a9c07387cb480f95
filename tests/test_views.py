import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "views"


def check(lef="tiny.lef", netlist="tiny.v", constraints="tiny.sdc", model="model.tsv", timing_lines=None):
    command = [sys.executable, str(ROOT / "tests" / "views" / "check_views.py"),
               "--lef", str(CASE / lef), "--def", str(CASE / "tiny.def"),
               "--netlist", str(CASE / netlist), "--pg-netlist", str(CASE / "tiny_pg.v"),
               "--constraints", str(CASE / constraints),
               "--timing", f"slow:{CASE / 'block.tsv'}:{timing_lines or CASE / model}"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_matching_views_pass():
    status, output = check()
    assert status == 0, output
    assert "check-views: pass" in output


@pytest.mark.parametrize("arguments, message", [
    ({"lef": "tiny_moved.lef"}, "ready: shapes differ"),
    ({"lef": "tiny_side.lef"}, "data[0]: side south in the LEF, north in the DEF"),
    ({"netlist": "tiny_missing.v"}, "LEF pin ready is not a port"),
    ({"constraints": "tiny_sourced.sdc"}, "names at_mean_arrival"),
    ({"model": "model_changed.tsv"}, "data[0] clk hold rise: model 1.4500 ns, block 1.5000 ns"),
])
def test_bad_view_fails(arguments, message):
    status, output = check(**arguments)
    assert status == 1, output
    assert message in output
    assert "check-views: FAIL" in output


def test_unreadable_timing_fails(tmp_path):
    broken = tmp_path / "model.tsv"
    broken.write_text("data[0]\tclk\tsetup\n")
    status, output = check(timing_lines=broken)
    assert status == 1
    assert "unparsed line" in output
