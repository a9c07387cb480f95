Release 1.5: fixes of release 1.4 in a new layout
=================================================

Release 1.5 lays the block out anew from RTL that holds release 1.4's ``SYNC_LOST`` bits and the fixes of the faults
that release 1.4 showed at its ports (design review, section Faults of release 1.4). The same layout takes the
technology set-up that keeps the kit's SRAM pin limit, the spare groups with the budget that the release 1.4 change
called for, and the reset order check. The release 1.4 change by metal only stays in ``eco/`` and runs at commit
db5e9ad. The figures below come from the recording run (``make signoff SIGNOFF_ARGS=--record`` in the working tree,
layout inputs of commit e482522) unless they name another run.

Changes
-------

========================= ========================================================================================
part                      change
========================= ========================================================================================
``core_registers.sv``     release 1.4's patch taken into the RTL
``release_link.sv``       the move from search to armed excludes a discard in the same cycle, and a commit
                          excludes a stop
``decoder_8b10b.sv``      the running disparity is set after every sub-block, valid or not (IEEE 802.3 clause 36)
``rx_front.sv``           a misplaced comma is marked on the pair in which it starts, and the loss at the 16th
                          code error clears the sync tag of every younger word
``demapper_link.sv``      a miss within ``QUEUE_DEPTH`` of the one before in either direction advances the
                          reacquire count, and a repeat holds it
top-level bench           ``tb/patches``: the ``SYNC_LOST`` checks of release 1.4, and an invalid 3b/4b block of
                          its own sign in the line_errors run
technology set-up         the kit's SRAM Liberty as it stands, with its 0.04 ns limit on the address and mask pins
clock stage               the register behind each macro clock port traced through the repair buffers in front of
                          its address pins
spare groups              3 ``inv_2``, 2 ``mux2_1`` and 2 ``a21oi_1`` in each group (14 cells, 131.4 um2)
own checks                ``make check-reset-order`` in ``make signoff``, ``make macro-pin-report``
========================= ========================================================================================

Each RTL fix has unit-bench cases that fail on the release 1.4 RTL (commit 519158d) and pass on release 1.5
(verification record, section Unit benches):

===================== ============================================== =============================================
bench                 release 1.4 RTL                                release 1.5 RTL
===================== ============================================== =============================================
``release_link_tb``   late first payload 14 of 61 trials failed,     ``release_link_tb PASS, 3125 payloads, 353
                      next lost 12 of 61, after a core reset 13 of   starts``
                      61, after an Ethernet reset 8 of 61, reacquire
                      around a commit 1 of 41; FAIL, 3637 errors
``line_code_tb``      FAIL, 328 of 136,202 checks                    PASS, 136,202 checks
``rx_front_tb``       FAIL, 206 failures: 23 errors for 16 invalid   PASS: 16 for 16, 180 for 180, 256 = 16 x 16
                      5b/6b blocks, 317 for 180 stray commas, every
                      16th-error case 2 to 4 pairs late
``demapper_tb``       FAIL, 5 of 2,110 checks, among them no         PASS, 2,810 checks
                      reacquire in 40 payloads of the reordered
                      restart
===================== ============================================== =============================================

With the mark of a misplaced comma held at 0 while the link runs, which the mutant draw leaves alive at the top
level, ``rx_front_tb`` fails its split-comma cases with 180 errors. The reference model and the slot model take the
new reacquire rule, and ``make model`` finds no error in any model (model checking record).

The top-level bench
-------------------

With the decoder set to clause 36, the locked bench's line_errors run failed on the merged RTL: link 0 counted 11
errors after two invalid 3b/4b blocks against exactly 10, and link 2 counted 6 against 5. Its injection replaced a
balanced block by 0000 first, and after a positive 5b/6b block the decoder then sets the disparity negative while the
transmitter stays positive, so a later pair is in error too. A first patch took 0000 after a negative block and 1111
after a positive one. The run then passed, but those blocks are also disparity errors, and the mutant draw caught 25
of 30 (83.3 %, bar 85 %), with the decoder's invalid 3b/4b check (``decoder_8b10b.sv:128``) among the survivors. The
patch now replaces an unbalanced block by 1111 or 0000 of its own sign, which keeps the line's disparity and leaves
the invalid code as the only fault, and the draw catches 26 of 30.

SRAM address pins
-----------------

The technology set-up no longer removes the SRAM views' 0.04 ns limit, so every stage repairs the address pins
against it and sign-off holds them to the constraints' 1.0 ns as listed macro pins. The limit is not met at the slow
and typical corners (``make macro-pin-report`` on the release layout; the recording layout gave the same but 0.069 ns
on ``addr1`` at the slow corner):

======= ============ ============ ============
bus     slow         typical      fast
======= ============ ============ ============
addr0   0.066 ns     0.043 ns     0.033 ns
addr1   0.070 ns     0.043 ns     0.033 ns
wmask0  0.001 ns     0.001 ns     0.001 ns
======= ============ ============ ============

The mask pins are tied. At the slow corner only a ``clkinv_16`` comes under 0.04 ns, into the pin's 6.9 fF and about
15 um of wire from an input under 0.1 ns, and no buffer does (0.050 ns for a ``buf_16`` into 10 fF). A trial put a
``clkinv_8`` and a ``clkinv_16`` between each of the 136 address registers and its pin, the larger inverter across
from the pin, before repair in placement. After legalization the large inverters stood up to 37 um from their pins and
took inputs of 0.10 to 0.15 ns, and the pins reached 0.052 to 0.064 ns at the slow corner on placement estimates,
against 0.060 to 0.075 ns for the repair alone, for about 6,000 um2 of cells. The trial was not kept, and the miss
is listed (``signoff/pending``, row ``sram_pin_slew``). The ECO stage leaves these 136 pins as its only slew misses.

Before the limit was kept, the address pins were held only to the constraints' 1.0 ns. The first layout with the
kit's limit, the release 1.4 RTL laid out through the ECO stage (run sram_limit), gave 0.065 and 0.068 ns at the slow
corner, 0.042 and 0.044 ns at the typical one and 0.032 and 0.033 ns at the fast one, and its placement took 508
cells and about 3,500 um2 more than the same placement against 1.0 ns. That layout needed the clock stage's change,
because the register beside each macro clock port no longer drove its address pin straight.

Reset order
-----------

``make check-reset-order`` measures, at each corner on the routed layout's extracted parasitics with sign-off's
derates, the lead of each peer view's fall over each synchronizer first stage whose toggle the same reset clears
(specification, section Crossings). All 453 rows (151 first stages at each corner) lead on the release layout:

=========== ================= ====== ======== ======== ======== =====================================================
port        view              stages slow     typical  fast     first stage of the smallest lead, slow
=========== ================= ====== ======== ======== ======== =====================================================
rst_core_n  u_eth_core_view   70     1.409    0.768    0.540    u_mapper.u_stream.u_filled_sync.stage1[7]
rst_core_n  u_reg_core_view   2      1.782    0.952    0.665    u_reg_port.u_core_response.u_request_sync.stage1
rst_eth_n   u_core_eth_view   73     0.144    0.035    0.073    g_link[0].u_release.u_data_filled_sync.stage1[0]
rst_eth_n   u_reg_eth_view    2      1.787    0.992    0.688    u_reg_port.u_eth_request.u_acknowledge_sync.stage1
rst_reg_n   u_core_reg_view   2      1.145    0.563    0.370    u_reg_port.u_core_response.u_acknowledge_sync.stage1
rst_reg_n   u_eth_reg_view    2      0.438    0.168    0.121    u_reg_port.u_eth_response.u_acknowledge_sync.stage1
=========== ================= ====== ======== ======== ======== =====================================================

Leads are in ns, the smallest over each view's first stages at each corner. The smallest of all, 0.035 ns at the
typical corner, is at the core side's synchronizer of link 0's data slot filled toggle
(``g_link[0].u_release.u_data_filled_sync.stage1[0]``), whose toggle the Ethernet reset clears. The recording layout
gave 0.104 ns at worst (fast corner, register domain) and the sram_limit layout 0.316 ns, so the lead is small and
moves by layout. The check failed, as it must, on a
copy of a placed database with ``u_core_reg_view``'s first flop moved to the far corner of the die (leads of -6.561,
-4.172 and -3.140 ns) and with the clear of ``u_reg_port.u_eth_request.request`` tied high (no path), and its own
cases in ``tests/cases/reset_order`` fail on a negative lead, a missing path, a missing corner and an unreadable row.
The margin is not constrained in the flow, so each layout is judged by the check alone.

Layout
------

The release layout is built from the layout inputs of commit 7473e4f, whose stage margins differ from those of the
recording run's layout (section Stage margins). Two builds of it, in the working tree and in the release run's fresh
clone, gave the same ``final.def`` (SHA-256 ``98941c068761...``). Its stages, with the recording layout's figures in
parentheses where they differ:

======================= ===========================================================================================
stage                   result
======================= ===========================================================================================
synthesis               43,536 cells besides the 8 macros, 14,240 registers
placement               50 spare groups of 14 cells (6,569 um2), every logic cell within 331 um of one; setup
                        +3.204 ns (+3.232) on clk_core with ideal clocks
clock tree              setup +1.144 ns (+1.172) on clk_core, hold +0.051 ns at ff, 108 hold delays (357)
first global route      on the tracks: 83 tracks over after the rounds (84), met1 20 and met3 63, 71 gcell edges,
                        the fullest at 118 %; listed
detailed route          0 violations
ECO rounds 1 to 3       61, 6 and 4 cells added, 73, 3 and 2 resized, 327, 14 and 7 nets rerouted; then the 136
                        SRAM address pins alone over the slew limit
final report            clk_core +1.824 ns (+1.754), clk_eth +2.064 ns, clk_reg +11.188 ns; hold +0.029 ns at ff
======================= ===========================================================================================

.. image:: release_15_layout.png

The clock trees (``make clock-report``) have 9 to 13 cell levels and 4.60 to 5.27 ns of insertion at the slow corner
on ``clk_core`` and 7 to 10 levels and 3.94 to 4.42 ns on ``clk_eth``, with 668 ps of register skew on ``clk_core`` at
the slow corner and no clock pin over 150 ps at the typical corner (128 ps worst on ``clk_core`` registers). The
trees miss the specification's aim as in release 1.3 (``signoff/pending``, row ``clock_tree``).

Release run
-----------

The first release run, of commit 7473e4f in a fresh clone, built the layout and then stopped at once in sign-off:
``build/peacock/bench/design.json`` was missing, because the Makefile named the bench copy as a prerequisite of
``signoff`` before it defined it, so the prerequisite was empty. The working tree had made the copy by hand. With the
variables moved ahead of the rules (commit 860bcd1, no layout input changed), the release run was repeated:
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 860bcd1 with ``build/`` empty, 82 minutes. It
rebuilt the same ``final.def`` (SHA-256 ``98941c068761...``) as the working tree. In short::

   PASS  bench        17 of 17 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  mutants      2 of 2 items passed, 898 s
   PASS  lvs          11 of 11 items passed, 1666 s
   PASS  drc          3 of 3 items passed, 2986 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS peacock: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well. Its figures: setup +2.058 ns, hold +0.014 ns at the fast corner, scan shift
+17.673 ns, port skew 0.224 ns, clock pin slew 128.4 ps at the typical corner, 126.5 mW in the workload (77.1 mW in the
macros), 713,761 um2 of cells, static drop 0.348 % (6.3 mV), 98.8 % of lines and 98.2 % of branches, 26 of 30 and 17
of 20 mutants, 43.7 s of simulation. The own checks after it::

   first global route: FAIL (83 tracks over, listed)
   scan shift: PASS, 8 chains
   xprop: PASS, 13924 samples of 9 control outputs, none unknown
   check_correlation: FAIL (21.7 % and 21.0 %, listed)
   check_outline: PASS
   check-views: pass
   check_margins: FAIL, 2 endpoints lose more than their stage margin (listed)
   reset order: PASS, 453 rows at 3 corners, worst lead 0.035 ns at the typical corner

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone) passed on commit 10ee687 in 676 s.
