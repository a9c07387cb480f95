Sign-off of the frozen layout
=============================

The RTL was frozen at commit 526eee3 and the outline fixed from its netlist (core 2,951.4 x 1,846.9 um). A fresh
clone of commit f5bedab was then built from nothing with ``make signoff``: synthesis, floorplan, placement, clock
trees, routing, the GDS merge, the views, the whole sign-off in both modes at the slow, typical and fast corners,
and the project's own checks. It took 45 minutes on 8 threads.

.. image:: final_layout.png

Result
------

The run ended ``SIGNOFF FAIL peacock (not signed off): 21 passed; failed: bench, coverage, power, ir, drc, goals,
record; open: mutants, gatesim``. Every layout and timing check passed. Of the failures, bench, coverage, power,
ir, drc and goals failed only on rows of the pending list that the run no longer needed (the tool fails a row under
which nothing fails). The others were real::

   OPEN  gatesim      0 of 20 items passed, 470 s
           fail synth/test=workload: fails from ones: BENCH FAIL (9 errors), after: ERROR 20.500 ns: egress packet of 1 words
   OPEN  mutants      1 of 2 items passed, 770 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent, 1 set aside)
   FAIL  record       11 of 14 items passed, 0 s
           fail listed: 7 figures are not in runs/signoff.csv (--record writes them)

- The gate-level runs failed only from the all-ones start. The testbench judged the outputs from time 0, before the
  first reset, when the output registers still held ones. It now judges them from the first reset on, and a
  gate-level run of the same layout then passed every run (``--only gatesim``: 20 of 20 items).
- The mutant figure was measured with the testbench of commit f5bedab. The testbench of commit 9d174cb catches 26
  of the 30 mutants and 15 of the 20 in control logic; the four that remain are explained in the verification
  document.
- The record file was written before the testbench passed, so it lacked the bench and power figures.

Second run
----------

With the corrected testbench and the pending list cleared, ``make signoff SIGNOFF_ARGS=--record`` was run again in
the same clone at commit c961a40. The layout stages did not rerun, since none of their inputs had changed. The run
took 38 minutes and ended::

   PASS  gatesim      20 of 20 items passed, 497 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  drc          3 of 3 items passed, 2218 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peacock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of the first run below, apart from the workload power (156.8 mW). The own checks gave the
same results, and the outline check, run afterwards on the same build, passed.

Figures
-------

================================ ======================== =========================================
figure                           value                    limit
================================ ======================== =========================================
setup slack, func, ss 1.60 V     +2.307 ns                0
setup slack, func, tt / ff       +4.138 / +4.788 ns       0
setup slack, shift, ss           +16.653 ns               0
hold slack, ff 1.95 V -40 C      +0.085 ns                0
hold slack, ss / tt              +0.326 / +0.158 ns       0
clock skew / port skew           0.412 / 0.267 ns         port registers within 3 % or 0.5 ns
clock pin slew, typical          121 ps                   150 ps
static IR drop                   0.36 % (6.5 mV)          2 %
power, workload                  156.5 mW (macros 77.1)   estimate
DRC / router markers             0 / 0                    0
antenna, LVS, routing            pass                     pass
cells after synthesis            44,708                   114,000 (1.5 x the locked 76,000)
placed cells, cell area          63,167, 0.763 mm2
utilization after routing        49.9 %                   46 % at the start
wire length                      4.79 m, 585,526 vias
throughput, eth_tx / eth_rx      4,423 / 4,423 Mb/s       4,400
time stamp / release latency     2 / 4 cycles, spread 0   6 / 7 cycles, spread 0
coverage, lines / branches       98.7 / 98.1 %            90 %
================================ ======================== =========================================

The SRAM paths are timed with typical-only views and a 10 % derate, so their slack, and the power and IR drop
figures that include the macros, are estimates.

Own checks
----------

============================== ===========================================================================
check                          result on the final netlist and layout
============================== ===========================================================================
scan shift                     pass: eight chains (2,297, 2,298, 2,298, 2,298, 1,456, 1,456, 1,457 and 281
                               flip-flops), 320 bits intact after exactly the chain length
unknown control outputs        pass: 13,354 samples of 9 control outputs after each reset, none unknown
correlation                    fail: of 9,438 nets over 100 um, global route within 10 % of extracted for
                               8.1 % (median error 44 %), placement within 15 % for 12.8 %
outline                        pass: 1.598:1 and 45.93 % starting utilization (not reached by the first
                               run, whose make stopped at the correlation failure; run after the second)
============================== ===========================================================================

The correlation miss is the first measurement, and no calibration has been tried. The flow estimates wire
parasitics from the platform's per-layer values, while sign-off extracts with the kit's rules, and the estimates are
about 44 % off at the median. The next step is to set the layer resistance and capacitance of the estimates from
the extraction rules, measure again on this layout, and then rebuild, so that the stage margins can be derived from
the record. Until then the stage margins in the specification remain estimates.
