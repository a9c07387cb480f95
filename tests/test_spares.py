"""The floorplan check's spare cell rule on a small placed DEF with two spare groups, and on broken copies of it."""

import importlib.util
import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "spares"
SPEC = importlib.util.spec_from_file_location("check_floorplan", ROOT / "flow" / "peacock" / "check_floorplan.py")
check_floorplan = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(check_floorplan)


def run(text, chains=None, groups=2):
    checker = check_floorplan.Checker()
    design = check_floorplan.Def(text)
    sizes = check_floorplan.lef_sizes([CASE / "tiny.lef"])
    check_floorplan.check_spares(checker, design, sizes, chains or (CASE / "chains.txt").read_text(), groups_planned=groups)
    return checker


def case():
    return (CASE / "tiny_spares.def").read_text()


def test_groups_of_the_mix_within_the_rule_pass(capsys):
    checker = run(case())
    assert checker.failures == []
    output = capsys.readouterr().out
    assert "spares: 2 groups, 4 flop, 4 mux, 2 xor, 4 aoi, 2 oai, 2 nand, 2 nor, 6 inv, 2 tie, 263 um2" in output
    assert "spares: 3 placed logic cells" in output


def test_deleted_group_fails():
    text = "\n".join(line for line in case().splitlines() if not re.search(r"\bspare_1_", line))
    failures = run(text).failures
    assert "spares: 1 groups, the plan has 2" in failures
    assert any(failure.startswith("spares: 1 placed logic cells lie more than 360 um from a spare group, the farthest "
                                  "u_far.flag at 1090 um") for failure in failures), failures


def test_layout_without_spares_fails():
    text = "\n".join(line for line in case().splitlines() if "spare_" not in line)
    failures = run(text).failures
    assert "spares: 0 groups, the plan has 2" in failures
    assert "spares: the layout has no spare group, so no logic cell lies within the rule of one" in failures


def test_cell_off_the_mix_fails():
    failures = run(case().replace("spare_1_xor sky130_fd_sc_hd__xor2_1", "spare_1_xor sky130_fd_sc_hd__nand2_1")).failures
    assert failures == ["spares: 1 kinds of a group off the mix, first ['spare_1_xor']"]


def test_wired_output_and_chained_flop_fail():
    text = case().replace("( u_core.next A )", "( u_core.next A ) ( spare_0_nand Y )")
    failures = run(text, chains="0 clk_core u_core.count_reg\n0 clk_core spare_0_flop_1\n").failures
    assert "spares: 1 pins neither tied nor open, first ['spare_0_nand/Y']" in failures
    assert "spares: 1 spare flip-flops in scan chains, first ['spare_0_flop_1']" in failures
