import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "lib" / "tree_check.py"
TABLE = "clock\tlevel_min\tlevel_max\tregisters\nclk_core\t8\t11\t9309\nclk_eth\t7\t10\t4648\nclk_reg\t5\t7\t283\n"


def run(tmp_path, table, *ceilings):
    path = tmp_path / "levels.tsv"
    path.write_text(table)
    command = [sys.executable, str(SCRIPT), "--levels", str(path)]
    for ceiling in ceilings:
        command += ["--ceiling", ceiling]
    return subprocess.run(command, capture_output=True, text=True)


def test_trees_within_their_ceilings_pass(tmp_path):
    result = run(tmp_path, TABLE, "clk_core=11", "clk_eth=10")
    assert result.returncode == 0, result.stderr
    assert "clk_reg       283 registers at 5 to 7 cell levels: not held" in result.stdout
    assert "PASS" in result.stdout


def test_a_deeper_tree_fails(tmp_path):
    result = run(tmp_path, TABLE, "clk_core=10", "clk_eth=10")
    assert result.returncode == 1
    assert "clk_core     9309 registers at 8 to 11 cell levels: FAIL, above the listed 10" in result.stdout


def test_a_held_clock_missing_from_the_table_fails(tmp_path):
    result = run(tmp_path, TABLE, "clk_core=11", "clk_fast=4")
    assert result.returncode == 1
    assert "holds no levels for clk_fast" in result.stderr


def test_an_unread_line_fails(tmp_path):
    result = run(tmp_path, TABLE + "clk_x\t9\n", "clk_core=11")
    assert result.returncode == 1
    assert "not understood" in result.stderr


def test_no_ceiling_fails(tmp_path):
    result = run(tmp_path, TABLE)
    assert result.returncode == 1
    assert "no ceiling given" in result.stderr
