import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "lib" / "tree_check.py"
# the clock tree stage's table of the release 1.6 tree, on placement estimates
TABLE = (
    "clock\tlevel_min\tlevel_max\tregisters\tinsertion_max\n"
    "clk_core\t8\t11\t9309\t4.6054\nclk_eth\t7\t10\t4648\t4.2598\nclk_reg\t5\t7\t283\t2.9430\n"
)
# the clock report's figures of the release 1.6 layout at the slow corner, in part
FIGURES = (
    "clock\tfigure\tvalue\n"
    "clk_core\tregister_skew_derated\t1.0250\nclk_core\tregister_pins\t9309\nclk_core\tregister_insertion_max\t4.7270\n"
    "clk_core\tregister_levels_min\t8\nclk_core\tregister_levels_max\t11\n"
    "clk_eth\tregister_pins\t4648\nclk_eth\tregister_insertion_max\t4.3508\n"
    "clk_eth\tregister_levels_min\t7\nclk_eth\tregister_levels_max\t10\nclk_eth\tcells:sky130_fd_sc_hd__clkbuf_16\t197\n"
)
HELD = ["--ceiling", "clk_core=11", "--ceiling", "clk_eth=10", "--insertion", "clk_core=4.78", "--insertion",
        "clk_eth=4.33"]


def run(tmp_path, kind, text, *arguments):
    path = tmp_path / "tree.tsv"
    path.write_text(text)
    command = [sys.executable, str(SCRIPT), f"--{kind}", str(path), *arguments]
    return subprocess.run(command, capture_output=True, text=True)


def test_trees_within_their_ceilings_pass(tmp_path):
    result = run(tmp_path, "levels", TABLE, *HELD)
    assert result.returncode == 0, result.stderr
    assert "clk_reg       283 registers at 5 to 7 cell levels, latest 2.9430 ns: levels not held, insertion not held" \
        in result.stdout
    assert "PASS" in result.stdout


def test_a_deeper_tree_fails(tmp_path):
    result = run(tmp_path, "levels", TABLE, "--ceiling", "clk_core=10", "--ceiling", "clk_eth=10",
                 "--insertion", "clk_core=4.78")
    assert result.returncode == 1
    assert "clk_core     9309 registers at 8 to 11 cell levels, latest 4.6054 ns: levels FAIL, above the listed 10" \
        in result.stdout


def test_a_later_tree_fails(tmp_path):
    result = run(tmp_path, "levels", TABLE, *HELD[:6], "--insertion", "clk_eth=4.25")
    assert result.returncode == 1
    assert "insertion FAIL, above the listed 4.250 ns" in result.stdout


def test_the_routed_release_16_tree_fails_on_clk_eth(tmp_path):
    result = run(tmp_path, "figures", FIGURES, *HELD)
    assert result.returncode == 1
    assert ("clk_eth      4648 registers at 7 to 10 cell levels, latest 4.3508 ns: levels within the listed 10, "
            "insertion FAIL, above the listed 4.330 ns") in result.stdout
    assert "clk_core     9309 registers at 8 to 11 cell levels, latest 4.7270 ns: levels within the listed 11, " \
        "insertion within the listed 4.780 ns" in result.stdout


def test_a_routed_tree_within_its_ceilings_passes(tmp_path):
    result = run(tmp_path, "figures", FIGURES.replace("4.3508", "4.3106"), *HELD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_a_figure_missing_from_the_report_fails(tmp_path):
    text = FIGURES.replace("clk_eth\tregister_insertion_max\t4.3508\n", "")
    result = run(tmp_path, "figures", text, *HELD)
    assert result.returncode == 1
    assert "gives clk_eth no register_insertion_max" in result.stderr


def test_a_held_clock_missing_from_the_table_fails(tmp_path):
    result = run(tmp_path, "levels", TABLE, "--ceiling", "clk_core=11", "--ceiling", "clk_fast=4",
                 "--insertion", "clk_core=4.78")
    assert result.returncode == 1
    assert "holds no figures for clk_fast" in result.stderr


def test_an_unread_line_fails(tmp_path):
    result = run(tmp_path, "levels", TABLE + "clk_x\t9\n", *HELD)
    assert result.returncode == 1
    assert "not understood" in result.stderr


def test_an_unread_value_in_the_report_fails(tmp_path):
    result = run(tmp_path, "figures", FIGURES.replace("4.3508", "n/a"), *HELD)
    assert result.returncode == 1
    assert "not understood" in result.stderr


def test_the_old_table_without_insertion_fails(tmp_path):
    old = "clock\tlevel_min\tlevel_max\tregisters\nclk_core\t8\t11\t9309\n"
    result = run(tmp_path, "levels", old, *HELD)
    assert result.returncode == 1
    assert "does not start with the header" in result.stderr


def test_no_ceiling_fails(tmp_path):
    result = run(tmp_path, "levels", TABLE)
    assert result.returncode == 1
    assert "no ceiling given" in result.stderr


def test_levels_without_insertion_ceilings_fail(tmp_path):
    result = run(tmp_path, "levels", TABLE, "--ceiling", "clk_core=11")
    assert result.returncode == 1
    assert "no ceiling given" in result.stderr
