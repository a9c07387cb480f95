First placement
===============

The first full synthesis of the RTL at commit 42a57bb (``QUEUE_DEPTH`` 8) was taken through the floorplan, the
power grid, the scan swap and stitch, timing-driven placement, repair and legalization with ``make place``.

.. image:: first_placement.png

Synthesis
---------

Synthesis gives 45,831 cells and 8 macros, 21 % above the planned 38,000. The registers alone are 15,513, about a
third of the cells. The count by unit, from ``build/peacock/reports/synth_units.txt``:

=========================================== ======= ========== =========
unit                                        cells   registers  planned
=========================================== ======= ========== =========
receive front end (4)                       4,766   1,064      4,000
mapper                                      5,121   2,895      6,000
egress stream                               2,433   629        3,000
egress buffer wrapper                       596     328
demapper                                    6,341   4,348      9,000
jitter buffer wrapper                       360     336
release and DPLL (4)                        15,224  2,867      9,200
transmit back end (4)                       983     236        2,000
register port and registers                 7,544   2,321      3,500
time base, resets, link control, crossings  2,463   489        1,300
total                                       45,831  15,513     38,000
=========================================== ======= ========== =========

The release and DPLL and the register blocks are well above their estimates, and the demapper is below. At depth 4
the demapper would lose about 2,000 cells, which still leaves the block above 38,000, so the measured count
replaces the estimate.

Floorplan and placement
-----------------------

The measured cell area of 0.587 mm2 and the 1.90 mm2 of macros give a core of 2,976.7 x 1,860.5 um at 46.0 %
starting utilization. Placement and repair add port buffers, slew repair and timing buffers, which bring the
cells to 59,377 (0.765 mm2) and the utilization to 49.4 %. Most of the added cells are buffers of the timing-driven
placement (12,431). About 4,600 of them follow from the design-wide transition limit of 1.0 ns that also bounds the
SRAM address and mask pins: with 1.5 ns the placement needed 7,841.

The first placement used a target density of 0.6. It packed the logic into the middle band and left the south and
north bands, which carry the write ports, almost empty. Three densities were compared on the same netlist and
floorplan:

======== =============== ============== ===================== ==============
density  WNS clk_core    WNS clk_eth    routing est. top 1 %  wire (est.)
======== =============== ============== ===================== ==============
0.6      -0.160          +2.404         1.131                 4.10 m
0.4      +0.329          +2.375         1.156                 4.89 m
0.3      +0.533          +2.065         1.162                 5.47 m
======== =============== ============== ===================== ==============

The flow now places at 0.4. It meets clk_core and spreads the write-port logic into the outer bands as the plan
intends, for 19 % more estimated wire and slightly more crowding than 0.6. Each figure is from a single placement
seed, so the timing differences are within what a seed moves: at density 0.4 the seeds 1, 2 and 3 gave +0.329,
+0.973 and +1.420 ns on clk_core, and +2.375, +2.400 and +2.353 ns on clk_eth. The flow keeps the placer's default
seed.

Placed timing
-------------

From ``build/peacock/reports/place_func_slack.txt``::

   clk_core wns 0.329 tns 0.000 endpoints 27805
   clk_eth wns 2.375 tns 0.000 endpoints 18062
   clk_reg wns 10.678 tns 0.000 endpoints 938
   hold worst 0.303

The worst clk_core path runs from the release's presentation-time target to its match flag (the T0 compare), 33
cells deep, through a scan flip-flop whose setup time is 0.67 ns::

   g_link[3].u_release.target[3]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)          0.575
   ...
   g_link[3].u_release.match_passed$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_2)         11.618
   clock uncertainty                                                                 -0.400
   library setup time                                                                -0.673
   slack (MET)                                                                        0.329

The worst clk_eth paths start at ``eth_tx_ready`` and end at the egress stream's output register, which the
unregistered ready enables (2.375 ns to spare after the 6.4 ns input delay). The crossings are bounded by the shorter
period of their two clocks, and the worst (the demapper's slot metadata into the release's late check) has 3.1 ns
to spare.

With the RTL of an hour earlier, the time base's error compare (``u_time_base.expected`` to
``u_time_base.error_large``) was the worst path at -0.455 ns. It has since moved off the top of the list.

In scan shift (``make timing-shift``, all clocks at 40 ns) every clock is met. The worst path is the 12.8 ns bound
on the reset ports, which reach every register through the bypassed synchronizers in that mode, with 1.1 ns to
spare::

   clk_core wns 1.131 tns 0.000 endpoints 28605
   clk_eth wns 4.098 tns 0.000 endpoints 18541
   clk_reg wns 4.835 tns 0.000 endpoints 1064
   hold worst 0.303

Scan
----

The 15,513 flip-flops were swapped for their scan twins and stitched by location into eight chains, four on
clk_core (2,307 or 2,308 flip-flops), three on clk_eth (2,000 or 2,001) and one on clk_reg (281). The split
follows the flop counts of the domains: five core chains and two Ethernet chains would have made the Ethernet
chains 3,000 long. No chain ends on a synchronizer's first stage. ``scan_en`` reaches its 15,567 pins through a tree of 1,272 buffers
with a fanout of 31 at most, which the timing-driven placement built. Its depth of 18 levels is not timed, since
``scan_en`` is constant in both modes.

Checks
------

- ``make check-floorplan``: 1,477 passed, 0 failed. With jitter macro 2 turned to N in a copy of the DEF it
  reported ``FAIL macros: u_jitter_buffer.g_macro[2].u_sram is N, not FS`` and exited 1.
- ``make early``: lock, sdc, constrained, exceptions and placement (taps) pass, SIGNOFF PARTIAL.
- ``make equiv`` proved the placed netlist, with its scan chains and repair buffers, equal to the RTL in
  functional mode with ``scan_en`` held at 0, in 17 s. A copy with one NAND gate changed to a NOR was not proved
  (exit 2), which fails the target.
- The floorplan stops on a supply shape that is not joined, and placement stops on an unconstrained endpoint.
  Both stop on a constraint that matches nothing. A copy of the SDC with a misspelt port stopped the floorplan,
  and one without the PHY output budgets stopped placement on 148 unconstrained endpoints.
- From a fresh clone, ``make place check-floorplan equiv`` took 59 s and gave the same figures.
- A sign-off run on the placed DEF with ``--only grid,macros,placement,crossings,size,structure`` passes each
  check. Its first run asked for ``reg_addr[1:0]``, which the register map ignores, to be listed as unread inputs,
  and the configuration now lists them.

Not run or not met
------------------

- Hold is checked with ideal clocks only. The clock trees, routing and sign-off timing with extracted parasitics
  are not run yet, nor is the fast corner.
- The supply feed points in ``signoff/peacock_power.toml`` follow this outline. They must be written again with
  ``make power-sources`` whenever the outline changes.
- The placement stage margin of 8 % of the period (1.04 ns on clk_core) is not met on clk_core.
