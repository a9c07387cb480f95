Release 1.7: a ceiling on the clock trees' insertion
====================================================

Release 1.7 is the release 1.6 layout with two clock buffers of ``clk_eth`` at a larger size. The RTL, the
constraints, the benches and every layout stage up to detailed routing are those of release 1.6, and the flow's runs
rebuild the release 1.6 route (``route.def`` the same). The flow now holds the clock trees' latest register arrival
at the slow corner to the listed figures, as it held only their cell levels before. The figures below come from the
recording run (``make signoff SIGNOFF_ARGS=--record`` in the working tree, layout inputs of commit 94670ce) unless
they name another run.

The miss
--------

The specification aims ``clk_core`` and ``clk_eth`` at 9 cell levels and 4.0 ns of insertion at the slow corner, and
the project lists the miss with the release 1.3 figures as ceilings: ``clk_core`` up to 11 levels and 4.78 ns,
``clk_eth`` up to 11 levels and 4.33 ns. ``make clock-report`` on the release 1.6 layout, rebuilt from a clean
checkout of commit 00a915c (``final.def`` SHA-256 ``156d29a79091...``), gave ``clk_eth`` 7 to 10 levels and 3.852 to
4.351 ns, past its figure; ``make check-clock-tree`` on that layout::

   clk_core     9309 registers at 8 to 11 cell levels, latest 4.7270 ns: levels within the listed 11, insertion within the listed 4.780 ns
   clk_eth      4648 registers at 7 to 10 cell levels, latest 4.3508 ns: levels within the listed 10, insertion FAIL, above the listed 4.330 ns
   clk_reg       283 registers at 5 to 7 cell levels, latest 2.9273 ns: levels not held, insertion not held
   tree_check: FAIL, 1 figures of the clock trees above their listed ceilings

The late registers lie on two branches. The 7 read address registers of ``u_mapper.u_buffer.g_macro[0]`` (7 levels,
up to 4.351 ns) hang on a ``clkbuf_16`` leaf with 580 um of routed wire, fed by ``clkbuf_5_10__f_clk_eth``, a
``clkbuf_8`` on 583 um of wire, itself fed over 1,616 um with 0.445 ns of slew. 18 ``meta_bank`` registers of
``u_demapper.g_link[0].u_link.g_slot[3]`` (9 levels, up to 4.338 ns) sit behind that slot's gate and a ``clkbuf_4``,
``clkbuf_2_1_0_u_demapper_g_link_0__u_link__0040_``, that drives a ``clkbuf_16`` 5 um away. On placement estimates
the tree stage had the same address registers at 4.056 ns and the whole clock at 4.260 ns at the latest: the routed
arrivals of ``clk_eth`` came out 0.050 ns later than the estimates on the mean, and up to 0.295 ns later on the
address branch (each register's arrival on the release 1.6 ``cts.odb`` with placement estimates against the routed
layout with the views' slow SPEF, derates off). The clock tree stage held only the cell levels, so nothing stopped a tree that was shallow enough but
late.

The change
----------

========================= ========================================================================================
part                      change
========================= ========================================================================================
ceiling                   ``CLOCK_INSERTION_CEILING`` in the block: ``clk_core`` 4.78 ns, ``clk_eth`` 4.33 ns at
                          the slow corner, derates off
clock tree stage          ``tree_levels.tcl`` also reads the latest register arrival on placement estimates, and
                          ``tree_check.py`` stops the stage above either ceiling (levels or insertion)
ECO stage                 each round counts the registers of each held clock later than its ceiling less
                          ``clock_insertion_margin`` (0.01 ns) on the extractor's parasitics; where any is late,
                          each clock buffer on the latest register's path tries its next larger size in the timer,
                          the best is kept, move by move, and hold is repaired in the same round
own check                 ``make check-clock-tree`` holds the routed layout to both ceilings from the slow
                          figures of ``make clock-report``, among the own checks of ``make signoff``
========================= ========================================================================================

The repair sizes up buffers only. A tree that no single buffer size on its latest path brings within the target is
left as it is, the round logs it, and ``make check-clock-tree`` fails on the layout.

On this layout the clock tree stage read ``clk_core`` at 4.605 ns and ``clk_eth`` at 4.260 ns on estimates, within
the ceilings. The ECO stage's first round found 53 ``clk_eth`` registers later than 4.32 ns (latest 4.3503 ns on the
route before repair) and made two moves:

=================================================== ============ ============= ===============================
clock buffer                                        before       after         latest ``clk_eth`` arrival
=================================================== ============ ============= ===============================
``clkbuf_5_10__f_clk_eth``                          ``clkbuf_8`` ``clkbuf_16`` 4.3503 to 4.3374 ns
``clkbuf_2_1_0_u_demapper_g_link_0__u_link__0040_`` ``clkbuf_4`` ``clkbuf_8``  4.3374 to 4.3106 ns
=================================================== ============ ============= ===============================

Both kept their places. Rounds 2 to 4 read ``clk_eth`` at 4.3106 ns and ``clk_core`` at 4.7270 ns. The rounds
otherwise did what they did on release 1.6: 89, 8 and 6 cells added, 84 (82 and the two clock buffers), 4 and 3
resized, 254, 18 and 9 nets rerouted, and the 136 SRAM address pins left alone over the slew limit in round 4. Hold
at the fast corner stayed at +0.015 ns in every round, so the hold repair that follows the clock repair changed
nothing.

Clock trees
-----------

``make clock-report`` on the release 1.7 layout (routed database and the views' slow and typical SPEF, derates off):

======================================= ================== ================== ==================
figure                                  ``clk_core``       ``clk_eth``        ``clk_reg``
======================================= ================== ================== ==================
cell levels, port to register           8 to 11            7 to 10            5 to 7
insertion at registers, slow, ns        4.146 to 4.727     3.852 to 4.311     2.678 to 2.927
                                                           (3.852 to 4.351)
insertion at registers, typical, ns     2.284 to 2.602     2.135 to 2.377     1.481 to 1.602
                                                           (2.135 to 2.432)
register skew, slow / typical, ps       581 / 318          458 / 242          249 / 120
                                                           (498 / 297)
register skew with the derates, slow    1,025 ps           866 ps (909)       529 ps
clock slew at registers, typical, worst 124 ps             140 ps             124 ps
clock cells                             1,402, 21,994 um2  744, 11,886 um2    51, 1,021 um2
                                                           (11,869 um2)
======================================= ================== ================== ==================

Release 1.6's figures are in parentheses where they differ. ``clk_eth`` is back within its listed 4.33 ns, and
``clk_core`` stays within 11 levels and 4.78 ns. ``make check-clock-tree``::

   clk_core     9309 registers at 8 to 11 cell levels, latest 4.7270 ns: levels within the listed 11, insertion within the listed 4.780 ns
   clk_eth      4648 registers at 7 to 10 cell levels, latest 4.3106 ns: levels within the listed 10, insertion within the listed 4.330 ns
   clk_reg       283 registers at 5 to 7 cell levels, latest 2.9273 ns: levels not held, insertion not held
   tree_check: PASS, every held clock tree within its listed ceilings

The mean arrival of ``clk_eth`` at its port registers, which the integration notes give, is 4.106, 2.265 and 1.484 ns
at the slow, typical and fast corners (sign-off figures; 4.107, 2.265 and 1.484 ns on release 1.6), and those of
``clk_core`` and ``clk_reg`` are unchanged. The specification's aim of 9 levels and 4.0 ns stays missed (``signoff/pending``, row
``clock_tree``).

Other listed misses
-------------------

========================================== ========================== ==========================
figure                                     release 1.6                release 1.7
========================================== ========================== ==========================
first global route, tracks over            20                         20 (the same route)
correlation, global route / placement      22.9 % / 21.0 %            22.9 % / 21.0 %
SRAM address pins, slow / typical / fast   0.069 / 0.044 / 0.034 ns   0.069 / 0.044 / 0.034 ns
========================================== ========================== ==========================

``make check-correlation``, ``make check-route`` and ``make macro-pin-report`` on the release 1.7 layout. The
correlation judges the same 9,607 nets; 27 changed nets are shown apart, as on release 1.6.

.. image:: release_17_layout.png

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit df3873f with ``build/`` empty, 44 minutes. It
rebuilt the same ``final.def`` (SHA-256 ``bb11e1fd95f8...``) as the recording run, with the release 1.6 route before
the ECO stage; its clock tree stage passed both ceilings on estimates (``clk_core`` 8 to 11 levels and 4.6054 ns,
``clk_eth`` 7 to 10 levels and 4.2598 ns), its first global route ended within the ceiling of 20 tracks, and its ECO
stage made the same two moves. In short::

   PASS  bench        17 of 17 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  lvs          11 of 11 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peacock: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well. Its figures, the same as the recording run's but the simulation time: setup
+1.647 ns, hold +0.013 ns at the fast corner (+0.0128 ns), scan shift +17.481 ns, port skew 0.255 ns, clock pin
slew 139.0 ps at the typical corner, 126.9 mW in the workload (77.1 mW in the macros), 718,289 um2 of cells (18 um2
more than release 1.6, the two larger clock buffers), 4.60 m of wire, static drop 0.346 % (6.23 mV), 98.8 % of lines
and 98.2 % of branches, 26 of 30 and 17 of 20 mutants, 26.1 s of simulation. The own checks after it::

   first global route: FAIL (20 tracks over, within the listed ceiling of 20)
   scan shift: PASS, 8 chains
   xprop: PASS, 13924 samples of 9 control outputs, none unknown
   check_correlation: FAIL (22.9 % and 21.0 %, listed)
   check_outline: PASS
   check-views: pass
   check_margins: PASS, no endpoint loses more than its stage margin
   reset order: PASS, 453 rows at 3 corners, worst lead 0.144 ns at the fast corner
   tree_check: PASS, every held clock tree within its listed ceilings (clk_eth latest 4.3106 ns)

``make clock-report`` and ``make macro-pin-report`` on the release run's layout gave the figures of sections Clock
trees and Other listed misses. ``make views`` took 2 minutes 47 s after the GDS merge, of which extraction took 34
to 35 s a corner (from the times of the files it wrote).

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone) passed on commit df3873f in 424 s, its 108 cases of the own
checks and model tests among them.
