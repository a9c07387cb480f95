Reset trees
===========

On the release 1.1 layout the worst recovery path after the clock tree stage runs from ``u_core_reset.stage2``
through its scan-mode multiplexer and a string of buffers to ``g_link[3].u_release.u_dpll.strobe``, which it
reaches at 14.11 ns at the slow corner, clock latency included. The reset class lost up to 3.30 ns of recovery
slack from placement to the clock tree stage.

Cause
-----

Timing-driven global placement, repair_design and the setup repair under the raised uncertainty buffered the three
domain resets piece by piece, and many of the buffers they added drive a single load. The core reset reached
its farthest registers through up to 24 buffers at placement and up to 30 after the clock tree stage, with runs of
5 and 8 buffers that each drive one load. The reset chain check (``flow/lib/reset_chains.tcl``) on the release
placement reads as follows.

::

  reset chains: net _3474_, 5173 pins, up to 24 buffers deep, longest run of single-load buffers 5 (load_slew39273 -> load_slew16613 -> load_slew39264 -> rebuffer10930 -> load_slew39195)
  reset chains: net _3542_, 1779 pins, up to 19 buffers deep, longest run of single-load buffers 7 (rebuffer11127 -> load_slew39202 -> load_slew16736 -> load_slew39209 -> load_slew16635 -> load_slew39216 -> load_slew16786)
  Error: chains_r11b.tcl, 8 reset chains: runs over 2 buffers

Fix
---

Placement now removes the placer's buffers from these nets and builds a tree from the placed loads, as the
specification describes in section Reset distribution (commit 4eef4d5). The tree is marked don't-touch, and the
later repairs leave it as it is. The clock tree stage's log shows the same depths and runs as placement.

The tree was first tried on a copy of the release layout's ``global_place.odb`` in a scratch session that sources
the flow's setup and repeats the repair of ``place.tcl`` (``/var/cache/peacock-reset/scratch``), with and without
the tree, and then built by ``make place`` and ``make cts`` in ``/var/cache/peacock-reset`` at commit 4eef4d5.
Placement is timed at the slow corner alone. After the clock tree, recovery is given at the slow corner and
removal at the fast corner. The release figures come from its own reports and
margin files and from a timing session on a copy of its ``cts.odb``.

============================================ ============ ============ ============ ============
figure                                       release 1.1  scratch,     scratch,     make place
                                                          no tree      tree         and cts
============================================ ============ ============ ============ ============
worst recovery slack, placement              5.843 ns     6.150 ns     7.992 ns     8.027 ns
worst reset arrival, placement               7.111 ns     7.102 ns     4.922 ns     4.853 ns
worst slew at a reset pin, placement         -            0.537 ns     0.350 ns     -
worst removal slack, placement               -            0.776 ns     1.455 ns     -
buffers deep, core / Ethernet, placement     24 / 19      -            6 / 6        6 / 6
longest single-load run, core / Ethernet     5 / 7        -            0 / 0        0 / 0
worst recovery slack, clock tree             4.454 ns     -            -            7.416 ns
worst removal slack, clock tree              0.118 ns     -            -            0.503 ns
reset class loss, placement to clock tree    3.298 ns     -            -            0.637 ns
median reset loss, placement to clock tree   0.478 ns     -            -            0.310 ns
clk_core / clk_eth WNS, clock tree           3.228 ns /   -            -            3.355 ns /
                                             2.887 ns                               2.974 ns
============================================ ============ ============ ============ ============

The losses are taken from the endpoint slacks that ``tests/margins/endpoint_slacks.tcl`` writes for placement and
the clock tree stage, over the 7,153 reset and set pins, for the release layout from its own margin files. They
stay well inside the reset class margins, which were not changed. On the worst path after the clock tree the
multiplexer takes 0.70 ns and the six levels 0.36 to 0.78 ns each, and the reset arrives 5.04 ns after the clock
edge at the synchronizer.

The nets of the reset ports are not trees. They reach the synchronizers and the peer views only, and ``rst_eth_n``
keeps a run of three repeaters to ``u_core_eth_view.stage1``, which the check lists without failing.

Not checked
-----------

The layout was not routed, so the loss from the clock tree stage to sign-off, the sign-off arrival and the reset
class margins at sign-off were not measured. The scan shift mode was not timed.
