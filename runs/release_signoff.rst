Release 1.1: release run from a fresh clone
===========================================

Release 1.1 carries the jitter buffer's queue entries and data slots, the tests of the mutant survivors, the layout
tool's forecast of extraction, the payload registers placed halfway, the hold repair after the second slew repair,
the ECO stage that repairs only what fails, and the 100 um channel between the jitter macros. It was judged by
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 6d240c9, with ``build/`` a link to an empty
folder, at the pinned threads (4, and 8 for detailed routing). The run took 55 minutes 39 seconds: the layout and
views, the sign-off command under the release bars, and the project's own checks.

Layout
------

=============================== ==========================================================
stage                           result
=============================== ==========================================================
synthesis                       45,606 cells besides the 8 macros, 14,328 registers
global route                    162 tracks over the adjusted capacity, none over the raw
                                capacity; tightest area 97 % of what detailed routing can
                                fill
detailed route                  0 violations
ECO round 1                     setup +2.663 ns, hold +0.074 ns at ff, no slew or load miss;
                                3 clock pins over 150 ps at the typical corner (276.7 ps at
                                worst); 2 clock buffers resized, 3 nets rerouted
ECO round 2                     1 clock pin at 165.7 ps; 1 clock buffer resized, 1 net
                                rerouted
ECO round 3                     nothing fails, no change
final report                    clk_core +3.563 ns, clk_eth +2.788 ns, clk_reg +9.053 ns;
                                hold +0.091 ns at ff
=============================== ==========================================================

The layout's ``final.def`` (SHA-256 ``18b56e47cc95...``) is byte-identical to the one built in the working tree from
the same commit.

Sign-off
--------

The verdict line was::

   SIGNOFF PASS peacock: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant check lists its survivors, each of which the verification document discusses::

   note: survivor 19 (all): rtl/link_control.sv:34: ... g_link[3].u_link_control.count
   note: survivor 23 (all): rtl/cdc_handshake.sv:59: ... u_demapper.g_link[2].u_link.u_position.acknowledge
   note: survivor 30 (all): rtl/release_link.sv:205: g_link[0].u_release.match_check is never reset
   note: survivor 94 (control): rtl/rx_front.sv:38: g_link[3].u_rx_front.word_valid is never reset
   note: survivor 101 (control): rtl/release_link.sv:328: 'state != SEARCH' stuck at 0, in the logic of g_link[1].u_release.stop

The first release run, of commit 4becb31 on the same layout before the ECO stage checked the typical corner, ended
``SIGNOFF FAIL peacock (not signed off): 29 passed; failed: clocks`` on three clock pins over 150 ps (release 1.1
layout record). Its other checks and its own checks gave the results below.

========================= ============================== ==============================
figure                    release 1.0 (348fd20)          release 1.1 (6d240c9)
========================= ============================== ==============================
setup slack, ss           +3.028 ns                      +2.663 ns
hold slack, ff            +0.095 ns                      +0.091 ns
scan shift setup, ss      +17.621 ns                     +17.265 ns
port skew                 0.194 ns                       0.358 ns
clock pin slew, tt        -                              144.5 ps
cells after synthesis     44,908                         45,606
cell area                 0.785 mm2                      0.803 mm2
wire length               4.89 m                         5.01 m
power, workload           161.1 mW                       162.3 mW
IR drop                   0.37 % (6.6 mV)                0.37 % (6.7 mV)
DRC, LVS                  clean                          clean
coverage, lines/branches  98.7 / 98.1 %                  98.8 / 98.3 %
mutants, all / control    25 of 30 / 18 of 20            27 of 30 / 18 of 20
bench                     10 runs                        12 runs, 21.3 s of simulation
========================= ============================== ==============================

The figures of ``runs/signoff.csv`` were renewed from this layout by a recording run of the bench, size, placement,
routing, power, slack, constrained and exceptions checks on the same clone, build and commit.

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command:

======================== ========= ==========================================================================
check                    result    figures
======================== ========= ==========================================================================
scan shift               PASS      8 chains of 283 to 2,326 flip-flops, 320 bits intact after each
unknown outputs          PASS      13,354 samples of 9 control outputs, none unknown
correlation              FAIL      18.4 % of nets within 10 % at global route, 20.4 % within 15 % at
                                   placement (95 % required), 10,181 judged nets; listed in
                                   ``signoff/pending``
outline                  PASS      aspect 1.598, starting utilization 46.08 %
views                    PASS      abstract, netlists, constraints and the three timing models against the
                                   block
stage margins            PASS      every endpoint within the margins committed before this layout
======================== ========= ==========================================================================

The stage margins were not changed for this layout. The worst losses against them were 5.38 ns for synthesis data
setup (margin 7.1), 5.11 ns for synthesis reset setup (5.5), 1.81 ns for clock tree data setup (2.6) and 0.43 ns
for clock tree reset setup (1.7). The delay variation is checked by the depth run of the bench, which passed in the
sign-off command's bench check with 7,974.2 ns absorbed on its worst link against 7,830.8 ns.

Not run in this record: gate-level runs outside the sign-off command's own, and a second placement seed.
