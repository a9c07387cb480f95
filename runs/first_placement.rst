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
cells to 59,403 (0.764 mm2) and the utilization to 49.4 %. Most of the added cells are buffers of the
timing-driven placement (about 12,400). About 4,600 of them follow from the design-wide transition limit of 1.0 ns,
which also bounds the SRAM address and mask pins: with a limit of 1.5 ns the same placement added about 7,800.

The first placement used a target density of 0.6. It packed the logic into the middle band and left the south and
north bands, which carry the write ports, almost empty. Three densities were compared on the same netlist and
floorplan, before the macro registers below were placed:

======== =============== ============== ===================== ==============
density  WNS clk_core    WNS clk_eth    routing est. top 1 %  wire (est.)
======== =============== ============== ===================== ==============
0.6      -0.160          +2.404         1.131                 4.10 m
0.4      +0.329          +2.375         1.156                 4.89 m
0.3      +0.533          +2.065         1.162                 5.47 m
======== =============== ============== ===================== ==============

The flow places at 0.4, which spreads the write-port logic into the outer bands as the plan intends, for 19 % more
estimated wire than 0.6. Each figure is from a single placement seed, and the timing differences are within what a
seed moves: at 0.4 the seeds 1, 2 and 3 gave +0.329, +0.973 and +1.420 ns on clk_core.

Macro registers
---------------

At 0.4 the placer left many registers that drive SRAM pins beside the logic that feeds them, up to 157 um from the
pin (``u_mapper.u_buffer.g_macro[1].write_address[3]``, 0.83 ns of transition at the pin). The flow now moves each
register that drives a macro input straight (408 of them) to just outside the macro's halo, across from its pin,
after the first placement, and holds it there through the scan stitch and the timing-driven placement. Transition
at the 168 address and mask pins, at the slow corner with estimated wires:

======================== ========= ========== ========== ========= ==========
placement                below 0.2 0.2 to 0.4 0.4 to 0.6 above 0.6 worst (ns)
======================== ========= ========== ========== ========= ==========
registers where placed   48        68         33         19        0.83
registers at the pins    34        118        11         5         0.76
nearest-neighbour chains 32        122        10         4         0.71
======================== ========= ========== ========== ========= ==========

The worst pins that remain were loaded by the scan wire to the next flip-flop of their chain, up to 120 um away
in the serpentine order, or by an inverter pair that the timing repair put on the net. Each chain's run is now
walked from its north end to the nearest flip-flop left, which shortened the scan wires from 0.40 m to 0.33 m
(Manhattan, between placed flip-flops) and the longest hop from 2.8 mm to 1.8 mm. Holding the registers cost
clk_core time at first: with the serpentine order the seeds 1, 2 and 3 gave -0.578, +0.716 and +0.659 ns,
against +0.329, +0.973 and +1.420 ns without. The worst paths are the release's T0 compare in every case.

Placed timing
-------------

From ``build/peacock/reports/place_func_slack.txt`` (seed 1)::

   clk_core wns -0.420 tns -0.842 endpoints 27805
   clk_eth wns 2.416 tns 0.000 endpoints 18062
   clk_reg wns 10.268 tns 0.000 endpoints 938
   hold worst 0.291

The worst clk_core paths run from the release's state register to its match flags (the T0 compare of
``core_time`` with the head's presentation time), about 40 cells deep, into a scan flip-flop whose setup time is
0.67 ns::

   g_link[2].u_release.state[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   ...
   g_link[2].u_release.match_passed$_DFF_PP0_/D                                12.357   data arrival time
   clock uncertainty                                                           -0.400
   library setup time                                                          -0.683
   slack (VIOLATED)                                                            -0.420

The other misses are the mapper's 32-bit sequence number increment (``u_mapper.g_link[1].u_link.next_sequence``,
-0.229 ns) and two more links' compares (-0.063 and -0.035 ns). The worst clk_eth paths start at
``eth_tx_ready`` and end at the egress stream's output register, which the unregistered ready enables, with
2.42 ns to spare after the 6.4 ns input delay. The crossings are bounded by the shorter period of their two
clocks, and the worst (the demapper's slot metadata into the release's late check) has 2.4 ns to spare.

With the RTL of an hour earlier, the time base's error compare (``u_time_base.expected`` to
``u_time_base.error_large``) was the worst path at -0.455 ns. It has since moved off the top of the list.

In scan shift (``make timing-shift``, all clocks at 40 ns) every path meets with more than 17 ns to spare. The first
run bounded the reset ports by 12.8 ns in both modes and missed by 0.352 ns in shift, where the ports reach every
register through the bypassed synchronizers. The bound is now the mode's shortest period (40 ns in shift).

Scan
----

The 15,513 flip-flops were swapped for their scan twins and stitched by location into eight chains, four on clk_core
(2,307 or 2,308 flip-flops), three on clk_eth (2,000 or 2,001) and one on clk_reg (281). The split follows the flop
counts of the domains: five core chains and two Ethernet chains would have made the Ethernet chains 3,000 long. No
chain ends on a synchronizer's first stage. ``scan_en`` reaches its 15,567 pins through a tree of 1,246 buffers with
a fanout of 31 at most, which the timing-driven placement built. Its depth of 22 levels is not timed, since
``scan_en`` is constant in both modes.

Checks
------

- ``make check-floorplan``: 1,477 passed, 0 failed. With jitter macro 2 turned to N in a copy of the DEF it
  reported ``FAIL macros: u_jitter_buffer.g_macro[2].u_sram is N, not FS`` and exited 1.
- ``make early``: lock, sdc, constrained, exceptions and placement (taps) pass, SIGNOFF PARTIAL.
- ``make equiv`` proved the placed netlist, with its scan chains and repair buffers, equal to the RTL in
  functional mode with ``scan_en`` held at 0, in about 17 s. A copy with one NAND gate changed to a NOR was not proved
  (exit 2), which fails the target.
- The floorplan stops on a supply shape that is not joined, and placement stops on an unconstrained endpoint.
  Both stop on a constraint that matches nothing. A copy of the SDC with a misspelt port stopped the floorplan,
  and one without the PHY output budgets stopped placement on 148 unconstrained endpoints.
- From a fresh clone, ``make place check-floorplan equiv timing-shift`` took 60 s and gave the same figures.
- A sign-off run on the placed DEF with ``--only grid,macros,placement,crossings,size,structure`` passes each
  check. Its first run asked for ``reg_addr[1:0]``, which the register map ignores, to be listed as unread inputs,
  and the configuration now lists them.

Not run or not met
------------------

- Hold is checked with ideal clocks only. The clock trees, routing and sign-off timing with extracted parasitics
  are not run yet, nor is the fast corner.
- The supply feed points in ``signoff/peacock_power.toml`` follow this outline. They must be written again with
  ``make power-sources`` whenever the outline changes.
- clk_core misses by 0.420 ns at seed 1. That is within 5 % of the period (0.65 ns), but short of the plan's
  placement margin of 8 % of the period (1.04 ns). The release's T0 compare and the mapper's sequence increment
  are the paths to shorten.
