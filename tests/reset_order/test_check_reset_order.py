import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "reset_order"
SCRIPT = ROOT / "tests" / "reset_order" / "check_reset_order.py"
CORNERS = ["slow", "typical", "fast"]


@pytest.fixture
def case(tmp_path):
    shutil.copytree(CASES, tmp_path / "reset_order")
    return tmp_path / "reset_order"


def run(case, files=None, corners=CORNERS, extra=()):
    files = {corner: case / f"{corner}.tsv" for corner in corners} | (files or {})
    command = [sys.executable, str(SCRIPT), "--crossings", str(case / "crossings.toml"),
               "--rows", *[f"{corner}:{path}" for corner, path in files.items()], *extra]
    return subprocess.run(command, capture_output=True, text=True)


def drop_rows(path, word):
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(line for line in lines if word not in line))


def test_views_that_lead_pass(case):
    result = run(case)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "reset order: PASS, 24 rows at 3 corners, worst lead 0.452 ns at the fast corner" in result.stdout
    assert "rst_reg_n   u_core_reg_view  fast     1       0.452    u_reg_port.u_core_request.u_request_sync.stage1" \
        in result.stdout


def test_negative_lead_fails(case):
    result = run(case, {"slow": case / "slow_negative.tsv"})
    assert result.returncode == 1
    assert ("reset order: FAIL, slow: u_reg_port.u_core_request.u_request_sync.stage1 can take "
            "u_reg_port.u_core_request.request 0.119 ns before u_core_reg_view falls") in result.stdout


def test_missing_path_fails(case):
    result = run(case, {"slow": case / "slow_no_path.tsv"})
    assert result.returncode == 1
    assert "reset order: FAIL, slow: no path from rst_eth_n to u_time_base.u_snapshot.u_request_sync.stage1" \
        in result.stdout


def test_missing_corner_file_fails(case):
    (case / "fast.tsv").unlink()
    result = run(case)
    assert result.returncode == 1
    assert "cannot read the fast corner's rows" in result.stderr


def test_corner_not_given_fails(case):
    result = run(case, corners=["slow", "typical"])
    assert result.returncode == 1
    assert "no rows given for the fast corner" in result.stderr


def test_unparsable_line_fails(case):
    result = run(case, {"slow": case / "slow_unparsable.tsv"})
    assert result.returncode == 1
    assert "slow_unparsable.tsv line 9 not understood" in result.stderr


def test_lead_that_does_not_follow_from_its_arrivals_fails(case):
    path = case / "typical.tsv"
    path.write_text(path.read_text().replace("\t0.7136\n", "\t0.9136\n"))
    result = run(case)
    assert result.returncode == 1
    assert "typical.tsv line 9 gives a lead of 0.9136 ns, and its arrivals give 0.7137 ns" in result.stderr


def test_view_without_rows_fails(case):
    drop_rows(case / "typical.tsv", "u_eth_reg_view")
    result = run(case)
    assert result.returncode == 1
    assert "reset order: FAIL, typical: rst_reg_n has rows for 1 views, not 2" in result.stdout


def test_port_without_rows_fails(case):
    drop_rows(case / "fast.tsv", "rst_reg_n")
    result = run(case)
    assert result.returncode == 1
    assert "reset order: FAIL, fast: rst_reg_n has rows for 0 views, not 2" in result.stdout


def test_header_only_fails(case):
    path = case / "slow.tsv"
    path.write_text(path.read_text().splitlines(keepends=True)[0])
    result = run(case)
    assert result.returncode == 1
    assert "reset order: FAIL, slow: rst_core_n has rows for 0 views, not 2" in result.stdout


def test_listed_crossing_without_first_stage_fails(case):
    drop_rows(case / "slow.tsv", "reacquire")
    result = run(case)
    assert result.returncode == 1
    assert "reset order: FAIL, slow: no first stage of the listed crossing u_demapper.g_link[*].u_link.reacquire_toggle" \
        in result.stdout


def test_unlisted_source_fails(case):
    path = case / "crossings.toml"
    path.write_text(path.read_text().replace('"u_mapper.filled", ', ""))
    result = run(case)
    assert result.returncode == 1
    assert ("u_mapper.u_stream.u_filled_sync.stage1[3] takes u_mapper.filled[3], which is not a listed "
            "synchronized crossing") in result.stdout


def test_placement_rows_fail_where_extracted_are_asked(case):
    for corner in CORNERS:
        path = case / f"{corner}.tsv"
        path.write_text(path.read_text().replace("\textracted\t", "\tplacement\t"))
    assert run(case).returncode == 0
    result = run(case, extra=["--parasitics", "extracted"])
    assert result.returncode == 1
    assert "reset order: FAIL, slow: timed on placement parasitics, not extracted" in result.stdout
