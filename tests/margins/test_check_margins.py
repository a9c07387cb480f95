import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "margins"
SCRIPT = ROOT / "tests" / "margins" / "check_margins.py"


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASES, tmp_path / "margins")
    return tmp_path / "margins"


def run(case, margins="margins.tsv", propose=None):
    command = [sys.executable, str(SCRIPT), "--margins", str(case / margins), "--sides", str(case / "unit_sides.tsv"),
               "--stage-dir", str(case / "stages"),
               "--signoff-slow", str(case / "signoff_slow.tsv"), "--signoff-fast", str(case / "signoff_fast.tsv")]
    if propose:
        command += ["--propose", str(propose)]
    return subprocess.run(command, capture_output=True, text=True)


def test_margins_that_cover_every_loss_pass(case):
    result = run(case)
    assert result.returncode == 0, result.stderr
    assert "PASS" in result.stdout
    assert "2 sign-off endpoints are added by scan after synthesis" in result.stdout


def test_too_small_margins_fail(case):
    result = run(case, "margins_too_small.tsv")
    assert result.returncode == 1
    assert "FAIL, 1 endpoints lose more, worst core.count[0]$_DFF_P_/D" in result.stdout
    assert "FAIL, 1 endpoints lose more, worst core.read_data[0]$_DFF_P_/D" in result.stdout
    assert "FAIL, 1 endpoints lose more, worst far.sum[0]$_DFF_P_/D" in result.stdout
    assert "FAIL, 1 endpoints lose more, worst core.u_macro/addr1[4]" in result.stdout


def test_proposed_margins_add_headroom_and_never_fall(case, tmp_path):
    margins = case / "margins.tsv"
    margins.write_text(margins.read_text().replace("placement\treset\tsetup\t3.0", "placement\treset\tsetup\t9.0"))
    proposed = tmp_path / "proposed.tsv"
    assert run(case, propose=proposed).returncode == 0
    rows = proposed.read_text()
    assert "clock_tree\tsram_read\tsetup\t1.7\n" in rows
    assert "placement\tdata\tsetup\t1.9\n" in rows
    assert "placement\treset\tsetup\t9.0\n" in rows
    assert "signoff\tsram_read\tsetup\t1.0\n" in rows
    assert run(case, proposed).returncode == 0


def test_missing_stage_fails(case):
    (case / "stages" / "clock_tree.tsv").unlink()
    result = run(case)
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_unreadable_stage_line_fails(case):
    with open(case / "stages" / "placement.tsv", "a") as stage:
        stage.write("slow\tmax\tdata\tcore.extra/D\n")
    result = run(case)
    assert result.returncode == 1
    assert "not understood" in result.stderr


def test_unreadable_signoff_slack_fails(case):
    with open(case / "signoff_slow.tsv", "a") as facts:
        facts.write("slack\tmax\tsetup\t0\tnone\tcore.extra/D\tcore.start/Q\n")
    result = run(case)
    assert result.returncode == 1
    assert "not understood" in result.stderr


def test_endpoint_missing_at_a_stage_fails(case):
    stage = case / "stages" / "placement.tsv"
    stage.write_text("".join(line for line in stage.read_text().splitlines(keepends=True) if "write_word" not in line))
    result = run(case)
    assert result.returncode == 1
    assert "1 sign-off endpoints not at the stage" in result.stderr


def test_endpoint_missing_at_synthesis_fails_unless_scan(case):
    stage = case / "stages" / "synthesis.tsv"
    stage.write_text("".join(line for line in stage.read_text().splitlines(keepends=True) if "u_gate" not in line))
    result = run(case)
    assert result.returncode == 1
    assert "core.u_gate/GATE" in result.stderr


def test_missing_margin_fails(case):
    margins = case / "margins.tsv"
    margins.write_text("".join(line for line in margins.read_text().splitlines(keepends=True)
                               if not line.startswith("placement\treset")))
    result = run(case)
    assert result.returncode == 1
    assert "no setup margin for reset at placement" in result.stderr


def reclass(case, stage, endpoint, kind):
    path = case / "stages" / f"{stage}.tsv"
    lines = []
    for line in path.read_text().splitlines(keepends=True):
        fields = line.split("\t")
        if fields[3] == endpoint:
            fields[2] = kind
        lines.append("\t".join(fields))
    path.write_text("".join(lines))


def test_crossing_endpoint_classed_local_fails(case):
    for stage in ("synthesis", "placement", "clock_tree"):
        reclass(case, stage, "far.sum[0]$_DFF_P_/D", "data")
    result = run(case)
    assert result.returncode == 1
    assert "far.sum[0]$_DFF_P_/D is data at synthesis setup but its sign-off path from core.start$_DFF_P_/Q makes " \
           "it crossing" in result.stdout


def test_port_endpoint_classed_local_fails(case):
    for stage in ("synthesis", "placement", "clock_tree"):
        reclass(case, stage, "data_out[0]", "data")
    result = run(case)
    assert result.returncode == 1
    assert "data_out[0] is data at synthesis setup but its sign-off path from core.start$_DFF_P_/Q makes it port" \
        in result.stdout


def test_endpoint_classed_apart_between_stages_fails(case):
    reclass(case, "placement", "core.held[0]$_DFFE_PP_/DE", "data")
    result = run(case)
    assert result.returncode == 1
    assert "core.held[0]$_DFFE_PP_/DE is view at synthesis setup but data at placement setup" in result.stdout


def test_endpoint_outside_every_unit_fails(case):
    sides = case / "unit_sides.tsv"
    sides.write_text("".join(line for line in sides.read_text().splitlines(keepends=True)
                             if not line.startswith("far\t")))
    result = run(case)
    assert result.returncode == 1
    assert "far.sum[0]$_DFF_P_/D is in no unit of the sides table" in result.stderr


def test_missing_crossing_margin_fails(case):
    margins = case / "margins.tsv"
    margins.write_text("".join(line for line in margins.read_text().splitlines(keepends=True)
                               if not line.startswith("placement\tcrossing")))
    result = run(case)
    assert result.returncode == 1
    assert "no setup margin for crossing at placement" in result.stderr
