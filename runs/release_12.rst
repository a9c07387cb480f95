Release 1.2: power and area recovery
====================================

Release 1.2 keeps the function, outline, floorplan and targets of release 1.1 and spends less power and area. Its
clock trees are planned from the placed sinks, 105 more clock gates hold the registers that load through an enable,
each domain's reset has a buffer tree, the stage margins are split by endpoint class, the port registers stand beside
their pins, placement and the clock tree stage recover area on paths with slack, and nets over 250 um are held to
met2 to met4. It was judged by ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 586c74c, with
``build/`` a link to an empty folder, at the pinned threads (4, and 8 for detailed routing). The run took 88 minutes
31 seconds: the layout and views, the sign-off command under the release bars, and the project's own checks.

The release 1.1 figures below come from its layout rebuilt by ``make final`` in a clone of commit 6d240c9, whose
``final.def`` (SHA-256 ``18b56e47cc95...``) is byte-identical to that of its release run, measured with the
release 1.2 report scripts (``make area-report``, ``make stage-tally``, ``make clock-report`` on its slow and
typical SPEF, and ``make power-report`` on sign-off's power check of that layout). Its slack, wire length and port
skew are those of its release run, and its recovery and removal slack come from sign-off's slack check alone on the
rebuilt layout.

Layout
------

=============================== ==========================================================
stage                           result
=============================== ==========================================================
synthesis                       43,477 cells besides the 8 macros, 14,328 registers
placement                       636 port registers a median 22 um from their pins, at most
                                36 um
clock tree                      2,498 clock buffers and 143 clock gates; no clock pin over
                                150 ps at the typical corner
global route                    2,831 tracks over the adjusted capacity after the first
                                route, none over the raw capacity; tightest area 114 % of
                                what detailed routing can fill, 1.2 % of the die over 100 %
detailed route                  0 violations
ECO round 1                     setup +2.269 ns, hold +0.012 ns at ff; 249 slew misses and
                                no clock pin over 150 ps at the typical corner; 74 cells
                                added, 86 resized, 768 nets rerouted
ECO round 2                     nothing fails, no change
final report                    clk_core +2.022 ns, clk_eth +2.550 ns, clk_reg +11.189 ns;
                                hold +0.022 ns at ff
=============================== ==========================================================

The layout's ``final.def`` (SHA-256 ``b608a546f9eb...``) is byte-identical to the one built in the working tree
from the same layout inputs, on which ``runs/signoff.csv`` was renewed by a whole recording run.

.. image:: release_12_layout.png

Sign-off
--------

The verdict line was::

   SIGNOFF PASS peacock: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench passed all twelve runs in 44.5 s of simulation, with 98.8 % of the lines and 98.2 % of the branches
reached. The mutant check caught 27 of 30 and 17 of 20 and lists its survivors, which the verification document
discusses::

   note: survivor 19 (all): rtl/link_control.sv:34: ... g_link[3].u_link_control.count
   note: survivor 23 (all): rtl/cdc_handshake.sv:66: ... u_demapper.g_link[2].u_link.u_position.acknowledge
   note: survivor 29 (all): rtl/release_link.sv:215: g_link[0].u_release.match_check is never reset
   note: survivor 94 (control): rtl/rx_front.sv:39: g_link[3].u_rx_front.word_valid is never reset
   note: survivor 99 (control): rtl/eth_registers.sv:93: u_eth_registers.counters[59] stuck at 0 (... bit 27 of 32)
   note: survivor 102 (control): rtl/release_link.sv:338: 'state != SEARCH' stuck at 0, in the logic of g_link[1].u_release.stop

The sixth, bit 27 of an event counter, is new in release 1.2, and the unit bench ``eth_registers_tb`` catches it
(design review, case P15). The figures of ``runs/signoff.csv`` were renewed from this layout by a recording run of
the whole sign-off command on the working tree's build of the same layout.

Before and after
----------------

Power is that of the workload at the typical corner, with 6 mW for each macro as specified, split by
``make power-report``. Slack is sign-off's, at the slow corner for setup and the fast corner for hold.

======================================= ====================== ======================
figure                                  release 1.1 (6d240c9)  release 1.2
======================================= ====================== ======================
power, workload                         162.3 mW               128.8 mW
register clock pins                     40.2 mW                20.8 mW
clock network                           32.7 mW                19.4 mW
data buffers and inverters              9.1 mW                 8.1 mW
hold delays                             0.2 mW                 0.1 mW
other logic                             3.1 mW                 3.1 mW
macros, Liberty and allowance           29.1 + 48.0 mW         29.1 + 48.0 mW
cell area, diodes apart                 802,376 um2            714,798 um2
registers                               443,460 um2 (14,328)   413,842 um2 (14,328)
logic                                   207,443 um2 (31,150)   185,559 um2 (27,703)
data buffers and inverters              102,625 um2 (18,712)   75,203 um2 (13,156)
clock cells                             46,079 um2 (4,313)     37,238 um2 (2,641)
hold delays                             2,769 um2 (290)        2,955 um2 (309)
antenna diodes                          278 um2 (111)          223 um2 (89)
registers behind a clock gate           8,020 of 14,328        11,674 of 14,328
clock gates                             38                     143
clk_core insertion, ss / tt             5.10-5.65 / 2.80-3.12  4.59-5.34 / 2.48-2.91
                                        ns                     ns
clk_eth insertion, ss / tt              4.64-5.05 / 2.58-2.85  4.56-5.02 / 2.53-2.82
                                        ns                     ns
clk_reg insertion, ss / tt              1.57-1.62 / 0.89-0.92  2.30-2.41 / 1.27-1.36
                                        ns                     ns
cell levels, clk_core / clk_eth         12-15 / 11-14          10-12 / 10-13
register skew, ss, core / eth / reg     548 / 409 / 50 ps      750 / 467 / 113 ps
clock slew at registers, tt, worst      145 ps                 117 ps
clock slew at clock gates, tt, worst    204 ps                 130 ps
clock wire length                       455,199 um             388,931 um
setup slack, ss                         +2.663 ns              +2.256 ns
hold slack, ff                          +0.091 ns              +0.011 ns
recovery slack, ss                      +4.309 ns              +6.623 ns
removal slack, ff                       +0.109 ns              +0.536 ns
port skew                               0.358 ns               0.248 ns
routed wire length                      5.01 m                 4.11 m
global route, tracks over the adjusted  162 (2.20 M tracks)    2,831 (2.45 M tracks)
capacity after the first route
======================================= ====================== ======================

Power fell by 33.5 mW (21 %) against the goal of 146.0 mW, and cell area by 87,578 um2 (11 %) against the goal of
722,000 um2. The register clock pins and the clock network give most of the saving. The register area
fell with the enable multiplexers that the clock gates replace, the data buffers with the margins by class, and the
clock cells with the larger leaves. Setup slack is lower because less slack is kept beyond the margins, and hold
slack at the fast corner is thinner, since hold repair now mends only the endpoints under 0.05 ns. The register skew
rose, and ``clk_reg``, which now has four clock gates, is 0.7 ns later at the slow corner; the specification compares
the built trees with the derived ones.

Port registers and resets
-------------------------

=========================================== ============================== ==============================
figure                                      release 1.1                    release 1.2
=========================================== ============================== ==============================
port registers, distance to the pin         median 321 um, at most         median 22 um, at most 36 um,
(placed)                                    2,173 um, 604 of 636 over      none over 50 um
                                            50 um
worst Ethernet receive input path, ss       +2.663 ns (``eth_rx_data[99]`` +3.649 ns (``eth_rx_data[116]``
                                            to ``in_data[99]``)            to ``in_data[116]``)
worst input path, ss                        +2.663 ns (the same)           +2.572 ns (``eth_tx_ready`` to
                                                                           the egress output register)
worst functional output path, ss            +4.131 ns (``eth_tx_data``)    +4.439 ns (``eth_tx_data``)
worst input hold, ff                        +0.092 ns (``reg_wdata[27]``)  +0.041 ns (``reg_wdata[28]``)
port skew                                   0.358 ns                       0.248 ns
reset buffers deep, core / Ethernet         up to 30 after the clock tree  8 / 8, at most 2 single-load
                                                                           buffers in a row
worst recovery slack, ss                    +4.309 ns (``u_dpll.strobe``)  +6.623 ns (``position[9]``)
worst removal slack, ff                     +0.109 ns (``reg_ack``)        +0.536 ns (``reg_rdata[27]``)
=========================================== ============================== ==============================

The port figures are sign-off's, read from its timing tables of the two layouts (``eth_tx_ready`` enables the
egress output registers without a register of its own, as the integration notes state). The reset depth of release
1.1 is that of the reset tree record after its clock tree stage, and that of release 1.2 the reset chain check's in
its final report. The reset class margins (5.6 ns at synthesis, 3.5 ns at placement, 1.4 ns after the tree, 0.9 and
0.7 ns for removal) were derived with the other classes from the release
1.1 layout and the three trial layouts. The rows after the tree follow from the trials with the reset trees, whose
largest loss was 0.98 ns. The synthesis and placement rows are still set by the buffer chains of release 1.1 (5.11
and 3.06 ns lost), since every layout at hand counts. From the trials alone they would be 1.0 and 1.7 ns. The
release layout lost at most 0.49, 1.06, 0.82, 0.25 and 0.27 ns in these rows.

What each stage adds
--------------------

Cells and cell area (um2) of each stage's database, by ``make stage-tally``; buffers include clock buffers. The
floorplan row is the synthesized netlist before the scan flip-flops are swapped in.

============= ========================================== ==========================================
database      release 1.1: cells, area, buffers /        release 1.2: cells, area, buffers /
              inverters / hold delays                    inverters / hold delays
============= ========================================== ==========================================
floorplan     45,606   552,759   157 / 2,393 / 0         43,477   510,139   8 / 2,226 / 0
placement     63,559   772,904   6,278 / 11,696 / 0      54,941   688,822   4,306 / 8,454 / 0
clock tree    67,132   794,068   10,256 / 11,088 / 206   57,825   710,653   6,804 / 8,450 / 280
global route  68,784   802,278   11,808 / 11,089 / 290   58,060   714,002   7,001 / 8,449 / 309
routing       68,793   802,352   11,817 / 11,089 / 290   58,063   714,032   7,004 / 8,449 / 309
ECO           68,793   802,376   11,817 / 11,089 / 290   58,137   714,798   7,079 / 8,448 / 309
============= ========================================== ==========================================

Placement adds 178,683 um2 in release 1.2 against 220,145 um2, and the global route stage 3,349 um2 against 8,210.
Within each stage of release 1.2 (``reports/cell_tally.txt``), placement's design repair added 36,422 um2 and its
setup repair 43,960 um2, and the recovery after it gave nothing back, since setup repair had already spent the slack
beyond its aims on area. The clock tree added 34,554 um2, its setup repair 633 um2, and the recovery after it gave
back 16,951 um2 before hold repair added 3,595 um2. On global routes setup repair added 2,814 um2 and hold repair
522 um2. That stage recovers nothing: on the first release 1.2 layout, with recovery there, it gave back 3,096 um2 and
85 endpoints then lost more than their clock tree margins (design review, case P14).

Global route resources
----------------------

The global router reports its resources before each full route (``GRT-0053``). On this layout the first route, on
the tracks, still overflowed by 8,207 tracks after eight extra rounds. The router then warned that the tracks could not carry the wires, counted
met3 and met4 off their tracks at the least pitch that their rules allow (met3 from 711,122 to 793,109 tracks, met4
from 520,916 to 778,179) and routed again, so the second analysis and the final congestion report total 2.45 M
tracks where the first gave 2.20 M. The release 1.1 layout overflowed by 162 tracks after its extra rounds, gave no
such warning and kept 2.20 M. The figures of the two layouts are therefore not on the same capacity. The overflow of
this layout's final global route (4,171 tracks) lies for 79 % in the band between the two macro rows (y from 732 to 1,139 um), mostly on horizontal
edges, and the tightest area is the channel between the upper egress macros. The detailed router routes on its own
tracks either way and ended both layouts with no violation.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command:

======================== ========= ==========================================================================
check                    result    figures
======================== ========= ==========================================================================
scan shift               PASS      8 chains of 283 to 2,326 flip-flops, 320 bits intact after each
unknown outputs          PASS      13,354 samples of 9 control outputs, none unknown
correlation              FAIL      19.3 % of nets within 10 % at global route, 15.6 % within 15 % at
                                   placement (95 % required), 8,129 judged nets; listed in
                                   ``signoff/pending``
outline                  PASS      aspect 1.598, starting utilization 45.93 % (RTL freeze netlist), this
                                   netlist 45.30 %
views                    PASS      abstract, netlists, constraints and the three timing models against the
                                   block (largest model difference 14.3 ps, tolerance 20 ps)
stage margins            PASS      every endpoint within the margins committed before this layout
======================== ========= ==========================================================================

Stage margins
-------------

The margins were committed at d89cb76, before this layout was built, and not changed for it. The largest losses
against them, in ns (``make check-margins``):

========== ============ ============ ============ ============ ============
class      synthesis    placement    clock tree   hold, slow   hold, fast
           setup        setup        setup
========== ============ ============ ============ ============ ============
data       5.84 / 6.7   1.73 / 3.5   0.58 / 1.5   0.49 / 1.8   0.30 / 1.1
crossing   4.79 / 7.2   1.77 / 3.7   0.87 / 1.7   0.41 / 0.9   0.24 / 0.8
view       4.99 / 5.6   1.10 / 3.5   0.60 / 1.0   0.15 / 0.8   0.07 / 0.7
port       2.80 / 5.3   1.73 / 2.9   0.50 / 2.3   0.39 / 1.8   0.35 / 1.1
SRAM read  2.27 / 4.0   0.90 / 2.6   0.50 / 2.1   0.34 / 1.4   0.10 / 0.8
SRAM write 4.11 / 6.1   1.12 / 3.1   0.62 / 1.3   0.84 / 1.0   0.35 / 0.8
clock gate 5.12 / 7.1   4.07 / 5.8   0.65 / 1.2   0.26 / 0.8   0.17 / 0.7
reset      0.49 / 5.6   1.06 / 3.5   0.82 / 1.4   0.25 / 0.9   0.27 / 0.7
========== ============ ============ ============ ============ ============

Each cell gives the largest loss and the margin. An SRAM read endpoint may lose its margin less the class's
reserve of 1.0 ns. On the first release 1.2 layout, with the repair on global routes still recovering area, 85
endpoints lost more than their clock tree margins (design review, case P14).

Not run in this record: gate-level runs outside the sign-off command's own, a second placement seed, and a layout
with the clock tree built nearer the derived one.
