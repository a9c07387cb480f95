Stage margins
=============

Synthesis and placement used to time against the plain periods. Synthesis then built the long counters and
compares as small ripple chains, and placement ran no setup repair at all, so the first placement missed clk_core by
0.420 ns on the release's T0 compare and on the mapper's 32-bit sequence increment.

The flow now applies the specification's stage margins (``flow/margins.tcl``). While a stage optimizes, each
clock's setup uncertainty is raised by the stage's share of its period, and the registers that take SRAM read data
get a larger share on their own clock pins. The plain values are put back before the stage writes its reports, and
the constraints in ``constraints/`` are unchanged.

========================= ============ ============ ==================================
stage                     all paths    SRAM read    where
========================= ============ ============ ==================================
synthesis                 15 %         20 %         synthesis script
placement                 8 %          10 %         setup repair added after placement
clock tree, global route  3 %          3 %          repair after the tree and on global routes
========================= ============ ============ ==================================

Synthesis has no logic to build between a macro's read data and its register, so the SRAM share is applied from
placement on. Hold repair after the tree and on global routes aims at 0.1 ns at the fast corner.

Result
------

Both runs start from the same RTL and differ only in the margins. Timing is at the slow corner with ideal clocks
and wires estimated from placement, from ``build/peacock/reports/place_func_slack.txt``.

======================= ============= ============ ================ ================ ==========
run                     synth. cells  cell area    WNS clk_core     WNS clk_eth      hold WNS
======================= ============= ============ ================ ================ ==========
plain periods           42,988        0.693 mm2    +0.896           +2.179           +0.299
stage margins           44,539        0.694 mm2    +2.804           +2.538           +0.298
======================= ============= ============ ================ ================ ==========

Without margins the worst clk_core path is the release's 32-bit position increment, a ripple chain of 30 NAND and
NOR levels that arrives at 11.0 ns::

   g_link[3].u_release.position[2]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   ...
   g_link[3].u_release.position[31]$_DFFE_PP0P_/D                     11.035   data arrival time
   slack (MET)                                                        0.896

That is short of the placement margin of 1.04 ns. With the margins the same increment arrives at 8.72 ns
(+3.197 ns), built from faster and larger gates, for 1,551 more cells (3.6 %) and 0.1 % more placed cell area. The
worst path is then the 48-bit NCO accumulator (``g_link[2].u_release.u_dpll.accumulator[0]`` to
``accumulator[47]``, 28 cells, 9.14 ns), and no endpoint misses the placement margin. Synthesis reports the margin
met by 0.02 ns by its own estimate.

Not checked
-----------

- The shares are the specification's first estimates. They are to be replaced from the correlation record, which
  needs extracted parasitics of a routed run.
- Each figure is from one placement seed.
