Release 1.1 layout record
=========================

The first layouts of the RTL with queue entries and data slots (commit a8a6da8, with the flow of the fourth
correlation attempt and the ECO that repairs only failing endpoints) routed without violations but did not close.
Global routing overflowed by 2,418 tracks of the adjusted capacity, and 0.6 % of the die lay above what detailed
routing can fill, all of it in and around the 60 um channel between the jitter macros of row B (tightest area 828 to
856 um by 1,297 to 1,325 um, 133 %). After detailed routing 84 nets missed the slew limit. The ECO stage repaired
them in three rounds (84, 19 and 13 slew misses, 9, 4 and 2 capacitance misses at the start of each), and the final
layout still had 10 slew misses of up to 2.25 ns and one capacitance miss. The nets that missed had been rerouted by
the ECO round the macros: ``net38302``, with pins at most 620 um apart, was 2,851 um long, and ``net38292``, with two
pins 150 um apart, 3,031 um.

Cause
-----

The channel carried 197 nets across the middle of row B at global route. 75 of them joined cells of one release to
cells of the same release, 21 came from the time base's snapshot and 33 from the demapper. The first placement had
put the slot metadata banks of every link (about 650 of each link's 800 demapper cells) and part of each release of
links 0 and 1 (1,000 to 1,100 cells, the prefetch words and the pair selection among them) in the north band, above
row B, while the rest of each release stood in the middle band. In the layouts of release 1.0 and of the same flow
with the earlier RTL the banks stood in the middle band with their releases, and the overflow was 713 to 1,626
tracks.

Attempts
--------

====================================================== ============ ============ ===================================
layout (same RTL)                                      overflow     clk_core     after the ECO
                                                       (tracks)     slack at
                                                                    global route
====================================================== ============ ============ ===================================
60 um channel, as built for release 1.0                2,418        +1.284 ns    10 slew and 1 capacitance misses
rows taken out of the pin-free stretch of every        2,931        +0.776 ns    21 slew misses in round 3
channel
the releases and the demapper's link logic held in the not routed   -            38.8 % of the die over capacity
middle band as a region
cells of the releases and banks that the first         11,141       +0.392 ns    not run
placement left beyond row B moved back into the middle
band
same, with the pin-free stretches closed               11,235       -0.985 ns    not run
100 um channel between the jitter macros               162          +3.505 ns    nothing fails, no change
====================================================== ============ ============ ===================================

Taking the rows out of the pin-free stretches kept cells out of the channel, but the nets between the two parts of
each release still had to cross it, and the tightest area moved to the pin stretch above. Holding the releases in
the middle band as a region made the placer spread the rest of the block over the remaining die. Moving the cells
back before the timing-driven placement drew them north again in part and left more nets split.

Fix
---

The channel between the jitter macros is 100 um wide in both rows, and the gap between the jitter and egress halves,
which the plan sizes for the wide buses, is 40 um narrower (166 um). The outline and the other channels are
unchanged. With the same RTL and flow, global routing overflows by 162 tracks, none above 100 % of what detailed
routing can fill (tightest area 97 %), detailed routing ends with no violation and the ECO stage finds nothing to
repair. The flow's final report gives setup slack of +3.563 ns (clk_core) and +2.788 ns (clk_eth) and hold slack
of +0.091 ns at the fast corner. Sign-off's crossing check passes on this layout with the data slot flags listed.

The attempts that were not kept are not in the repository.

Clock slew at the typical corner
--------------------------------

The first release run, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 4becb31 (this layout,
``final.def`` identical to the one built in the working tree), passed every check but one::

   FAIL  clocks       20 of 22 items passed, 848 s
           fail slew/func/tt_025C_1v80: 276.64 ps (at most 150), u_mapper.u_buffer.g_macro[0].read_address[1]$_DFF_P_/CLK; 3 of 14328 pins over

Sign-off holds every register clock pin to 150 ps of slew at the typical corner, which the flow did not time. The
tree builder had put the clock buffer of egress macro 0's read port (at 2,239 um by 737 um) and the register of
its address bit 1 (at 2,282 um by 416 um) on one leaf driven by a ``clkbuf_4``, with 369 um of wire. Egress macro
2's address bits 1 and 2 had 228 ps on a leaf of the same kind. The ECO stage now extracts the typical corner as
well, checks every register clock pin there, and gives each clock buffer that drives a pin over 150 ps the next
larger size:

===== ========================================================== =======================================
round typical clock slew                                         change
===== ========================================================== =======================================
1     276.7 ps (macro 0, bit 1), 228.3 ps (macro 2, bits 1, 2)   two ``clkbuf_4`` to ``clkbuf_8``, 3 nets
                                                                 rerouted
2     165.7 ps (macro 0, bit 1)                                  ``clkbuf_8`` to ``clkbuf_16``, 1 net
                                                                 rerouted
3     none over 150 ps                                           nothing fails, no change
===== ========================================================== =======================================

Setup slack at the slow corner stayed at +2.663 ns and the fast corner's hold rose from +0.074 to +0.088 ns in the
ECO stage's timing. Sign-off's clock check passed on the repaired layout (``signoff run --only clocks``). The
release layout is built from commit 6d240c9.
