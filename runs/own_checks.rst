Own checks
==========

Six short checks of the project stand beside sign-off and cover what it does not measure. Each runs from make, and
each fails when an input is missing, when the simulator or the layout tool stops with an error, when a line of its
input cannot be read, or when it runs past its time limit.

================== ================================================================ ==============================
target             what it checks                                                   input
================== ================================================================ ==============================
check-scan         a pattern shifted through every chain arrives intact at          ``CHECK_NETLIST``, chain file
                   ``scan_out`` after exactly the chain length
check-xprop        no one-bit control output is unknown after reset                 ``CHECK_NETLIST``
check-correlation  net delays estimated at placement and at global route against    ``ROUTED_DB``, ``ROUTED_SPEF``,
                   extracted ones, for nets over 100 um, on the routed database     ``global_route.guide``
check-outline      aspect ratio and starting utilization of the floorplan           ``OUTLINE_DB``
check-margins      every endpoint's loss of slack from synthesis, placement and     ``BUILD``, ``MARGIN_TIMING``
                   clock tree to sign-off against its stage margin
check-views        the hand-off views against the layout, and each corner's         ``build/peacock/views``
                   Liberty against the block's own port timing
================== ================================================================ ==============================

``CHECK_NETLIST`` defaults to ``build/peacock/final.v``, so the two simulations fail until the routed netlist exists.
The runs below give ``CHECK_NETLIST=build/peacock/place.v``.

Scan shift
----------

The testbench ``tests/scan/scan_shift_tb.sv`` drives all three clock ports at 25 MHz with ``scan_en`` and
``scan_mode`` high and the resets held off, which the reset synchronizers pass straight through in scan mode. It reads
the length of each chain from the chain file of the stitch, shifts a 16-bit LFSR sequence into every ``scan_in`` and
compares 320 bits at each ``scan_out``, each taken exactly the chain length of clock edges after it was shifted in. A
chain one flip-flop too short or too long, a broken link or an inverted link therefore fails. The kit's cell models are
used with one time unit of clock-to-output delay on every flip-flop, because with zero delay a flip-flop behind a clock
gate or a deeper clock branch can see its neighbour's new value and skip a bit.

::

  chain 0: 2307 flip-flops, 320 bits intact after exactly 2307 shifts
  ...
  chain 7: 281 flip-flops, 320 bits intact after exactly 281 shifts
  scan shift: PASS, 8 chains

The placed netlist also passes with zero-delay flip-flops, but it has no clock tree yet.

Unknown outputs after reset
---------------------------

The testbench ``tests/xprop/xprop_tb.sv`` runs the netlist in four states from unknown flip-flops, with the clocks at
76.8, 78.125 and 25 MHz and every data input at 0. All three resets are asserted together and released, the register
port reads ``ID`` and writes ``LINK_ENABLE`` = 0xF so that the gated link clocks run, and then each domain is reset
alone while the others run. Every run phase lasts 300 cycles. From the second register cycle of the first reset on,
``phy_tx_valid[3:0]``, ``eth_tx_valid``, ``eth_tx_sop``, ``eth_tx_eop``, ``eth_rx_ready`` and ``reg_ack`` are sampled at
each falling edge of their own clock, and any X or Z fails. Both ``ID`` reads must return 0x5052_4F45.

::

  xprop: PASS, 13354 samples of 9 control outputs, none unknown

``scan_out`` is not sampled. In functional mode ``scan_out[1]`` shows a data flip-flop without reset at the end of chain
1 and stays unknown, which is expected of a shift-mode output (seen in a trial run with ``scan_out`` added).

Correlation
-----------

The check was rewritten to compare like with like; the correlation record (``doc/correlation.rst``) gives its method.
Every delay is taken on the routed database: placement estimates, global-route estimates from the guides that the
global-route stage wrote, and the extracted slow SPEF of the views. Nets whose driver or loads changed after global
routing are shown apart, and the error is split by routed length, layer and via count. On the final layout it fails
with 19.0 % of the nets within 10 % at global route and 13.6 % within 15 % at placement (``final_signoff.rst``).
Given the extracted table for all three stages it passes with 100 % of the nets within both bounds, and a table
whose delay is given to fewer than six decimals fails with ``delay 0.00123 not given to six decimals``.

Outline
-------

``tests/outline/outline.tcl`` reads the floorplan database and writes the die, the core and the summed areas of macros,
taps and cells. ``tests/outline/check_outline.py`` holds the core to 1.6:1 and the starting utilization to 46 %, each
within 1 %. The starting utilization is that of the RTL freeze netlist (544,770 um2 of cells, commit 526eee3), from
which the outline was sized, with the floorplan's macros and taps, and the check prints the current netlist's
utilization of the same outline beside it. It took the current netlist until release 1.2, whose clock gates took
42,620 um2 of cells out and left the netlist at 45.30 % of the fixed outline, outside the 1 % that the sizing rule
allows. A floorplan whose core is 2 % smaller each way fails with ``starting utilization 47.83 % at RTL freeze``.

::

  core                   2976.66 x 1860.48 um
  macros                 8, 1901004 um2
  taps                   47533, 59473 um2
  cells                  45831, 586631 um2
  aspect ratio           1.5999                       1.6 within 1 %         pass
  starting utilization   45.99 %                      46 % within 1 %        pass

Stage margins
-------------

``tests/margins/endpoint_slacks.tcl`` times the synthesized netlist, the placed database and the database after the
clock tree, each with the stage's own model of clocks and wires, and writes the worst slack and the class of every
endpoint. ``tests/margins/check_margins.py`` pairs these endpoints by pin name with the sign-off timing facts of the
slow and fast corners under ``MARGIN_TIMING`` (``build/signoff/peacock/timing/func``, where ``make signoff`` leaves
them) and fails where an endpoint loses more than its margin in ``flow/peacock/stage_margins.tsv``. It also fails when an
endpoint is timed at a stage but not at sign-off, or the reverse, except for the scan inputs and outputs that do
not exist at synthesis. It writes ``build/peacock/margins/proposed.tsv``, the margins raised to cover the layout
just checked. ``make test-margins`` runs the script on the small cases in ``tests/cases/margins``.

Results and bad inputs
----------------------

================== ==================================== ===============================================================
target             result on the good input             bad input and result
================== ==================================== ===============================================================
check-scan         pass on ``place.v``, 8 chains        A copy of ``place.v`` in which one flip-flop of chain 4
                                                        (``u_demapper.g_link[0].u_link.g_slot[6].g_used.meta_bank[34]``)
                                                        takes ``SCD`` from its own ``D`` net fails with ``FAIL chain 4:
                                                        2000 flip-flops, 138 of 320 bits wrong``.
check-scan                                              A chain file with one line of chain 7 removed, in a run of the
                                                        testbench by hand, fails with ``FAIL chain 7: 280 flip-flops,
                                                        182 of 320 bits wrong``.
check-scan                                              Without ``final.v`` the target stops with ``check-scan: no
                                                        netlist``.
check-xprop        pass on ``place.v``, 13,354 samples  A copy of ``place.v`` with the input of the output buffer of
                                                        ``eth_rx_ready`` left undriven fails with ``FAIL eth_rx_ready
                                                        unknown in 1618 samples, first at 89.6 ns``.
check-correlation  fail on the final layout (19.0 %     Three identical extracted tables pass with 100 % of the nets
                   and 13.6 % of the nets in bounds)    within both bounds. A table with a delay of three decimals fails
                                                        with ``delay 0.00123 not given to six decimals``.
check-outline      pass on ``floorplan.odb``            A core 2 % smaller each way fails with ``starting
                                                        utilization 47.83 % at RTL freeze`` (release 1.2).
check-margins      pass on the layout of commit         The margins file with the placement data margin cut from 5.4
                   c961a40 (``runs/stage_margins.rst``) to 4.0 ns fails on that layout with ``FAIL, 26 endpoints
                                                        lose more``. In ``make test-margins`` the case's too-small
                                                        margins fail on two endpoints, and a missing stage file, an
                                                        unreadable line, a missing margin and an endpoint missing at a
                                                        stage each fail.
check-views        pass on the final layout, 670 pins,  A LEF with ``clk_core`` moved by 10 um, and a slow Liberty with
                   2,641 arcs a corner, within 12.2 ps  one hold value raised by 0.1 ns, each fail on that item; the six
                                                        cases of ``tests/test_views.py`` fail as written.
================== ==================================== ===============================================================

Not checked
-----------

* The runs above were made on the placed netlist. ``make signoff`` runs both simulations on the routed netlist of the
  views, where they passed on the final layout (``final_signoff.rst``).
* The unknown-output check runs with idle data inputs only, and it does not look at the data buses or ``phy_tx_trim``.
* Nets of a few picoseconds weigh as much in the correlation share as long ones, and their relative error is large.
