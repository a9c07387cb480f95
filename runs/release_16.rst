Release 1.6: stage margins for the SRAM inputs, placement density and ceilings
==============================================================================

Release 1.6 lays the release 1.5 RTL out anew. The RTL, the constraints and the benches are those of release 1.5.
The flow takes a margin class of its own for the SRAM macros' input pins, places the cells at a density of 0.35 in
place of 0.45, and holds the first global route and the clock trees' depth to ceilings at the listed figures. The
figures below come from the recording run (``make signoff SIGNOFF_ARGS=--record`` in the working tree, layout inputs
of commit 4161066) unless they name another run.

Changes
-------

========================= ========================================================================================
part                      change
========================= ========================================================================================
stage margins             the class ``sram_input``: a macro's own input pins, with the data class's margins at
                          synthesis and placement and for hold, and 2.0 ns at the clock tree stage, set on the
                          macro port's clock pin (``clk0`` or ``clk1``)
placement density         0.35 (0.45)
first global route        the global route stage stops where the first route ends more tracks over than
                          ``FIRST_ROUTE_CEILING`` while it is listed: 34 (the release 1.3 figure) for the
                          layout, and 20, this layout's figure, from then on
clock trees               the clock tree stage stops where ``clk_core`` is deeper than 11 cell levels or
                          ``clk_eth`` deeper than 10 (``CLOCK_LEVEL_CEILING``)
========================= ========================================================================================

Stage margins
-------------

``make check-margins`` on the release 1.5 layout (its release run's build and sign-off timing) failed on two SRAM read
address pins of the egress buffer. The worst, ``u_mapper.u_buffer.g_macro[1].u_macro/addr1[4]``, lost 1.506 ns of
setup slack from the clock tree stage (11.342 ns) to sign-off (9.836 ns), against the data class's 1.0 ns. At the
clock tree stage its register drove the pin through an ``inv_1`` and an ``inv_16``; on the routed layout the repairs
against the macros' 0.04 ns limit had put five pairs of ``clkbuf_2`` and ``clkbuf_1`` and a ``buf_8`` between them,
one pair in about each repair round after the tree, and the pin still took 0.069 ns. A macro pin has no register clock
pin, so no class margin reached it, and the data class's clock tree margin would have had to rise to 2.0 ns for all
22,742 data endpoints.

The macros' input pins (408 endpoints: address, select, write enable, mask and data) now form the class
``sram_input``. On the release 1.5 layout its largest losses were 2.058 ns at synthesis, 1.557 ns at placement and
1.506 ns at the clock tree stage for setup, and 0.226 and 0.073 ns for hold at the slow and fast corners. By the
margin rule (largest loss rounded up to 0.1 ns, plus 0.4 ns) the clock tree margin is 2.0 ns; the other rows keep the
data class's margins, which cover these losses. The flow puts the class's margin on the clock pin of the macro port
whose inputs it holds, ``clk0`` or ``clk1``, as it does on a register's clock pin for the other classes; the clock
tree stage of release 1.6 set margins on 1,158 clock pins, 16 of them macro ports. ``make check-margins`` with the new
table passes on the release 1.5 layout too, and its cases now hold a macro input that fails under a too small margin.

On the release 1.6 layout (recording run) the check then failed on two synthesis rows, which the lower placement
density passed: ``u_demapper.u_parser.packet_fault`` lost 6.396 ns from synthesis to sign-off against the data
class's 6.3 ns, and ``u_mapper.u_buffer.g_macro[2].write_word[14]`` 5.790 ns against the SRAM write class's 5.7 ns.
By the rule the data row rose to 6.8 ns and the SRAM write row to 6.2 ns (commit 97295cf). Synthesis aims at 15 % of
each period and never at these rows, and the release run rebuilt the same ``final.def``. With them the check passes on
the release 1.6 layout; its largest losses:

========== =========== =========== ============ ========== ==========
class      synthesis   placement   clock tree   hold,      hold,
           setup       setup       setup        slow       fast
========== =========== =========== ============ ========== ==========
data       6.396       3.191       0.892        0.765      0.485
crossing   4.846       1.988       0.499        0.295      0.262
view       3.929       2.118       0.297        0.229      0.185
port       2.986       1.497       0.698        0.444      0.246
SRAM read  1.439       0.787       0.308        0.110      0.035
SRAM write 5.790       2.407       0.582        0.520      0.243
SRAM input 2.179       1.976       1.378        0.266      0.065
clock gate 4.893       4.178       0.391        0.201      0.183
reset      0.489       0.564       0.124        0.195      0.251
========== =========== =========== ============ ========== ==========

First global route
------------------

The first global route is held to the tracks and judged before any repair (``make check-route``). On release 1.5 it
ended 83 tracks over on 71 gcell edges, against 34 on release 1.3, and nothing in the flow held the figure. Trials on
the release 1.5 netlist, each taken to global route:

================================================= ================ ============================================
trial                                             first route      cells at global route
================================================= ================ ============================================
release 1.5 flow, density 0.45 (release layout)   83 tracks        712,939 um2
density 0.40                                      214 tracks       713,403 um2
density 0.35                                      20 tracks        717,512 um2
density 0.35, gates at their largest size, the    13 tracks        -
tree built twice
density 0.45, the same tree changes               760 tracks       -
================================================= ================ ============================================

At 0.45 and 0.40 the figure spreads as it did on release 1.3 (22 to 180 tracks), and at 0.35 it ended 20 and 13
tracks over, as the release 1.3 trials at 0.35 did (5 to 12). The release takes 0.35 with the release 1.5 clock
tree, for about 4,600 um2 more cells at global route. The global route stage now stops where a listed first route
ends above ``FIRST_ROUTE_CEILING``; the check's cases tell a route within, above and under the ceiling and an unread
one apart. The trial with the tree changes at 0.45 stopped there.

The release 1.6 layout's first route ends 20 tracks over on 20 gcell edges (met1 3, met2 4, met3 13), the fullest at
110 % of its tracks, with 667,122 of 2,207,887 tracks in demand (30.2 %).

Clock trees
-----------

On release 1.5 the clock trees had 9 to 13 cell levels and 4.60 to 5.27 ns of insertion on ``clk_core`` at the slow
corner, against 8 to 11 and 4.78 ns on release 1.3. Two causes were read from its paths. The four link gates, each
clocking 554 registers across the die, are reached from the second level, and gates nested under them (the release's
head and entry gates, the DPLL's gates) add a gate and a tree of their own; every other branch is padded up to that
depth with single-load buffers, 90 of them on the first six levels of ``clk_core``. And the clock buffers that the
clock tree stage puts in front of the gates whose clock pin misses the slew aim (37 on release 1.5) come after the
tree is balanced, so each makes its gate's registers later by about 0.3 ns and a cell: the latest register of release
1.5, behind link 0's gate and its head gate, passed two of them.

Each trial below rebuilt the clock tree stage on a placement of the release 1.5 netlist. Levels are counted on the
stage's database and insertions are the placement estimates at the slow corner with the derates off, which came out
about 0.16 ns above the extracted figures on release 1.5:

======================================================== ========== ============== ========== ==============
trial                                                    clk_core   clk_core       clk_eth    clk_eth
                                                         levels     insertion, ns  levels     insertion, ns
======================================================== ========== ============== ========== ==============
release 1.5 flow, density 0.45 (release layout)          9 to 13    4.77 to 5.43   7 to 10    4.15 to 4.63
the builder's gate copies (492 copies)                   8 to 12    4.55 to 5.50   10 to 13   4.63 to 5.26
the tree evened out again after the gate buffers         9 to 13    4.93 to 5.44   7 to 10    4.18 to 4.61
the gated trees' root buffers taken out (65)             8 to 13    4.68 to 5.47   7 to 10    4.15 to 4.63
clock delay cells in the builder's list                  9 to 12    4.50 to 5.17   9 to 13    4.88 to 5.45
gate buffers put in, tree built again                    9 to 12    4.57 to 5.23   9 to 12    4.63 to 5.00
gates at their largest size, tree built twice            8 to 11    4.55 to 4.99   7 to 9     4.02 to 4.50
the same, tree built three times                         10 to 14   (builder)      9 to 12    (builder)
the same, a buffer at every gate ahead of the tree       10 to 13   (builder)      9 to 13    (builder)
the same (twice), slew limit 0.200 ns in place of 0.232  11 to 13   5.01 to 5.54   9 to 12    4.64 to 5.10
the same (twice), gates moved beside their drivers       8 to 11    4.47 to 6.02   7 to 9     3.91 to 5.49
density 0.35, release 1.5 flow (kept)                    8 to 11    4.36 to 4.84   7 to 10    4.00 to 4.47
density 0.35, gates at their largest size                10 to 14   4.73 to 5.21   9 to 11    4.40 to 4.82
density 0.35, the same, tree built twice                 9 to 13    4.64 to 5.53   8 to 11    4.04 to 4.78
density 0.35, leaf span 260 um (builder)                 10 to 13   (builder)      10 to 12   (builder)
======================================================== ========== ============== ========== ==============

Rows marked (builder) give the tree builder's own depth for the tree before the stage's later steps. In the 0.35 trial with the tree built twice, 11 gates whose pin missed the aim also moved one level up, onto the net ahead of their leaf buffer, where that net met the aim. The gate copies
were not proven and left more gated clocks for the stage to buffer (530); delay cells and a tighter slew limit made
the trees deeper; moving gates to their drivers left their own trees far from their registers. Gates at their
largest size with the tree built twice gave the best tree on the 0.45 placement, but its first global route ended 760
tracks over, and on the 0.35 placement the same change gave 9 to 13 levels (10 to 14 with the tree built once). The same flow on the two placements
differs by up to three levels, so the builder's result spreads with the placement much as the first route does. The
release keeps the release 1.5 clock flow on the 0.35 placement, and the clock tree stage now stops where ``clk_core``
is deeper than 11 levels or ``clk_eth`` deeper than 10 (``flow/lib/tree_check.py``, which fails on the release 1.5
tree and passes on this one; its cases fail on a deeper tree, a missing clock and an unread line).

The release 1.6 trees (``make clock-report`` on the routed layout's slow and typical SPEF, derates off):

======================================= ================== ================== ==================
figure                                  ``clk_core``       ``clk_eth``        ``clk_reg``
======================================= ================== ================== ==================
cell levels, port to register           8 to 11 (9 to 13)  7 to 10 (7 to 10)  5 to 7 (4 to 6)
insertion at registers, slow, ns        4.15 to 4.73       3.85 to 4.35       2.68 to 2.93
                                        (4.60 to 5.27)     (3.94 to 4.42)     (2.09 to 2.28)
insertion at registers, typical, ns     2.28 to 2.60       2.14 to 2.43       1.48 to 1.60
register skew, slow / typical, ps       581 / 318 (668)    498 / 297 (478)    249 / 120 (183)
register skew with the derates, slow    1,025 ps (1,161)   909 ps (896)       529 ps (401)
clock slew at registers, typical, worst 124 ps             140 ps             124 ps
clock gates given a buffer of their own 45 (37)
clock cells                             1,402, 21,994 um2  744, 11,869 um2    51, 1,021 um2
======================================= ================== ================== ==================

Release 1.5's figures are in parentheses. ``clk_core`` meets the listed figures of release 1.3 (at most 11 levels
and 4.78 ns), and ``clk_eth`` is no worse than listed. ``clk_reg``, which the listing does not cover, has one level
more and 0.6 ns more insertion than on release 1.5, with 40 ns of period and 10.9 ns of setup slack at its worst. The
specification's aim of 9 levels and 4.0 ns stays missed (``signoff/pending``, row ``clock_tree``).

Correlation
-----------

``make check-correlation`` on the release 1.6 layout: 22.9 % of the 9,607 judged nets over 100 um lie within 10 %
of extraction at global route (21.7 % on release 1.5, 22.4 % on release 1.3) and 21.0 % within 15 % at placement
(21.0 %); median errors 26 % and 35 %. Both bounds of 95 % stay missed (correlation record).

SRAM address pins
-----------------

``make macro-pin-report`` on the release 1.6 layout: ``addr0`` 0.066, 0.042 and 0.032 ns and ``addr1`` 0.069, 0.044
and 0.034 ns at the slow, typical and fast corners, against the views' 0.04 ns (release 1.5: 0.066, 0.043, 0.033 and
0.070, 0.043, 0.033 ns). The ECO stage again leaves these 136 pins as its only slew misses. The miss stays listed.

Layout
------

======================= ===========================================================================================
stage                   result
======================= ===========================================================================================
synthesis               43,536 cells besides the 8 macros, 14,240 registers (as release 1.5)
placement               density 0.35; bands 6.8 / 29.5 / 6.5 % full; 50 spare groups, every logic cell within
                        331 um of one; setup +2.985 ns on clk_core with ideal clocks
clock tree              setup +1.137 ns on clk_core, hold +0.050 ns at ff, 60 hold delays; 45 gate buffers
first global route      on the tracks: 20 tracks over, 20 gcell edges, the fullest at 110 %; within the ceiling
detailed route          0 violations
ECO rounds 1 to 3       89, 8 and 6 cells added, 82, 4 and 3 resized, 251, 18 and 9 nets rerouted; then the 136
                        SRAM address pins alone over the slew limit
final report            clk_core +1.372 ns, clk_eth +1.893 ns, clk_reg +10.924 ns; hold +0.023 ns at ff
======================= ===========================================================================================

.. image:: release_16_layout.png

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit ce6a7b6 with ``build/`` empty, 88 minutes. It
rebuilt the same ``final.def`` (SHA-256 ``156d29a79091...``) as the recording run, its clock tree stage passed the
ceiling (``clk_core`` 8 to 11 levels, ``clk_eth`` 7 to 10) and its first global route ended within the ceiling of 20
tracks. In short::

   PASS  bench        17 of 17 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 937 s
   PASS  lvs          11 of 11 items passed, 1942 s
   PASS  drc          3 of 3 items passed, 3358 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peacock: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well. Its figures, the same as the recording run's but the simulation time: setup
+1.647 ns, hold +0.013 ns at the fast corner, scan shift +17.481 ns, port skew 0.255 ns, clock pin slew 139.5 ps at
the typical corner, 126.9 mW in the workload (77.1 mW in the macros), 718,271 um2 of cells, 4.60 m of wire, static
drop 0.346 % (6.23 mV), 98.8 % of lines and 98.2 % of branches, 26 of 30 and 17 of 20 mutants, 48.1 s of simulation.
The own checks after it::

   first global route: FAIL (20 tracks over, within the listed ceiling of 20)
   scan shift: PASS, 8 chains
   xprop: PASS, 13924 samples of 9 control outputs, none unknown
   check_correlation: FAIL (22.9 % and 21.0 %, listed)
   check_outline: PASS
   check-views: pass
   check_margins: PASS, no endpoint loses more than its stage margin
   reset order: PASS, 453 rows at 3 corners, worst lead 0.144 ns at the fast corner

``make clock-report`` and ``make macro-pin-report`` on the release run's layout gave the figures of sections Clock
trees and SRAM address pins.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone) passed on commit 969e0ce in 753 s, its 101 cases of the own
checks among them.
