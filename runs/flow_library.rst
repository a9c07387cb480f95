Flow library
============

The flow was rearranged into stage scripts shared by every block (``flow/lib/``) and peacock's own files
(``flow/peacock/``), as the layout flow document describes. The values that the stage scripts held as literals
(clocks, resets, stage margin shares, placement density, hold margins and the global routing capacity adjustments)
moved into the block's setup, and the floorplan and clock tree stages source the block's files at the point where
their commands stood before. The layout must not change, so the rearranged flow was built from scratch and its
results compared with those of the flow before.

Runs
----

The flow before is commit c961a40, built in a fresh clone through ``make final gds`` and then ``make signoff``.
Its stage scripts, constraints, RTL and tool command lines are those of commit 4f1672f, from which the
rearrangement starts. Since c961a40 only the picture script, the tools' README and make targets outside the layout
stages have changed. The rearranged flow is commit 9d2553c, built in an empty build folder:

::

   make final gds
   make views
   make check-correlation ROUTED_SPEF=build/peacock/final_slow.spef

Both builds ran the layout steps on 4 threads and detailed routing on 8, as the tool command lines fix them. The
rearranged flow took 6 minutes from the technology set-up to the GDS.

Results
-------

Every database of the rearranged flow equals that of the flow before. The DEF files were compared with ``diff``
and the other files with ``cmp``.

===================================================== ============================================
file                                                  result
===================================================== ============================================
``synth.v``, ``reports/synth_units.txt``              identical
``floorplan.def``                                     identical
``global_place.def``, ``place.def``, ``place.v``      identical
``scan_chains.txt``                                   identical
``cts.def``, ``global_route.def``, ``route.def``      identical
``final.def``                                         identical, SHA-256 214ced705dbf67b9...
``final.v``, ``final_slow.spef``, ``final_fast.spef`` identical
``reports/*_func_slack.txt``                          identical, placement to final
``views/``                                            identical, all ten files
``correlation/placement.tsv``, ``global_route.tsv``   identical
``final.gds``                                         equal except the time stamps, see below
===================================================== ============================================

The two GDS files have the same length (146,408,106 bytes) and differ in 3,402 bytes. Two scripts outside the
project compared them. The first reads both files record by record and requires every record to be equal, except
the two dates in the BGNLIB and BGNSTR records. The second reads both with KLayout and compares them with its
``LayoutDiff`` (cells, layers, shapes and instances).

::

   14360931 records, all equal except the time stamps of 567 BGNLIB/BGNSTR records
   cells 566 / 566, layers 52 / 52, top peacock / peacock: identical

The 567 stamped records open the library and its 566 cells. Each holds two dates, and the 3,402 differing bytes
are exactly one byte of the hour, the minute and the second of each date (567 x 2 x 3). Both scripts were first run on a small
layout written twice and once with one box added. The copy written twice passed both, and the copy with the box
failed both.

The correlation check reads the capacity adjustments from the block's setup now, where it parsed them from the
route script before. Its placement and global route delays are identical to those of the flow before. Its
extracted delays were taken from ``final_slow.spef`` here and from the slow view's SPEF there, so they differ. The
check reports the same agreement as before (8.1 % and 12.8 % of nets within their bounds) and still fails.

New checks
----------

The shared setup stops a stage when the block's setup leaves a block variable unset. It was seen to fail with a
setup without ``place_density`` (``setup: ... sets no place_density``, exit 1). The correlation check stops when the
block gives no capacity adjustments, and was seen to fail with an empty ``layer_adjustments`` (exit 1).

Not checked
-----------

The sign-off was not run on the rearranged flow. Of ``make ci``, the equivalence of the placed netlist
(EQUIVALENT), the early sign-off (SIGNOFF PARTIAL with 5 passed) and the floorplan check (1,477 passed, 0 failed)
were run, and the model tests and the sign-off's bench, coverage and mutant groups were not. ``make check-outline``
passed. The gate-level checks ``check-scan`` and ``check-xprop`` were not run, and their inputs are identical.
