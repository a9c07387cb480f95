Release 1.4: sticky loss-of-sync bits by metal only
===================================================

Release 1.4 adds ``STATUS`` bits 15:12 (``SYNC_LOST``), set by each loss of hyperframe sync and cleared by a write of
one, to the routed release 1.3 layout by metal only. The RTL change is ``eco/core_registers.patch`` and the bench
change ``eco/peacock_tb.patch``, both applied by make to copies of ``rtl/`` and ``tb/``, which stay as released. The
change is made by ``flow/peacock/sync_lost_eco.tcl`` on the routed release 1.3 database and judged on its own
configuration, ``signoff/peacock_eco.toml``. ``make eco-signoff`` builds the release 1.3 layout, checks its
``final.def`` against release 1.3's (SHA-256 ``24880e6c4753...``), synthesizes the patched RTL, makes the change and
its views, and runs the sign-off and the own checks that apply to a change by metal only.

The figures below come from the recording run (``make eco-signoff SIGNOFF_ARGS=--record`` in the working tree, on
the layout of commit 77c7069) unless they name the release run, whose layout is the same (section Release run).

The change
----------

For link n the bit's next state is ``loss | (bit & !(status_write & data))``, and a read of ``STATUS`` adds the bit
to bit 12 + n of the response register. The specification (section Release 1.4 change) gives the gates. The change
takes 4 spare registers and 31 spare gates of groups 24, 25, 26 and 46 and the high output of group 46's tie cell.

================= ========== ===== ================== ================================ ========
spare             kind       group place (um)         drives                           farthest
                                                                                       load, um
================= ========== ===== ================== ================================ ========
spare_25_flop_1   sdfrtp_1   25    1,739.7, 1,115.2   ``sync_lost_3``                  20.7
spare_25_nand     nand2_1    25    1,753.5, 1,117.9   ``sync_lost_status_write_n``     3.7
spare_25_inv_1    inv_2      25    1,757.7, 1,117.9   ``sync_lost_status_write``       274.4
spare_25_inv_2    inv_2      25    1,759.0, 1,117.9   ``sync_lost_status_read_n``      254.3
spare_25_oai      o21ai_1    25    1,751.7, 1,117.9   ``sync_lost_3_clear_n``          1.7
spare_25_aoi      a21oi_1    25    1,749.8, 1,117.9   ``sync_lost_3_next_n``           7.0
spare_25_nor      nor2_1     25    1,756.3, 1,117.9   ``sync_lost_3_next``             16.4
spare_25_mux      mux2_1     25    1,740.2, 1,123.4   ``sync_lost_3_response``         96.4
spare_25_xor      xor2_1     25    1,745.7, 1,123.4   ``sync_lost_1_response``         73.1
spare_46_flop_1   sdfrtp_1   46    1,681.8, 1,305.6   ``sync_lost_0``                  46.9
spare_46_nand     nand2_1    46    1,698.8, 1,313.8   ``sync_lost_0_clear_n``          2.9
spare_46_aoi      a21oi_1    46    1,695.1, 1,313.8   ``sync_lost_0_next_n``           3.1
spare_46_xor      xor2_1     46    1,691.4, 1,313.8   ``sync_lost_0_next``             17.2
spare_46_mux      mux2_1     46    1,686.4, 1,313.8   ``sync_lost_0_response``         159.1
spare_46_inv_1    inv_2      46    1,701.5, 1,313.8   ``sync_lost_status_read``        411.9
spare_46_nor      nor2_1     46    1,700.2, 1,313.8   ``sync_lost_2_read``             3.2
spare_46_oai      o21ai_1    46    1,696.9, 1,313.8   ``sync_lost_2_response_n``       5.1
spare_46_inv_2    inv_2      46    1,702.9, 1,313.8   ``sync_lost_2_response``         153.0
spare_46_tie      conb_1     46    1,704.8, 1,313.8   ``spare_46_tie_high``            12.7
spare_24_flop_1   sdfrtp_1   24    1,474.3, 1,115.2   ``sync_lost_1``                  11.4
spare_24_nand     nand2_1    24    1,485.3, 1,120.6   ``sync_lost_1_clear_n``          2.9
spare_24_aoi      a21oi_1    24    1,481.7, 1,120.6   ``sync_lost_1_next_n``           10.4
spare_24_nor      nor2_1     24    1,489.0, 1,117.9   ``sync_lost_1_next``             14.5
spare_24_oai      o21ai_1    24    1,483.5, 1,120.6   ``sync_lost_1_read_n``           9.8
spare_24_inv_2    inv_2      24    1,491.8, 1,117.9   ``sync_lost_1_read``             259.8
spare_24_inv_1    inv_2      24    1,490.4, 1,117.9   ``sync_lost_status_write_24_n``  534.6
spare_24_xor      xor2_1     24    1,478.4, 1,120.6   ``sync_lost_1_scan_a``           7.6
spare_24_mux      mux2_1     24    1,473.4, 1,117.9   ``sync_lost_1_scan_b``           125.0
spare_26_flop_1   sdfrtp_1   26    2,011.6, 1,115.2   ``sync_lost_2``                  10.0
spare_26_nand     nand2_1    26    2,021.7, 1,117.9   ``sync_lost_2_clear_n``          2.9
spare_26_aoi      a21oi_1    26    2,018.0, 1,117.9   ``sync_lost_2_next_n``           5.7
spare_26_nor      nor2_1     26    2,023.1, 1,117.9   ``sync_lost_2_next``             11.3
spare_26_inv_1    inv_2      26    2,025.4, 1,117.9   ``sync_lost_status_write_26``    522.1
spare_26_inv_2    inv_2      26    2,026.8, 1,117.9   ``sync_lost_2_n``                522.9
spare_26_xor      xor2_1     26    2,014.8, 1,117.9   ``sync_lost_2_scan_a``           5.0
spare_26_mux      mux2_1     26    2,010.7, 1,117.9   ``sync_lost_2_scan_b``           133.5
================= ========== ===== ================== ================================ ========

The legs that leave a group are driven by an ``inv_2``: the write decode from group 25 to group 24, from there to
group 26 and from there to group 46; the read decode from group 25 to group 46 and from there to group 24; link 1's
read term from group 24 to group 25; and link 2's complement from group 26 to group 46. The multiplexers drive the
response registers of links 0 and 3 and the delayed scan outputs, and the registers only their own group. Left within
reach of the core registers are the second flip-flop of each group, the ``o21ai_1`` of group 26 and groups 14, 23 and
13 whole.

.. image:: release_14_change.png

The changed area (``make change-picture``), about 1,440 to 2,060 um east and 1,040 to 1,340 um north, with only the
touched nets' wiring shown; the macro row of the north half is at the top.

Nets cut and joined
-------------------

The change touches 71 nets, which sign-off's frozen check counts as rerouted, and no other.

===================================== ==============================================================================
existing net                          change
===================================== ==============================================================================
``_0077_`` to ``_0080_``              request data bits 12 to 15 gain a clear gate input
``net61971``, ``net61972``,           the loss enables of links 0 to 3 gain an ``a21oi_1`` input
``net61958``, ``antnet66892``
``u_core_registers._0201_``,          address 3 and ``writing`` gain the write decode's NAND, the read decode
``_0027_``, ``_0299_``                its inverter
``u_core_registers._0530_``,          the response registers' old next states leave their D pins for the read
``_0600_``, ``_0625_``, ``_0649_``    gates
``_0008_``, ``counters[473]``,        the chain predecessors' outputs drive the new registers' scan inputs instead
``u_link_control.count[0]``,          of their successors'
``_2953_``
``clknet_leaf_79``, ``_95``, ``_24``, the new registers' clock pins
``_5`` (``clk_core``)
``reset0_l1_43050``, ``_43094``,      the new registers' reset pins
``_43106``, ``_43126``
``net44783``, ``net44793``,           the new registers' scan enables
``net49205``, ``net49473``
``spare_24_tie_low`` and of 25, 26,   the used inputs leave the tie nets
46
===================================== ==============================================================================

The 36 new nets are the decodes (``sync_lost_status_*``), each link's ``clear_n``, ``next_n``, ``next``, bit and
response, the read terms of links 1 and 2, the delayed scan outputs of links 1 and 2 and ``spare_46_tie_high``.

Frozen check
------------

============================ ============ =================
figure                       change       goal
============================ ============ =================
cells added                  0            0
cells removed                0            0
cells moved                  0            0
cells resized                0            0
nets rerouted                71           at most 71
base layers, pins, outline   0 changes    unchanged
============================ ============ =================

Routing held every other net as special wiring, and the splice of the touched nets into the release 1.3 DEF found no
difference outside the nets. The detailed route of the touched nets ended with 0 violations and no diode.

Touched paths
-------------

Worst setup slack at the slow corner and hold slack at the fast corner in the functional mode through each touched
net, before and after the change (``make change-paths``, each corner timed in a session of its own on the views'
SPEF); the shift mode gives the same hold figures, and its setup slack is 27 ns larger. The slew is the largest at
the net's pins at the slow corner.

===================================== ================= ================ ===============
net                                   setup func ss, ns hold func ff, ns slew ss, ns
===================================== ================= ================ ===============
``_0008_``                            10.263 -> 10.254  0.155 -> 0.170   0.451 -> 0.456
``_0077_``                            9.466 -> 9.257    0.333 -> 0.413   0.418 -> 0.671
``_0078_``                            10.151 -> 8.742   0.306 -> 0.431   0.356 -> 0.748
``_0079_``                            9.916 -> 8.444    0.286 -> 0.403   0.397 -> 0.762
``_0080_``                            9.907 -> 9.684    0.291 -> 0.356   0.436 -> 0.646
``_2953_``                            4.050 -> 3.749    0.320 -> 0.508   0.296 -> 0.648
``antnet66892``                       9.171 -> 9.099    0.766 -> 0.569   0.040 -> 0.136
``clknet_leaf_24_clk_core``           none -> none      none -> none     0.079 -> 0.161
``clknet_leaf_5_clk_core``            none -> none      none -> none     0.092 -> 0.208
``clknet_leaf_79_clk_core``           none -> none      none -> none     0.132 -> 0.150
``clknet_leaf_95_clk_core``           none -> none      none -> none     0.118 -> 0.146
``g_link[1].u_link_control.count[0]`` 9.262 -> 8.942    0.289 -> 0.357   0.183 -> 0.428
``net44783``                          none -> none      none -> none     0.006 -> 0.006
``net44793``                          none -> none      none -> none     0.005 -> 0.007
``net49205``                          none -> none      none -> none     0.026 -> 0.029
``net49473``                          none -> none      none -> none     0.007 -> 0.011
``net61958``                          9.085 -> 7.891    0.818 -> 0.914   0.386 -> 0.734
``net61971``                          9.422 -> 9.197    0.706 -> 0.535   0.337 -> 0.624
``net61972``                          9.740 -> 8.796    0.570 -> 0.575   0.432 -> 0.497
``reset0_l1_43050``                   8.163 -> 7.414    1.031 -> 1.018   0.276 -> 0.283
``reset0_l1_43094``                   8.155 -> 8.159    1.071 -> 1.070   0.267 -> 0.289
``reset0_l1_43106``                   8.199 -> 8.231    1.027 -> 1.025   0.252 -> 0.259
``reset0_l1_43126``                   8.064 -> 6.869    1.111 -> 1.109   0.261 -> 0.312
``spare_24_tie_low``                  none -> none      none -> none     0.008 -> 0.002
``spare_25_tie_low``                  none -> none      none -> none     0.006 -> 0.001
``spare_26_tie_low``                  none -> none      none -> none     0.005 -> 0.002
``spare_46_tie_high``                 absent -> none    absent -> none   absent -> 0.000
``spare_46_tie_low``                  none -> none      none -> none     0.004 -> 0.001
``sync_lost_0``                       absent -> 9.686   absent -> 0.199  absent -> 0.255
``sync_lost_0_clear_n``               absent -> 4.247   absent -> 0.529  absent -> 0.178
``sync_lost_0_next``                  absent -> 4.247   absent -> 0.400  absent -> 0.232
``sync_lost_0_next_n``                absent -> 4.247   absent -> 0.400  absent -> 0.271
``sync_lost_0_response``              absent -> 3.611   absent -> 0.402  absent -> 0.467
``sync_lost_1``                       absent -> 10.393  absent -> 0.223  absent -> 0.175
``sync_lost_1_clear_n``               absent -> 5.310   absent -> 0.836  absent -> 0.170
``sync_lost_1_next``                  absent -> 5.310   absent -> 0.334  absent -> 0.162
``sync_lost_1_next_n``                absent -> 5.310   absent -> 0.334  absent -> 0.245
``sync_lost_1_read``                  absent -> 4.511   absent -> 0.287  absent -> 0.627
``sync_lost_1_read_n``                absent -> 4.511   absent -> 0.287  absent -> 0.284
``sync_lost_1_response``              absent -> 3.330   absent -> 0.287  absent -> 0.574
``sync_lost_1_scan_a``                absent -> 10.393  absent -> 0.223  absent -> 0.191
``sync_lost_1_scan_b``                absent -> 10.393  absent -> 0.223  absent -> 0.409
``sync_lost_2``                       absent -> 10.600  absent -> 0.042  absent -> 0.212
``sync_lost_2_clear_n``               absent -> 3.124   absent -> 0.913  absent -> 0.177
``sync_lost_2_n``                     absent -> 10.600  absent -> 0.087  absent -> 0.844
``sync_lost_2_next``                  absent -> 3.124   absent -> 0.346  absent -> 0.147
``sync_lost_2_next_n``                absent -> 3.124   absent -> 0.346  absent -> 0.246
``sync_lost_2_read``                  absent -> 6.322   absent -> 0.087  absent -> 0.202
``sync_lost_2_response``              absent -> 3.773   absent -> 0.087  absent -> 0.245
``sync_lost_2_response_n``            absent -> 3.773   absent -> 0.087  absent -> 0.252
``sync_lost_2_scan_a``                absent -> 10.727  absent -> 0.042  absent -> 0.173
``sync_lost_2_scan_b``                absent -> 10.727  absent -> 0.042  absent -> 0.321
``sync_lost_3``                       absent -> 9.923   absent -> 0.297  absent -> 0.209
``sync_lost_3_clear_n``               absent -> 5.938   absent -> 0.490  absent -> 0.200
``sync_lost_3_next``                  absent -> 5.938   absent -> 0.374  absent -> 0.206
``sync_lost_3_next_n``                absent -> 5.938   absent -> 0.374  absent -> 0.404
``sync_lost_3_response``              absent -> 3.147   absent -> 0.302  absent -> 0.295
``sync_lost_status_read``             absent -> 4.511   absent -> 1.227  absent -> 0.637
``sync_lost_status_read_n``           absent -> 4.511   absent -> 0.937  absent -> 0.491
``sync_lost_status_write``            absent -> 3.124   absent -> 0.864  absent -> 0.748
``sync_lost_status_write_24_n``       absent -> 3.124   absent -> 1.316  absent -> 0.987
``sync_lost_status_write_26``         absent -> 3.124   absent -> 1.316  absent -> 0.812
``sync_lost_status_write_n``          absent -> 3.124   absent -> 0.864  absent -> 0.252
``u_core_registers._0027_``           6.011 -> 5.199    0.635 -> 0.661   0.557 -> 0.635
``u_core_registers._0201_``           7.408 -> 3.124    0.660 -> 0.694   0.415 -> 0.588
``u_core_registers._0299_``           7.460 -> 4.511    0.776 -> 0.817   0.263 -> 0.507
``u_core_registers._0530_``           5.077 -> 3.611    0.301 -> 0.676   0.127 -> 0.783
``u_core_registers._0600_``           4.046 -> 3.330    0.383 -> 0.575   0.171 -> 0.277
``u_core_registers._0625_``           4.737 -> 3.773    0.369 -> 0.618   0.163 -> 0.474
``u_core_registers._0649_``           4.476 -> 3.147    0.325 -> 0.568   0.139 -> 0.389
``u_core_registers.counters[473]``    8.286 -> 8.194    0.190 -> 0.251   0.277 -> 0.331
===================================== ================= ================ ===============

``none`` marks a net that no timed path passes (a clock, a scan enable held by the mode, a tie), and ``absent`` a net
that the release 1.3 layout lacks. The worst after the change: setup +3.124 ns through the write decode's nets at
the slow corner, hold +0.042 ns on the delayed scan output of link 2 at the fast corner, and 0.987 ns of slew on
the write decode's leg from group 24 to group 26, which the change script draws on a route of its own (section The
write decode's long leg); the next largest slew is 0.844 ns.

Clock leaves at the typical corner, the largest clock pin slew (limit 150 ps):

=============================== ========== ========= ============================================
leaf                            before, ps after, ps new register
=============================== ========== ========= ============================================
``clknet_leaf_79_clk_core``     79         93        link 3 (group 25)
``clknet_leaf_95_clk_core``     75         93        link 0 (group 46)
``clknet_leaf_24_clk_core``     47         101       link 1 (group 24)
``clknet_leaf_5_clk_core``      56         126       link 2 (group 26)
=============================== ========== ========= ============================================

Scan chains
-----------

===== ======== ====== ====== ===========================================================================
chain clock    before after  new register and its place
===== ======== ====== ====== ===========================================================================
0     clk_core 2,325  2,325
1     clk_core 2,325  2,325
2     clk_core 2,325  2,326  link 1, between ``g_link[1].u_link_control.count[0]`` and ``count[1]``
3     clk_core 2,326  2,329  link 3, between ``response_data[7]`` and ``[6]``; link 0, between
                             ``counters[473]`` and ``response_data[29]``; link 2, between
                             ``g_link[3].u_rx_front.rx_stamp[2]`` and ``u_mapper.tx_payload[1]``
4-7   eth, reg                as before
===== ======== ====== ====== ===========================================================================

The scan shift check of the recording run shifted 320 bits through every chain of the changed netlist intact with
the new lengths, and each new register's scan path meets hold at the fast corner by at least +0.042 ns (link 2,
through its two delay stages), against -0.126 ns on the layout before the stages (design review H1).

Power and cell area
-------------------

========================================= ================ ================
figure (sign-off)                         release 1.3      release 1.4
========================================= ================ ================
power in the workload                     126.53 mW        126.57 mW
cell area, spare cells included           709,050 um2      709,050 um2
wire length                               4,263,070 um     4,270,560 um
setup slack, ss                           +1.995 ns        +1.989 ns
hold slack, ff                            +0.020 ns        +0.020 ns
port skew                                 0.356 ns         0.346 ns
clock pin slew, tt                        145.7 ps         145.7 ps
clock network power                       17.66 mW         17.69 mW
static IR drop                            0.345 %          0.345 %
========================================= ================ ================

The spares were already placed and counted in release 1.3's cell area, so the area is the same to the square
micrometre. The release 1.3 figures are those of its recording run (``runs/signoff.csv``, rows ``peacock``, and its report).
The largest clock pin slew of the block is elsewhere and unchanged; the new registers' pins are at most 126 ps.

Sign-off
--------

The recording run's sign-off log, in short (``make eco-signoff SIGNOFF_ARGS=--record`` at commit 77c7069, the checks in the order that they ended, with their run times)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 114 s
   PASS  crossings    8 of 8 items passed, 120 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  macros       11 of 11 items passed, 193 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   19 of 19 items passed, 205 s
   PASS  corners      12 of 12 items passed, 205 s
   PASS  slack        45 of 45 items passed, 209 s
   PASS  frozen       3 of 3 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 269 s
   PASS  rtl          6 of 6 items passed, 276 s
   PASS  power        5 of 5 items passed, 320 s
   PASS  constrained  19 of 19 items passed, 370 s
   PASS  clocks       22 of 22 items passed, 370 s
   PASS  exceptions   3 of 3 items passed, 370 s
   PASS  sdc          22 of 22 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 381 s
   PASS  ir           2 of 2 items passed, 438 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  lvs          11 of 11 items passed, 716 s
   PASS  drc          3 of 3 items passed, 1202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        15 of 15 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peacock_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every electrical item passed with no pin over its limit at any corner and mode.

The own checks after it, on the changed layout (``make change-checks``)::

   scan shift: PASS, 8 chains
   xprop: PASS, 13924 samples of 9 control outputs, none unknown
   check_outline: PASS
   check-views: pass

Release run
~~~~~~~~~~~

The release run was ``make eco-signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit fb2e80c with ``build/``
empty, on 2026-12-22 from 18:34 to 19:51 UTC (77 minutes). Commit fb2e80c differs from commit 56e0a4f only in
``README.rst``, ``doc/`` and ``runs/``, so it builds the layout of the recording run. The clone's base
``final.def`` is release 1.3's (SHA-256 ``24880e6c4753...``, checked by ``make change-base``), and its changed
``final.def`` has the SHA-256 ``03426039f924...`` of the recording run's. Sign-off's figures equal the recording
run's (its ``record`` item, 21 of 21). The run went in two make calls in the same clone: ``make change-base
change-synth change-views change-ceiling`` built the base layout, the patched synthesis, the change and its views
(20 minutes), then ``make eco-signoff SIGNOFF_ARGS=--release`` found them up to date and ran the sign-off and the
own checks (58 minutes, of which ``drc`` 3,402 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  electrical   19 of 19 items passed, 475 s
   PASS  slack        45 of 45 items passed, 490 s
   PASS  frozen       3 of 3 items passed, 530 s
   PASS  gatesim      24 of 24 items passed, 548 s
   PASS  rtl          6 of 6 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 845 s
   PASS  clocks       22 of 22 items passed, 910 s
   PASS  lvs          11 of 11 items passed, 1994 s
   PASS  drc          3 of 3 items passed, 3402 s
   PASS  goals        15 of 15 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peacock_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks after it on the changed layout::

   scan shift: PASS, 8 chains
   func clk_core setup 2.198 hold 0.129
   shift clk_core setup 17.511 hold 0.129
   xprop: PASS, 13924 samples of 9 control outputs, none unknown
   check_outline: PASS
   check-views: pass

A first release run of the same commit, from a clone in a folder where the locked limits were not at hand, ended ``SIGNOFF PASS
peacock_eco: 30 passed; not applicable: lock, rebuilt, levels, faults`` with the same own checks passing; there the
locked limits could not be compared, so the run above, which compares them, is the release run.

The own checks that do not apply to a change by metal only are the first global route, the correlation of wire
estimates and the stage margins, which judge the flow's own stages (placement, global route, clock tree) that the
change does not run, and the floorplan check, which judges the placed base layout; they stand for the base layout as
in release 1.3. The earlier release run, of commit 8fe37dc with the routed leg at 1.095 ns, ended ``SIGNOFF FAIL
peacock_eco (not signed off): 30 passed; failed: electrical``, that leg being its only failure.

The write decode's long leg
---------------------------

The write decode must reach the clear gates of all four groups and the read decode the reads in groups 25, 46 and
24. On sign-off's extraction an ``inv_2`` keeps a single branch within 1.0 ns up to about 560 um and two branches of
about 260 um each reach 1.13 ns, while a ``nand2_1`` passes the limit at 262 um (1.6 ns). Group 25, the only group
beside the decode, holds two inverters, and the decodes need three branches out of it, so one branch runs through a
far group and back past group 25.

======================================================= ================================= ==========
attempt                                                 over 1.0 ns at the slow corner    worst
======================================================= ================================= ==========
one link a group, decode in group 25 driving all four   16 pins (sign-off ``--only``)     1.6 ns
groups by data, loss and read distance, write decode    5 nets                            1.6 ns
split between groups 25 and 24
reads beside the response registers, the decodes        1 net                             1.12 ns
passed on through the far groups
that leg with the clock trees' wide spacing on met3     1 net                             1.10 ns
and met4, the touched nets routed as if every gcell
had room
======================================================= ================================= ==========

The last of these made the layout of commit 8fe37dc, whose release run (a fresh clone, 83 minutes) ended ``SIGNOFF
FAIL peacock_eco (not signed off): 30 passed; failed: electrical`` on that leg alone, 1.095 ns at the input of group
26's inverter. Further attempts on the routing of the leg were trial runs of the change script, altered
outside the repository, each extracted at the slow corner with sign-off's rules (``flow/lib/extract.tcl``) and timed
with the script of ``make change-paths`` (``flow/lib/net_slack.tcl``). The harness first reproduced commit 8fe37dc's
leg: 735 um of wire, 148 fF and 1.095 ns. The second row was a whole ``make change-layout change-views change-paths``
in the working tree, and the last row is the change script of this release (``make change-paths`` and the views'
slow SPEF).

=============================================================== =========== =========== ==========
attempt on the leg from group 24 to group 26                    wire        C, slow     slew, slow
=============================================================== =========== =========== ==========
commit 8fe37dc: wide spacing on met3 and met4 (reproduced)      735 um      148 fF      1.095 ns
met3 and met4 without the wide spacing                          631 um      155 fF      1.136 ns
the same, the leg routed first and shunning neighbours          598 um      150 fF      not timed
wide spacing, the leg routed first by the detailed router       739 um      140 fF      1.046 ns
searched route of least capacitance as guides, corridor blocked 676 um      142 fF      1.047 ns
the same, the leg routed first, with and without timing         646, 647 um 146, 149 fF not timed
the searched route drawn by the change script (this release)    625.6 um    133.4 fF    0.987 ns
=============================================================== =========== =========== ==========

With the wide spacing the router cannot keep the rule along the crowded band and writes about 320 um of the leg as
default-width taper, most of it on met1 (180 to 250 um), which adds ground capacitance; without it the leg is shorter
and on met3, but runs beside other wires for most of its length. Given the searched route as guides, with every other
free stretch of track in its corridor blocked, the router still left it wherever it found room off the tracks or on
met1 and met2, which the search does not model. On the three extracted trial routes without the wide spacing the
leg's capacitance fits 0.172 fF per um of wire and 0.045 fF per um of another wire on the next track, and by the
slow corner's Liberty table an ``inv_2`` reaches 1.0 ns at about 139 fF (rising, 0.6 ns at its input); on the trials
about 134 fF gave 1.0 ns, at about 6 ps per fF.

The change script therefore draws the leg itself (``flow/peacock/sync_lost_eco.tcl``, section quiet route of the
write decode's long leg):

1. The touched nets are routed once with the leg kept to met3 and met4, as before, and the router must end with no
   violation. The via stacks that this route gives the leg's two pins, from li1 up to met3, are kept.
2. ``flow/lib/quiet_route.py`` reads the release 1.3 DEF without the touched nets and searches the met3 and met4
   tracks between the two stacks' met3 landings for the path of least capacitance by that fit, keeping the least
   spacing from every other shape and room for a via's pads at each turn. It writes the path and a blockage for
   each free track beside it.
3. The script draws the leg along the path as the net's wire, holds it as special wiring, removes the other touched
   nets' wires, blocks the tracks beside the leg (78 in this layout) and routes the other touched nets again, which
   must end with no violation.
4. The blockages are removed, the leg is drawn back as routed wiring, and the router's own check of the whole routed
   design, without routing (``route_violations``), must find no violation; any violation stops the build.

The drawn leg is 625.6 um long and carries 133.4 fF at the slow corner, against the fit's 131 fF for the path, and
its slew is 0.987 ns at the input of group 26's inverter, 13 ps under the limit. Sign-off's electrical check passes
with no pin over the limit at any corner and mode (recording and release runs, section Release run above). No other touched net exceeds
0.844 ns, and the worst setup slack through the change's nets is +3.124 ns, against +3.077 ns on commit 8fe37dc's
layout.

The margin of 13 ps is thin: it rests on sign-off's extraction of a route that the search chose by a fit, and a
layout in which the tracks beside the path are taken before the change would need the search again. The leg could be
avoided only by a third strong driver in group 25: the leg from group 25 to group 24, about as long as one to group
26, carries 87 to 104 fF in the trials, and only an ``inv_2`` drives that within the limit (the ``mux2_1`` and the
``nand2_1`` reach 1.0 ns at about 72 and 63 fF). This was worked through on paper, not laid out: group 25's eight
gates make the write decode, the two inverter legs, link 3's next state (three gates), its read and the combining
gate of link 1's read, and the multiplexer and the ``nand2_1``, the strongest gates after the inverters, each hold
one of these. Every rearrangement worked (the read decode on the multiplexer, the write decode on the multiplexer
with link 3's next state on the ``a21oi_1`` and a multiplexer, a relay of the write decode through group 46, link
1's read finished in group 25) needs nine of these functions in group 25 or in group 46, which beside its own link
carries the read decode on to group 24 and link 2's read. The specification therefore corrects the spare budget for
the next layout: three inverters and two each of ``a21oi_1`` and ``mux2_1`` a group.

Failed or unchecked
-------------------

- The slew of the drawn write decode leg, 0.987 ns, is 13 ps under the limit (section The write decode's long leg).
- The recording run failed the gate-level line-errors run from one random start (11 code errors on link 0 against
  5 to 10), because the bench patch's own reads before the line errors moved the injected errors against the stream.
  The reads were taken out of the patch (commit ff1494f) and the check rides on the loop's reads; the recording
  run of commit 56e0a4f and the release run (section Release run) ran the mended patch, and their ``gatesim`` passed.
- The released bench's range of 5 to 10 code errors for five injected ones is therefore tight against the stream's
  alignment; the bench is locked and was not changed.
- The first global route, the correlation and the stage margins judge the flow's own stages, which a change by metal
  only does not run, and were not run on the change; they stand for the base layout as in release 1.3.
- The ``clk_core`` chains differ by up to 4 registers after the change (design review H4).
- The project's floorplan check runs on the placed base layout and was not run on the changed layout.
