Closure layout: congestion after the late changes, and the second repair on global routes
=========================================================================================

The first layouts after the late RTL changes (gap-free egress stream, reset views, release stop), the wire values
from the extraction rules, the ECO stage and the derived stage margins did not close in the ECO stage. The
diagnosis and the fixes below were made on those layouts, each restarted from the stage that changed, with
scratch copies of the stage scripts in a build folder of their own. The final layout is recorded in
``final_signoff.rst``.

What failed
-----------

With the egress change and the new wire values (commit 650b592), global routing ended 4,231 tracks over the
adjusted capacity, against 263 on the frozen layout ("all have free tracks", so none over the raw capacity), and
its repair left 118 slew and load violations. The detailed router closed with no violation, but the ECO stage
diverged:

====== ==================== ==================== ============= ===================
round  slow setup worst     fast hold worst      slew / load   cells added
====== ==================== ==================== ============= ===================
1      +1.748 ns            +0.087 ns            214 / 16      1,307
2      -0.243 ns (4)        +0.103 ns            61 / 15       357
3      -1.027 ns (21)       +0.103 ns            49 / 13       (stopped)
====== ==================== ==================== ============= ===================

Its repair ran every kind of repair in every round, and the 1,163 hold delays of round 1 answered no hold
violation. The new buffers, legalized with every other cell locked, were strung along the detours of their nets, so
each round added long wires. With the stage margins applied (commit dff2a5e) the same layout gave 4,596 tracks of
overflow, and the ECO stage's detailed routing started from 6,905 violations after incremental global routing
rerouted the nets round the overflow.

Diagnosis
---------

- Fifty nets were routed at more than three times their half perimeter plus 200 um, up to 3.4 mm, and 39 of them
  lay round the 60 um channel between the two upper jitter buffer macros (x 843 to 903 um, y 1139 to 1556 um). That
  channel held 301 cells after routing, against 105 on the frozen layout: the clock tree roots of the demapper's
  gated slot clocks, hold delays and slew buffers of the global-route repair, and antenna buffers. Its soft
  blockage keeps global placement out, but not the legalization of later stages.
- Most violations that reached the ECO stage were on nets that the global-route repair had touched: its hold
  delays and buffers are routed anew at the end of the repair, and nothing repaired those new routes.
- Global routing overflow is not caused by the wire values: on the same clock tree database the stock values gave
  4,410 tracks and the generated ones 4,231. A second placement at the same settings gave the same 2,892 tracks on
  global routes of the placed design, and the egress change alone moved it from 118 (old RTL, generated values).

Trials
------

============================================================ ==================== ==========================
trial, from the same clock tree database                     global route          after extraction
============================================================ ==================== ==========================
as built                                                     4,596 over; 193 left 170 slew, 23 load
layer adjustments 0.30, 0.20, 0.10, 0.05 instead of 0.45,    124 over; 196 left   177 slew, 24 load
0.35, 0.20, 0.10
layer adjustments also seen by routability-driven placement  3,579 over at place  not routed
hard blockages over the channels from the clock tree on,     stage failed         not routed
cells in them held
second slew and load repair after the repair's new routes    4,355 over; 36 left  80 slew, 0 load, 11 detours
============================================================ ==================== ==========================

Lower layer adjustments only moved the overflow figure: the violations after extraction stayed. The hard channel
blockage failed the placement check on the cells held inside it. The second repair on global routes removes the
cause named above, and it is kept in the global-route stage.

The ECO stage was changed too. It extracts with sign-off's extractor and rules instead of the layout tool's own,
which measured 6 % more wire capacitance than sign-off's, and it repairs only the kinds of check that fail at the
start of a round, because a repair prices the nets that it splits by estimate until the next round extracts them.
