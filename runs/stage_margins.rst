Stage margins
=============

Synthesis and placement used to time against the plain periods. Synthesis then built the long counters and
compares as small ripple chains, and placement ran no setup repair at all, so the first placement missed clk_core by
0.420 ns on the release's T0 compare and on the mapper's 32-bit sequence increment.

The flow then applied estimated stage margins (``flow/margins.tcl``). While a stage optimized, each clock's setup
uncertainty was raised by the stage's share of its period, and the registers that take SRAM read data got a larger
share on their own clock pins. The plain values were put back before the stage wrote its reports, and
the constraints in ``constraints/`` were unchanged.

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

Measured margins
----------------

The routed layout of commit c961a40 signed off at +2.307 ns of setup slack, so the statement that every endpoint
that meets its stage margin meets sign-off held for any margin and said nothing about the estimated shares. The
margins are now measured per endpoint. ``make check-margins`` times the synthesized netlist, the placed database
and the database after the clock tree, pairs every endpoint with its sign-off slack by pin name and writes the loss
of each. At placement and the clock tree all 39,734 setup and 39,620 hold endpoints of sign-off were paired, and at
synthesis 25,885, the other 13,849 being the scan data inputs and the eight scan outputs that the layout adds.

Six layouts of the frozen RTL were built, each with its own build folder, timed with ``signoff run
signoff/peacock.toml -D build=build/NAME --only slack --out build/signoff/NAME`` (A by the whole sign-off run) and
checked with ``make check-margins BUILD=build/NAME MARGIN_TIMING=build/signoff/NAME/timing/func``. The last column
checks each against the margins of the specification.

====== =============================================== ======== ======== ======== ======== ======== =============
layout flow                                            synth.   logic    hold     setup    hold     stage margins
                                                       cells    cells    delays   WNS (ns) WNS (ns)
====== =============================================== ======== ======== ======== ======== ======== =============
A      commit c961a40, 15, 8 and 3 % of the period     44,708   63,050   281      +2.307   +0.085   pass
B      e7c2c29 with the margins of 9db67de, synthesis  47,135   82,555   5,355    +2.101   +0.182   pass
       aim 5.5 ns, hold aim 0.5 ns
C      e7c2c29 with the margins of c7bacad, synthesis  46,191   94,114   13,075   +1.925   +0.396   FAIL, 4,414
       aim 6.1 ns, hold aim 0.8 ns                                                                  endpoints
D      as C, with synthesis at 15 % and a global       44,708   85,576   8,049    +1.724   +0.221   FAIL, 2,529
       route hold aim of 0.1 ns                                                                     endpoints
E      190456b with the margins of c7bacad             44,708   65,490   507      +2.865   +0.088   pass
F      commit 190456b                                  44,708   67,663   424      +3.046   +0.087   pass
====== =============================================== ======== ======== ======== ======== ======== =============

Setup slack is at the slow corner and hold slack at the fast one. Logic cells are the routed netlist's cells other
than taps, fill, decaps and diodes. B and C show that aiming synthesis at its margin raises the synthesis loss with
the aim, and C and D that aiming hold repair at the hold margin adds thousands of hold delays. In D, where only the
repair after the tree aimed at 0.8 ns, the tree stage left 7,996 hold delays against 122 in A, and nearly all were
kept to the end (8,049 in the routed netlist), and the clock tree stage's setup loss had a median of 0.60 ns on the
8,932 reset inputs, against 0.18 ns in A. The specification's margins are therefore taken from A and E, which share
the synthesis and hold settings, and the losses of A and E are:

=========== =========== =========== ======= ======= ======= ======= ======= ======= ======
stage       check       class       A       A       A       E       E       E       margin
                                    median  99 %    worst   median  99 %    worst   (ns)
=========== =========== =========== ======= ======= ======= ======= ======= ======= ======
synthesis   setup       data        1.336   4.116   5.498   1.023   3.485   5.266   5.9
synthesis   setup       SRAM read   1.162   2.203   2.267   1.121   1.489   2.428   3.9
synthesis   setup       SRAM write  2.529   6.184   6.521   2.540   4.589   5.005   7.0
synthesis   setup       clock gate  2.502   4.958   4.958   2.827   5.713   5.713   6.2
synthesis   setup       reset       -254.3  -11.30  5.017   -256.1  -11.46  4.261   5.5
placement   setup       data        0.106   1.573   4.984   0.227   1.866   3.800   5.4
placement   setup       SRAM read   0.176   0.825   0.834   0.544   0.929   1.666   3.1
placement   setup       SRAM write  0.058   2.441   3.453   0.074   1.835   2.473   3.9
placement   setup       clock gate  2.333   4.971   4.971   2.517   5.723   5.723   6.2
placement   setup       reset       0.893   4.927   6.497   1.388   3.448   5.303   6.9
clock tree  setup       data        0.023   0.636   1.811   0.021   0.659   2.153   2.6
clock tree  setup       SRAM read   0.068   0.441   0.516   0.051   0.354   1.261   2.7
clock tree  setup       SRAM write  0.007   0.744   1.020   0.004   0.577   1.274   1.7
clock tree  setup       clock gate  0.174   0.458   0.458   0.162   0.397   0.397   0.9
clock tree  setup       reset       0.183   0.590   0.650   0.095   0.618   0.903   1.4
clock tree  hold, slow  data        -0.008  0.122   0.981   -0.009  0.118   0.600   1.4
clock tree  hold, slow  SRAM read   -0.038  0.165   0.211   -0.023  0.167   0.311   0.8
clock tree  hold, slow  SRAM write  -0.002  0.160   0.246   -0.002  0.130   0.436   0.9
clock tree  hold, slow  clock gate  -0.115  0.057   0.057   -0.074  0.010   0.010   0.5
clock tree  hold, slow  reset       -0.144  0.392   1.849   -0.071  0.152   0.366   2.3
clock tree  hold, fast  data        0.006   0.094   0.403   0.006   0.105   0.292   0.9
clock tree  hold, fast  SRAM read   -0.016  0.059   0.072   -0.004  0.058   0.077   0.5
clock tree  hold, fast  SRAM write  0.005   0.132   0.162   0.005   0.114   0.246   0.7
clock tree  hold, fast  clock gate  0.035   0.078   0.078   0.042   0.093   0.093   0.5
clock tree  hold, fast  reset       0.049   0.214   0.698   0.061   0.158   0.206   1.1
=========== =========== =========== ======= ======= ======= ======= ======= ======= ======

The synthesized netlist drives each reset to thousands of registers with no buffer, so its reset slacks are
hundreds of nanoseconds negative and their losses are gains. The SRAM read margins include the 1.0 ns that those
registers keep at sign-off. F, built with these margins as the aims of placement and the clock tree, is the one
layout that they were not taken from.

F passes. Its largest losses stay inside the margins, the closest being the clock gates' enables at placement
and the SRAM write registers after the tree::

  placement   setup      clock_gate         38   2.438   3.694   5.390   5.390    6.20  pass
  clock_tree  setup      sram_write        702   0.007   0.414   0.931   1.285    1.70  pass
  check_margins: PASS, no endpoint loses more than its stage margin

The margins proposed from F would raise only the clock gates' hold margins, from 0.5 to 0.6 ns, because the
headroom is added to every measured loss. Against A, the setup aims of 5.4 ns at placement and 2.6 ns at the clock
tree cost 4,613 logic cells (7.3 %) and raised the sign-off setup slack from +2.307 to +3.046 ns.

Cutting the placement data margin from 5.4 to 4.0 ns fails A::

  placement   setup      data            29700   0.106   0.690   1.573   4.984    4.00  FAIL, 26 endpoints lose more, worst u_mapper.u_stream.skid_data[1][16]$_DFFE_PP_/DE
  check_margins: FAIL, 26 endpoints lose more than their stage margin

Not checked
-----------

- Every layout is from one placement seed. The margins rest on two layouts and held on a third (F). A later
  layout may lose more. The check then fails, and ``build/peacock/margins/proposed.tsv`` gives the margins that
  would cover it.
- The placement and global-route wire estimates are not yet calibrated to the extraction rules. Calibration will
  change the losses from placement on, so the margins must be measured again on the final layout.
- The scan flip-flops' share of the loss from synthesis to placement is not separated from the wires.
- The SRAM read reserve rests on the specification's estimate of the slow macros, since there is no slow view.
- Only functional mode is compared. Scan shift runs at 25 MHz and is not margined.
- Why the reset inputs of D lose more after the tree was not traced further.
- B to F were checked for slack only, not with the whole sign-off, and their power and drop are not known.
