First sign-off
==============

The block was taken from placement through the clock trees, global and detailed routing, fill and the GDS merge,
and ``make signoff`` ran the whole sign-off on it, in both modes at the slow, typical and fast corners. The first
run found the layout clean in routing and DRC, with positive setup and hold slack, and failed on antennas, LVS of
the macros, slew, and every check that needs a passing testbench. The flow was changed for each layout failure,
and a second whole run was made on the new layout.

.. image:: first_signoff.png

Flow
----

============== ====================================================================================================
stage          what it does
============== ====================================================================================================
clock trees    The macro clock pins are taken off the tree, which is built for all three clocks with a skew bound
               of 0.2 ns, and are joined afterwards to the leaf of the register that drives the same port's
               address, each through a clock buffer of its own. The constraints are read again with propagated
               clocks, and setup and hold are repaired at the slow and fast corners (hold margin 0.1 ns).
global route   Capacity is cut by 0.45, 0.35, 0.20 and 0.10 on met1 to met4. Antennas are repaired with a ratio
               margin of 30 %, then slew, load, setup and hold on the global routes.
detailed route One route on met1 to met4, then a repair round on wires extracted with the kit's maximum and
               minimum rules, and the touched nets are routed again.
final          Fill cells, supply connections, the database, DEF and netlist, and timing on extracted wires.
GDS            KLayout merges the DEF with the cells' and the macros' own GDS, and copies the port shapes from
               the pin to the drawing datatype.
============== ====================================================================================================

Every stage writes its database and DEF and reruns only when the content of its inputs changes. Each step was
judged at global route first. Global routing ends with 1,600 to 2,100 tracks over the reduced capacity, all on
edges that still have free tracks, and detailed routing ends with no violation in under a minute on 8 threads.

First run
---------

The netlist was synthesized from the RTL of commit 2ce93d0. The run took 36 minutes and ended
``SIGNOFF FAIL peacock (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, rtl, antenna,
power, ir, lvs, electrical, goals, record``. Lines from the report::

   FAIL  antenna      0 of 1 items passed
         fail nets: 12 nets break an antenna rule: eth_rx_data[2] on met4 at hold18771/A (ratio 3337.40,
         at most 2773.88), eth_rx_data[3] on met4 at rebuffer10706/A (ratio 3274.92, at most 2773.88) ...
   FAIL  lvs          8 of 9 items passed
         fail gds/macros: 2 macros differ from their own GDS files: sky130_sram_1kbyte_1rw1r_32x256_8,
         sky130_sram_2kbyte_1rw1r_32x512_8
   FAIL  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 62 pins over; worst rebuffer5420/A 1.623 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer11571/Y 370.2 fF (at most 360.7)
   FAIL  rtl          5 of 6 items passed
         fail registers: 1943 of 13825 registers' next states differ from the RTL
   PASS  clocks       22 of 22 items passed
         slew/func/tt_025C_1v80 pass 149.56 ps (at most 150), u_jitter_buffer.write_address[9]$_DFF_P_/CLK

Antennas
   The kit's cell LEF gives the diode cell's pin a gate area as well as a diffusion area. The layout tools
   therefore counted each diode as a gate and divided the net's metal over it, and found no violation on nets
   whose ratio reached up to 2.2 times the limit in sign-off, which reads no such area. The generated technology
   set-up now writes a run-time copy of the cell LEF without that area, so that antenna repair judges each net
   as sign-off does. The input pins of the run-time SRAM LEF copies carry ``ANTENNAGATEAREA 0.06`` (57 and 59
   pins), as they did before.

LVS of the macros
   The merge took the macros' LEF views from the DEF reader, and their own GDS was never read. The merge now reads
   the DEF with LEF views and overwrites every cell with its GDS. The macros then match their kit GDS on every
   layer. The two macros share ten leaf cells, which were checked to be the same in both files.

Slew
   The worst pins lie on nets that cross the channel between jitter macros 2 and 3, from the middle band to
   the north band, with 0.31 to 0.45 pF of wire on about 450 um of distance. On a trial layout the nets that
   still missed after a repair were routed on detours of 2.4 to 3.1 mm for under 0.3 mm of distance, which no
   estimate before routing sees. A repair round on wires extracted with the kit's maximum and minimum rules now
   follows detailed routing, and the touched nets are routed again. The global-route repair keeps 30 % of slew
   and load in hand. By the flow's own timing, giving the global router less of the channels' capacity made it
   worse (clk_core +0.09 ns and 9 pins over), and a second repair round did not converge (7 pins, then 8), so
   neither was kept.

Clock slew
   The worst register clock pin met the 150 ps limit by 0.44 ps. It was on a leaf that also drove a macro
   clock pin. Each macro clock pin now has a buffer of its own, and the tree aims at 160 ps at the slow corner.

RTL
   The RTL changed (commits 10c21ff and 24ea27f) between synthesis and the check, so the check compared the
   netlist with a different design. The second run, built from one RTL, passes it.

The testbench was still being finished, so every run of it stopped on a disparity error at 0 ns. The bench,
coverage, mutants, gate simulation, power, IR drop and goals checks could not judge the layout.

Second run
----------

The second layout was built by the flow of commit 56dcbf0 from the RTL of commit 14c999d, and ``make signoff``
ran the whole sign-off on it. Lines from its report::

   PASS  antenna      1 of 1 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 24 pins over; worst g_link[2].u_release.u_dpll.phase_error[2]$_DFFE_PP0P_/SCE
         1.032 ns (at most 1)
   FAIL  slack        41 of 45 items passed
         fail hold/func/ff_n40C_1v95: -0.066346 ns (at least 0), ptp_time[10] to
         u_time_base.ptp_register[10]$_DFF_PP0_/D; 2 of 30385 endpoints miss, by 0.1131 ns in all
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
         at (1632.62, 213.76) in peacock
   PASS  lvs          11 of 11 items passed

The run took 38 minutes and ended ``SIGNOFF FAIL peacock (not signed off): 19 passed; failed: bench, coverage,
mutants, gatesim, power, ir, drc, slack, electrical, goals``. It wrote the first ``runs/signoff.csv``. The
antenna, LVS and RTL failures of the first run are gone, and the clock pin slew fell from 149.56 to 120.14 ps.

Scan enable
   The 24 pins are scan enable pins of the scan flip-flops. Case analysis holds ``scan_en`` constant in both
   modes, so the flow's repair saw no slew on its tree, while sign-off checks it. The repair on extracted wires
   now lifts the case for slew repair and reads the constraints again before hold repair.

Port hold
   The repair round ran no hold repair, and the flow's own timing, which read the constraints before the
   extracted parasitics, saw no miss (+0.151 ns worst at the fast corner). The port budgets count from the mean
   clock arrival, which the constraints take from the parasitics present when they are read. The repair round
   now reads the constraints after the parasitics and repairs hold with a margin of 0.05 ns, which put a delay
   cell on the input (``ptp_time[10]`` to ``u_time_base.ptp_register[10]``: +0.345 ns at the fast corner in the
   flow's timing). Whether the reference register alone explains the difference was not checked.

DRC
   The marker lies where ``g_link[3].u_rx_front._1391_`` (and2_0) abuts ``g_link[1].u_rx_front._1216_``
   (o21ai_1) on its right, in the south band. The two cells' npc shapes merge at the common edge and leave a
   notch 0.16 um wide (x 1632.54 to 1632.70, y 213.505 to 213.805), under the rule's 0.27 um. It is the same
   kind of abutment fault that conb_1 shows beside o21ai_0 and and3_1, which the flow already pads. It is not
   mended yet: the cure is a one-site padding of the cells whose npc reaches their edges with a step, or one cell
   moved by a site on the final database, and either needs a DRC run of 35 minutes to confirm.

Third layout
------------

The third layout adds the scan enable and port hold repairs to the second. Sign-off was run on it with
``--only slack,electrical,antenna,clocks,routing,lvs``, and each of these passed. The hold repair put 481 delay
cells on endpoints under 0.05 ns, which added 0.002 mm2 of cells. Its DRC was not run, since the deck takes 35
minutes.

Figures
-------

Sign-off timing on extracted wires, functional mode. Setup is the worst over setup, recovery and output checks
at the slow corner, and hold the worst at the fast corner.

======================================= =============== =============== =============== ===============
figure                                  first run       second run      third layout    limit
======================================= =============== =============== =============== ===============
setup WNS ss (ns)                       +1.995          +1.854          +1.851          0
hold WNS ff (ns)                        +0.100          -0.066          +0.085          0
slew over limit at ss (pins)            62              24              0               0
antenna violations (nets)               12              0               0               0
LVS                                     macros differ   pass            pass            pass
clock pin slew at tt (ps)               149.56          120.14          120.14          150
router and DRC markers                  0 / 0           0 / 1           0 / not run     0
cell area (mm2)                         0.746           0.758           0.760
======================================= =============== =============== =============== ===============

Not run or not met
------------------

- The testbench, coverage, mutants, gate simulation, power, IR drop and the goals on throughput and latency
  depend on the testbench, which did not pass in either run. What they would show of the layout is unknown.
- The npc.2 marker of the second run is not mended, and the third layout had no DRC run.
- No whole run has been made on the third layout. ``runs/signoff.csv`` holds the second run's figures, which the
  record check of the next run compares with.
- The SRAM figures rest on typical-only models and are estimates.
- The hand-off views (``make views``) are written, but no check reads them back.
- The correlation of stage estimates with extracted delay, and so the stage margins, was not revisited.
