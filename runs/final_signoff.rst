Final layout: whole sign-off from a fresh clone
===============================================

The final layout carries the late RTL changes (gap-free egress stream, peer views as synchronizers, the release's
stop), the wire values generated from the extraction rules, the second repair on global routes, the ECO stage and
the derived stage margins. It was built by ``make gds views`` in a fresh clone of commit a6b9c82 at the pinned
threads (4, and 8 for detailed routing), and signed off there by ``make signoff`` after a pull to commit 348fd20,
which changed the testbench, documents and the pending list but no input of a layout stage, so make rebuilt
nothing. The run took 38 minutes 38 seconds.

Layout
------

=============================== ==========================================================
stage                           result
=============================== ==========================================================
synthesis                       44,908 cells besides the 8 macros, 14,118 registers
global route                    713 tracks over the adjusted capacity, none over the raw
                                capacity; no slew or load violation after the second repair
detailed route                  0 violations
ECO round 1                     setup +3.029 ns, hold -0.072 ns at ff (10 endpoints), no
                                slew or load miss; 1,362 cells added (hold delays), 213
                                resized, 3,242 nets rerouted
ECO round 2                     nothing fails, no change (setup +3.030, hold +0.095 ns)
=============================== ==========================================================

Sign-off
--------

The verdict line was::

   SIGNOFF FAIL peacock (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off command passed but two. The record check compares the run's main figures with
``runs/signoff.csv``, which still held those of the frozen layout::

   fail cell_area_um2: 7.847e+05, recorded as 7.6257e+05 (within 1.53e+04)
   fail power_mw: 161.05, recorded as 156.84 (within 3.14)
   fail setup_slack_ns: 3.0281, recorded as 2.3071 (within 0.26)

The figures were renewed by a second whole run, ``make signoff SIGNOFF_ARGS=--record``, on the same clone, build
and commit (38 minutes 40 seconds), which ended::

   SIGNOFF OPEN peacock (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of the first run, and its own checks gave the same results. In both runs the mutant check
is open under its pending row::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

========================= ============================== ==============================
figure                    frozen layout (c961a40)        final layout (348fd20)
========================= ============================== ==============================
setup slack, ss           +2.307 ns                      +3.028 ns
hold slack, ff            +0.085 ns                      +0.095 ns
scan shift setup, ss      +16.653 ns                     +17.621 ns
port skew                 0.267 ns                       0.194 ns
cells after synthesis     44,708                         44,908
cell area                 0.763 mm2                      0.785 mm2
wire length               4.79 m                         4.89 m
power, workload           156.8 mW                       161.1 mW
IR drop                   0.36 %                         0.37 % (6.6 mV)
DRC, LVS                  clean                          clean
coverage, lines/branches  98.7 / 98.1 %                  98.7 / 98.1 %
mutants, all / control    26 of 30 / 15 of 20            25 of 30 / 18 of 20
========================= ============================== ==============================

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off command:

======================== ========= ==========================================================================
check                    result    figures
======================== ========= ==========================================================================
scan shift               PASS      8 chains of 283 to 2,299 flip-flops, 320 bits intact after each
unknown outputs          PASS      13,354 samples of 9 control outputs, none unknown
correlation              FAIL      19.0 % of nets within 10 % at global route, 13.6 % within 15 % at
                                   placement (95 % required); listed in ``signoff/pending``
outline                  PASS
views                    PASS      670 pins, 2,641 arcs a corner, largest difference 12.2 ps (slow)
stage margins            PASS      no endpoint loses more than its margin; largest synthesis data loss
                                   6.64 ns against 7.1 ns
======================== ========= ==========================================================================

The correlation report of this layout, split by length, layer and via count::

   global_route against extracted, bound 10 % for 95 % of nets
     judged nets                          9315    19.0    30.9   127.9   -12.5
     mostly on met1                       2529    17.6    35.4    74.5   -32.5
     mostly on met2                       2449    26.5    22.4    69.7   -16.1
     mostly on met3                       2898    17.2    31.2   173.7    -0.9
     mostly on met4                       1439    12.2    41.4   216.1   +19.7
   placement against extracted, bound 15 % for 95 % of nets
     judged nets                          9315    13.6    44.5    76.1   -39.0

The stage margin check passed only after three margins were raised by their rule to cover this layout (the
synthesis data margin from 5.9 to 7.1 ns, and two clock tree margins). The flow aims at none of them, so the
layout is the same with either set. The first run of the check on this layout, with the old margins, failed on two
data endpoints of the demapper's parser that lose 6.64 ns from synthesis.

Release run
-----------

A third whole run, ``make signoff SIGNOFF_ARGS=--release`` on the same clone and build at commit 3e6d3e5 (the
renewed record, no layout input changed), applied the release bars, under which nothing may stay open::

   SIGNOFF FAIL peacock (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every check passed, the record included, but the whole mutant draw (25 of 30, bar 26), which the release bars do
not let stand as pending. The own checks gave the same results as before: the correlation check fails and is
listed, the others pass.

Not run
-------

The hand-off views were checked by the project's own views check only.
