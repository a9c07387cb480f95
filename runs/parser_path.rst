Parser path: the write word across the die
==========================================

The demapper's parser takes each 128-bit word from the MAC into its edge register ``in_data``, which stands beside
the Ethernet pins on the east edge, and hands the payload words on through ``payload_data`` to the jitter buffer's
write registers ``write_word``. These stand beside the write pins of the jitter macros in the west half, bits 0 to
63 below row A and bits 64 to 127 above row B. Neither ``payload_data`` nor ``write_word`` has logic in front of it,
so the word has two whole ``clk_eth`` cycles for a crossing of about 2.6 mm.

The final layout of release 1.0 (built at commit a6b9c82, timed by its whole sign-off run) lost 6.64 ns on
``payload_data[0]`` between synthesis and sign-off, more than the synthesis data margin of 5.9 ns, and the margin was
raised to 7.1 ns to cover it.

Cause
-----

The placer left every ``payload_data`` register beside its ``write_word`` register, so the first of the two cycles
carried the whole crossing and the second only a few micrometres. A register that only passes a word on adds the same
wire wherever it stands on the line between its neighbours, and neither path was late enough to weight its nets.

=================================== ================== ======================= ====================
bit 0, release 1.0                  place (um)         to the next register    cells on the path
=================================== ================== ======================= ====================
``in_data[0]``                      2,886, 509         2,765 um                13
``payload_data[0]``                 330, 299           66 um                   none
``write_word[0]``                   273, 307
=================================== ================== ======================= ====================

The edge register's net also feeds the header checks in the middle band, and one buffer tree served both. Its trunk
ran west through the middle band (y 979 um) and reached the payload register round the west side of jitter macro 0
(x 83 um). The nets of the path hold 4,351 um of routed wire, 1,692 um of it on met1. At placement the path had a
buffer and six inverters, mostly of size 4 and 8, and arrived 3.59 ns after its clock. The clock tree stage's repair
then sized every cell for slack and area, and with slack in hand it made the chain a buffer, nine inverters of size 2
and three of size 4. On the extracted final database the launch clock reaches the east edge 0.58 ns after the
capture clock reaches the west half::

   Startpoint: u_demapper.u_parser.in_data[0]$_DFF_P_
   Endpoint: u_demapper.u_parser.payload_data[0]$_DFF_P_
                      5.041 ^ u_demapper.u_parser.in_data[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
      0.535   10.266 ^ rebuffer31800/Y (sky130_fd_sc_hd__inv_2)
      0.358   11.582 v rebuffer31801/Y (sky130_fd_sc_hd__inv_4)
             11.623   data arrival time
              4.815   slack (MET)

(the flow's own extraction of the final database, slow corner).

Fix
---

Placement now moves each register that passes a word straight from another register to a register beside a macro
pin halfway between the two, before the scan stitch, and holds it there through the timing-driven placement
(commit f007d38). In this block the rule takes exactly the 128 ``payload_data`` registers. Each cycle then carries
half of the crossing, 1.3 to 1.4 mm for the low bits. No RTL was changed.

The relay layout was rebuilt from the layout inputs of commit e1690df, at 4 threads and 8 for detailed routing,
and timed by ``signoff run signoff/peacock.toml -D build=build/peacock --only slack --out build/signoff/closure``::

   PASS  slack        45 of 45 items passed, 270 s
   figures: period_ns=13.02 setup_slack_ns=2.9644 hold_slack_ns=0.076221

``make check-margins MARGIN_TIMING=build/signoff/closure/timing/func`` passed on that layout::

   synthesis   setup      data            17144   0.834   2.053   3.049   4.946    7.10  pass
   check_margins: PASS, no endpoint loses more than its stage margin

Slack in ns at the slow corner, with the loss from synthesis to sign-off:

======================== =========== ========== ========== =========== ========== ======
endpoint                 layout      synthesis  placement  clock tree  sign-off   loss
======================== =========== ========== ========== =========== ========== ======
``payload_data[0]/D``    release 1.0 11.558     8.295      5.572       4.921      6.637
``payload_data[0]/D``    relay       11.558     9.788      9.613       9.729      1.829
``payload_data[11]/D``   relay       11.512     8.953      8.752       8.806      2.706
``write_word[1]/D``      relay       11.587     9.466      9.189       8.611      2.976
======================== =========== ========== ========== =========== ========== ======

Over all 128 bits the worst loss on ``payload_data`` fell from 6.637 ns (median 1.664) to 2.706 ns (median 1.434).
On the jitter buffer's ``write_word`` the worst went from 3.377 to 2.976 ns and the median from 0.425 to 1.415 ns,
since that cycle now carries half of the crossing too.

Stage margins on the new layout
-------------------------------

The new layout was built after the margins were committed, so it is held out. Worst loss of each row in ns, against
the margins before the raise at commit a6b9c82 and those in force:

=========== ========== =========== =========== ======= ============ ========
stage       check      class       release 1.0 relay   before raise in force
=========== ========== =========== =========== ======= ============ ========
synthesis   setup      data        6.637       4.946   5.9          7.1
synthesis   setup      SRAM read   1.299       1.512   3.9          3.9
synthesis   setup      SRAM write  4.134       4.361   7.0          7.0
synthesis   setup      clock gate  4.880       3.612   6.2          6.2
synthesis   setup      reset       4.600       3.037   5.5          5.5
placement   setup      data        3.374       2.439   5.4          5.4
placement   setup      SRAM read   0.643       0.857   3.1          3.1
placement   setup      SRAM write  1.740       1.856   3.9          3.9
placement   setup      clock gate  4.879       3.309   6.2          6.2
placement   setup      reset       5.508       2.323   6.9          6.9
clock tree  setup      data        1.506       1.561   2.6          2.6
clock tree  setup      SRAM read   0.219       0.614   2.7          2.7
clock tree  setup      SRAM write  0.611       1.372   1.7          1.7
clock tree  setup      clock gate  0.501       0.483   0.9          1.0
clock tree  setup      reset       1.214       1.450   1.4          1.7
clock tree  hold, slow data        0.424       0.493   1.4          1.4
clock tree  hold, slow SRAM read   0.253       0.451   0.8          0.8
clock tree  hold, slow SRAM write  0.254       0.397   0.9          0.9
clock tree  hold, slow clock gate  0.034       0.009   0.5          0.5
clock tree  hold, slow reset       1.665       0.237   2.3          2.3
clock tree  hold, fast data        0.102       0.188   0.9          0.9
clock tree  hold, fast SRAM read   0.097       0.146   0.5          0.5
clock tree  hold, fast SRAM write  0.075       0.131   0.7          0.7
clock tree  hold, fast clock gate  -0.012      -0.022  0.5          0.5
clock tree  hold, fast reset       0.497       0.065   1.1          1.1
=========== ========== =========== =========== ======= ============ ========

The SRAM read rows hold against their margin less the 1.0 ns sign-off reserve. The rule of the specification sets a
margin at the largest loss rounded up to 0.1 ns, plus 0.4 ns of headroom and the reserve.

- Synthesis data: the worst endpoint is now ``u_mapper.u_stream.slot_freed_toggle[7]`` at 4.946 ns, inside the
  5.9 ns margin with its headroom (the rule gives 5.4 ns). The raise to 7.1 ns is not needed on this layout.
- Clock tree clock gate: ``u_mapper.g_slot[7].u_clock_gate`` loses 0.483 ns here and lost 0.501 ns on release 1.0.
  The rule gives 0.9 ns for this layout, so the raise to 1.0 ns is not needed either, but the two layouts differ by
  no more than their ordinary spread, and no cause was changed.
- Clock tree reset: 1.450 ns at ``g_link[3].u_rx_front.rx_index[0]`` breaks the 1.4 ns margin before the raise, so
  the raise to 1.7 ns is still needed (the rule would now give 1.9 ns). The cause is the second slew repair on global
  routes. Its ``repair_design`` sized two buffers of the core reset tree behind the scan-mode mux from ``buf_12`` to
  ``buf_2`` and put three more buffers on this path, which took its recovery slack from 6.88 to 5.97 ns on the
  global-route estimate, after the clock tree stage had been timed. The hold repair that now follows it changed
  nothing on the path.

Other effects
-------------

============================================ ===================== =====================
figure                                       release 1.0           relay
============================================ ===================== =====================
sign-off setup slack, ss                     +3.028 ns             +2.964 ns
sign-off hold slack, ff                      +0.095 ns             +0.076 ns
global routing over the adjusted capacity    713 tracks            1,255 tracks
router violations                            0                     0
wire after detailed routing                  4.88 m                4.95 m
clock tree setup loss, SRAM write            0.611 ns              1.372 ns
============================================ ===================== =====================

The relay registers stand in the south band near x 1,600 um and in the north band near x 2,000 um, where the
egress buffer's write words also run. The worst SRAM write loss after the clock tree is now on
``u_mapper.u_buffer.g_macro[2].write_word[8]`` (1.372 ns, inside the 1.7 ns margin but not its headroom), and the
global routing overflow grew, none of it over the raw capacity.

Not checked
-----------

- One placement seed only. The release figures come from its whole sign-off run, the new ones from the slack check
  alone: DRC, LVS, antenna, routing, electrical, clocks and the rest of sign-off were not run on the new layout, nor
  the views or the correlation check.
- ``make check-floorplan`` (1,477 passed, 0 failed) and ``make equiv`` (equivalent) passed on the new placement.
  ``make early`` was not run.
- The reset tree change of the second slew repair was not mended, and the egress write loss was not traced further.
