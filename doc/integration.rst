Integration notes
=================

Peacock-RoE is delivered as one hardened block, ``peacock``, to be placed between the four CPRI PHYs on its west
edge and the 10GbE MAC on its east edge. This note gives what chip integration needs beyond the interface
specification: the views, the clocks and resets, the port timing, scan, and the supply.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/peacock/views/``.

=================== ======================================================================================
view                content
=================== ======================================================================================
GDS                 the merged layout, standard cells and SRAM macros included
LEF                 the abstract, with pins on met1 to met4 and the supply pins on met5
Liberty             one timing model for each corner (ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C)
netlist             the final Verilog netlist with the scan chains stitched
SPEF                extracted parasitics for each corner
SDC                 the block's constraints, ``constraints/peacock.sdc``, with the mode in ``SIGNOFF_MODE``
=================== ======================================================================================

The Liberty models are written one corner per session, from constraints without the driving cell of the slow
library, so that the fast model does not carry slow clock-to-output times. The SRAM macros have typical-only
models, so every path through them in any corner is an estimate with a 10 % derate.

Clocks and resets
-----------------

The three clocks are mutually asynchronous and each enters on its own pin: ``clk_core`` (76.8 MHz) and
``rst_core_n`` on the west edge, ``clk_eth`` (78.125 MHz) and ``rst_eth_n`` on the east edge, and ``clk_reg``
(25 MHz) and ``rst_reg_n`` on the north edge. Each clock is expected from a ``clkbuf_8`` or an equivalent driver.
The block builds its own clock trees. Port registers are clocked within 2 % of the period of the mean clock arrival
of their domain, which is the reference of every port budget.

Each reset is active low and asynchronous at assertion. It must stay asserted for at least 80 ns, which covers two
cycles of the slowest clock, so that every domain sees a reset of any other domain. A reset of one domain alone is
allowed at any time and is handled as the interface specification describes.

Port timing
-----------

Every port is registered inside the block. The budgets below are the delays outside the block, counted from the
mean clock arrival at the port registers, and hold in both modes.

================= ========= ================ ==============
ports             clock     input / output   edge
================= ========= ================ ==============
``phy_*``         clk_core  5.2 / 5.2 ns     west
``eth_*``         clk_eth   6.4 / 6.4 ns     east
``ptp_time``      clk_eth   5.9 ns           north
``reg_*``         clk_reg   18 / 18 ns       north
``scan_*``        per chain 10 / 10 ns       south
================= ========= ================ ==============

Inputs are timed against a ``buf_4`` driver and outputs against a 20 fF load. ``eth_tx_ready`` is used without a
register by the egress stream's output stage, so the MAC must meet its 6.4 ns budget to the pin.

Scan
----

The block has eight scan chains, each within one clock domain: four on ``clk_core``, three on ``clk_eth`` and one
on ``clk_reg``. Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` on the south edge. Shift runs at 25 MHz on
all three clocks with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode`` makes each reset synchronizer pass its
reset port straight through, and the clock gates are forced open by ``scan_en``. Capture runs at the functional
clocks with ``scan_en`` at 0. The chain lengths are written by the flow into ``build/peacock/scan_chains.txt``.

Supply
------

The block has one supply, ``VPWR`` and ``VGND`` at 1.8 V. Its supply pins are the met5 straps, which cross every
SRAM macro and reach the die edges, where the chip grid must join them. Signals use met1 to met4 only, and met4 and
met5 carry power. The static IR drop limit of 2 % per rail is the block's own share; the chip grid above it must
keep its own drop within what remains of the chip's budget.
