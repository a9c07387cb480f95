Integration notes
=================

Peacock-RoE is delivered as one hardened block, ``peacock``, to be placed between the four CPRI PHYs on its west
edge and the 10GbE MAC on its east edge. The die is 2,971.6 x 1,868.64 um, with a core of 2,951.36 x 1,846.88 um
(sign-off figures of the release run). This note gives what chip integration needs beyond the interface
specification: the views, the clocks and resets, the port timing, scan, and the supply.

The notes describe release 1.7, which supersedes releases 1.0 to 1.6. Release 1.7 is the release 1.6 layout with
two ``clk_eth`` clock buffers one size larger. The ports, their budgets, the pins, the outline, the scan chain
lengths and the supply grid are unchanged. Figures marked as sign-off figures are those of the release run of release
1.7 (release 1.7 record).

Release 1.7 changes for integration: two ``clk_eth`` branches are clocked earlier, so that the latest ``clk_eth``
register is clocked at 4.311 ns at the slow corner, from 4.351 ns. The mean ``clk_eth`` arrival at the port
registers moves from 4.107 to 4.106 ns at the slow corner and stays at 2.265 and 1.484 ns at the typical and fast
corners, and the other clocks' arrivals are unchanged (table in section Clocks and resets). The views are written
anew from the changed layout.
Release 1.6 changes for integration, which release 1.7 keeps: the cells are placed at a lower density, the
``clk_core`` and ``clk_eth`` trees are shallower and reach their port registers earlier than on release 1.5, and the
``clk_reg`` tree is one level deeper (5 to 7 cell levels, from 4 to 6) and reaches them later, by 0.554 ns at the
slow corner; the reference registers of the port budgets, the timing models and the antenna figures of the
abstract's pins differ from those of release 1.5.
Release 1.5 changes for integration, which releases 1.6 and 1.7 keep:

- ``STATUS`` bits 15:12 (``SYNC_LOST``) are part of the RTL, set by each loss of hyperframe sync and cleared by
  writing ones. A core reset clears them; an Ethernet or register reset alone does not.
- The release, the receive front end and the demapper behave as the Peacock-RoE interface now gives for a late first
  packet, line errors and a far end that restarts its numbering (Peacock-RoE design review, section Faults of release
  1.4). The ports and registers are unchanged.
- The SRAM address pins inside the block are driven at up to 0.069 ns at the slow corner against the macros' 0.04 ns,
  which is listed as a miss. It does not reach a port.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/peacock/views/``. Every view is read
from the final routed database, and each corner is written in a session of its own.

========================= ================================================== ========== ========
file                      content                                            corner     mode
========================= ================================================== ========== ========
``peacock.gds``           the merged layout, with the layouts of the         any        any
                          standard cells and the SRAM macros, and the pin
                          shapes on the drawing datatype as well as the pin
                          datatype
``peacock.lef``           the abstract, with the signal pins on met2 and     any        any
                          met3 and the supply pins on met5
``peacock.v``             the gate netlist with the scan chains stitched,    any        any
                          without supply pins and without fill cells
``peacock_pg.v``          the same netlist with the ``VPWR`` and ``VGND``    any        any
                          ports and every cell's supply pins
``peacock_slow.lib``      timing model, ss 1.60 V 100 C                      slow       func
``peacock_typical.lib``   timing model, tt 1.80 V 25 C                       typical    func
``peacock_fast.lib``      timing model, ff 1.95 V -40 C                      fast       func
``peacock_slow.spef``     parasitics, maximum RC rules                       slow       any
``peacock_typical.spef``  parasitics, nominal RC rules                       typical    any
``peacock_fast.spef``     parasitics, minimum RC rules                       fast       any
``peacock_func.sdc``      constraints of functional operation and capture    all three  func
``peacock_shift.sdc``     constraints of scan shift                          all three  shift
========================= ================================================== ========== ========

The SPEF files are extracted with OpenRCX and the kit's calibre rules, as sign-off extracts them. The slow SPEF
carries 829.06 pF of wire capacitance on 58,762 nets, the same as sign-off's own extraction of the same layout to the
SPEF's last digit.

The constraint files are the block's constraints as applied to the routed block, with every value resolved. They
need neither the sign-off installation nor any script of the project. Each port budget refers to the clock arrival
at one register of its domain (``-reference_pin``), chosen as the register nearest the mean clock arrival at all
three corners. The driving cells name no library, so that a session at any corner takes its own. Read alone on
``peacock.v`` and the slow SPEF, the files give the worst slack below, within 10 ps of sign-off's.

======== ============ ============ ============ ======================================
mode     clk_core     clk_eth      clk_reg      sign-off, slow corner
======== ============ ============ ============ ======================================
func     +1.646 ns    +1.977 ns    +10.922 ns   setup +1.647 ns, hold +0.236 ns
         hold +0.241  hold +0.226  hold +0.340
shift    +17.481 ns   +17.827 ns   +18.842 ns   setup +17.481 ns, hold +0.236 ns
         hold +0.241  hold +0.226  hold +0.340
======== ============ ============ ============ ======================================

Timing models
-------------

Each model is written in the functional mode from the block on its corner's SPEF, from the constraints without
their driving cells, so that no arc includes the slow library's clock driver. A model holds the setup and hold of
every input against its clock, recovery of the three resets against every clock, the clock-to-output of every
output as a table over load, and the insertion delay of each clock tree. The figures below are read from the
models of the release run.

============ ================= ================= ================= ================================
corner       ``clk_core``      ``clk_eth``       ``clk_reg``       minimum period (core, eth, reg)
============ ================= ================= ================= ================================
slow         3.413 to 3.995 ns 3.226 to 4.011 ns 2.253 to 2.502 ns 11.37, 10.46, 11.27 ns
typical      1.903 to 2.221 ns 1.806 to 2.257 ns 1.251 to 1.371 ns 5.80, 5.57, 6.30 ns
fast         1.247 to 1.464 ns 1.191 to 1.472 ns 0.836 to 0.909 ns 3.76, 3.55, 4.34 ns
============ ================= ================= ================= ================================

The insertion delays are the model's early and late clock tree paths for the rising clock edge at zero input
transition. The block's own derates (0.95 early and 1.05 late on cells and wires) are part of the setup, hold and
recovery arcs. The clock-to-output arcs carry no derate, so the chip must time the model cell with the block's
derates, as the check below does.

The reset ports are bounded inside the block by a maximum delay that ignores clock latency. A model arc cannot
express that bound, so the models give the resets' recovery against each clock instead.

Clocks and resets
-----------------

The three clocks are mutually asynchronous, and each enters on its own pin.

============ ====== =============== ============== ======================================================
clock        edge   period, func    period, shift  mean arrival at the port registers (slow, typical, fast)
============ ====== =============== ============== ======================================================
``clk_core`` west   13.02 ns        40 ns          4.311, 2.370, 1.556 ns
``clk_eth``  east   12.8 ns         40 ns          4.106, 2.265, 1.484 ns
``clk_reg``  north  40 ns           40 ns          2.744, 1.528, 1.017 ns
============ ====== =============== ============== ======================================================

The mean arrivals are sign-off figures of the release run, over the port registers of each domain. Each clock is
expected from a ``clkbuf_8`` or an equivalent driver, and the block builds its own clock trees. The port registers of
each domain are clocked within 0.26 ns of their mean arrival at the slow corner (sign-off's port skew, 0.255 ns at
worst, against limits of 0.5, 0.5 and 1.2 ns).

Each reset (``rst_core_n`` west, ``rst_eth_n`` east, ``rst_reg_n`` north) is active low and asynchronous at
assertion, and is released through a two-stage synchronizer in its own domain. Each other domain sees the reset
port through a view of its own (``reset_view``). The view is a flop that the reset port clears directly,
followed by two flops without reset, all clocked by the viewing domain. The view therefore falls two or three
rising edges of the viewing clock after the port falls, and rises three or four edges after the port rises.

A reset must stay asserted for at least 120 ns, three cycles of the slowest clock, so that every other domain sees
it and has returned its crossings to idle before the reset domain leaves reset. A register access to the core or
Ethernet domain is executed when its request is first sampled at the fourth rising edge of ``clk_reg`` after that
domain's reset port rises, or later. At the first three edges it is either executed or completed with
``reg_rdata`` 0 and no write (interface specification, section Concurrent requests). A reset of one domain alone
is allowed at any time and is handled as the interface specification describes.

Port timing
-----------

Every port except ``eth_tx_ready`` is registered inside the block. The budgets below are the delays outside the
block, counted from the clock arrival at the reference register of the port's domain (in the constraint files). The
hold side of every budget is 0 ns, except on ``scan_in``, where the tester holds the data for 1 ns.

================= ========= ========== ================== ==================
ports             clock     edge       input / output     input / output
                                       budget, func       budget, shift
================= ========= ========== ================== ==================
``phy_*``         clk_core  west       5.2 / 5.2 ns       5.2 / 5.2 ns
``eth_*``         clk_eth   east       6.4 / 6.4 ns       6.4 / 6.4 ns
``ptp_time``      clk_eth   north      5.9 ns             5.9 ns
``reg_*``         clk_reg   north      18 / 18 ns         18 / 18 ns
``scan_in/out``   per chain south      4 / 4 ns           10 / 10 ns
================= ========= ========== ================== ==================

The reference registers are the same in both modes.

============ ==========================================================
clock        reference register
============ ==========================================================
``clk_core`` ``g_link[0].u_release.u_dpll.integral[7]$_DFFE_PP0P_``
``clk_eth``  ``u_time_base.u_snapshot.held[17]$_DFF_P_``
``clk_reg``  ``u_reg_port.write_data[12]$_DFF_PP0_``
============ ==========================================================

Inputs are timed against a ``buf_4`` driver and outputs against a 20 fF load. ``eth_tx_ready`` enables the output
register of the egress stream without a register of its own, so the MAC must meet its 6.4 ns budget to the pin.
``scan_en`` and ``scan_mode`` are held constant in each mode and carry no budget.

The pins lie on the edges as follows (from the abstract, checked against the DEF).

====== ======== ===== ==========================================================
edge   layer    pins  ports
====== ======== ===== ==========================================================
west   met3     234   ``phy_*``, ``clk_core``, ``rst_core_n``
east   met3     271   ``eth_*``, ``clk_eth``, ``rst_eth_n``
north  met2     145   ``ptp_time``, ``reg_*``, ``clk_reg``, ``rst_reg_n``
south  met2     18    ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
====== ======== ===== ==========================================================

Scan
----

The block has eight scan chains, each within one clock domain. Chain n runs from ``scan_in[n]`` to
``scan_out[n]`` on the south edge. Shift runs at 25 MHz on all three clocks with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` makes each reset synchronizer pass its reset port straight through, and the clock gates are forced
open by ``scan_en``. Capture runs at the functional clocks with ``scan_en`` at 0. The chain order is written by the
flow into ``build/peacock/scan_chains.txt``. The lengths below are those of the release 1.7 layout, and the scan
shift test shifted 320 bits through every chain of it intact.

====== ============ ===========
chain  clock        flip-flops
====== ============ ===========
0      clk_core     2,327
1      clk_core     2,327
2      clk_core     2,327
3      clk_core     2,328
4      clk_eth      1,549
5      clk_eth      1,549
6      clk_eth      1,550
7      clk_reg      283
====== ============ ===========

Supply
------

The block has one supply, ``VPWR`` and ``VGND`` at 1.8 V. Signals use met1 to met4.

======================= ======= ================================================================
grid                    layer   shape
======================= ======= ================================================================
supply pins and straps  met5    46 straps of each net, 3.2 um wide, horizontal over the whole
                                width of the die, 40 um pitch for each net and 20 um between
                                ``VPWR`` and ``VGND``
straps                  met4    1.6 um wide, vertical, 56 um pitch, joined to met1 and met5
rails                   met1    0.48 um, along every cell row
SRAM supplies           met4    the macros' ``vccd1`` and ``vssd1`` pins, joined to every met5
                                strap that crosses them
======================= ======= ================================================================

Each met5 strap is a pin of the abstract along its whole length, so the chip grid can join it anywhere, and its
ends lie on the west and east edges. Sign-off fed the grid with ideal supplies at the 92 strap ends of each net.

The static IR drop limit of 2 % per rail is the block's own share of the chip's budget. The block used the part
below (sign-off figures of the release run, the workload at the typical corner, 126.9 mW). The chip grid above the
block may use the rest of the chip's budget, less the block's 2 %.

====== ==================== ======= ===================================================================
rail   drop                 limit   worst point
====== ==================== ======= ===================================================================
VGND   0.327 % (5.88 mV)    2 %     SRAM ``u_jitter_buffer.g_macro[1].u_sram``, at (1284.55, 316.93) um
VPWR   0.346 % (6.23 mV)    2 %     SRAM ``u_jitter_buffer.g_macro[1].u_sram``, at (1284.55, 316.93) um
====== ==================== ======= ===================================================================

Estimates
---------

The SRAM macros have typical-only views. Every corner times them with the typical view and a derate of 0.90 early
and 1.10 late, so the following figures are estimates until the macros have views at the slow and fast corners:

- the slack of every path into or out of a macro, among them sign-off's worst setup in the shift mode (+17.481,
  +18.230 and +18.541 ns at the slow, typical and fast corners, from the read data of
  ``u_jitter_buffer.g_macro[3].u_sram``); its worst hold (+0.236, +0.052 and +0.013 ns) is on the port path of
  ``ptp_time[22]`` and passes no macro;
- the power (126.9 mW, of which the macros take 77.1 mW) and the IR drop above, whose worst points are at macros.

On the release 1.2 views the worst setup and hold path of every port passed no macro (``peacock.v`` on the slow
SPEF with ``peacock_func.sdc`` in a timing session of its own, 1,316 paths, the worst setup and hold path of each
timed port but the clocks, resets and scan controls), so the port arcs of the timing models did not rest on the
macros' views. This was not measured again on the release 1.3, 1.5, 1.6 and 1.7 views, whose port registers stand beside
their pins as before. Sign-off's worst functional setup is +1.647, +3.942 and +4.746 ns at the three corners.

Checks of the views
-------------------

``make check-views`` holds the views to the layout and to the block's own timing. ``make signoff`` runs it with
the other own checks.

================================== =========================================================== =========
comparison                         method                                                      result
================================== =========================================================== =========
LEF against DEF                    every pin's name, direction, use, edge, layer and shapes    670 pins
                                   to 1 nm                                                     agree
netlists against LEF               every port and its direction; the supply ports in           668 and
                                   ``peacock_pg.v`` only                                       670 agree
constraints on their own           no call of sign-off's clock arrival procedures; each file   pass
                                   read alone on the netlist and slow SPEF and timed
Liberty against the block,         each model timed as one cell under a top with the same      2,641 arcs
for each corner                    ports and functional constraints, against the block on      at each
                                   ``peacock.v`` and that corner's SPEF, each in a session     corner
                                   of that corner only: setup and hold of every input,
                                   recovery of the resets, late and early clock-to-output,
                                   rise and fall
================================== =========================================================== =========

The input and reset arcs agree to 0.01 ps. The clock-to-output arcs differ by at most 11.5 ps at the slow corner,
4.9 ps at the typical and 3.7 ps at the fast one, on ``scan_out`` arcs of ``clk_eth``, because the model interpolates each
arc's load table linearly and the 20 fF load falls between two of its points. The tolerance
is 20 ps, under half of the 50 ps hold uncertainty of every clock. The check fails on a LEF with one pin moved, on a
Liberty with one arc changed by 0.1 ns, and on models written without the wires (2,612 differences of up to 5.0 ns
at the slow corner, seen on an earlier layout). Small cases of each kind are run by ``tests/test_views.py``.

In the release run of release 1.7, ``make views`` took 2 minutes 47 s after the GDS merge, of which extraction took
34 to 35 s a corner (from the times of the files it wrote).
