ECO stage on the routed layout
==============================

Repair on extracted wires used to be the last step of the route script. It is now the ``eco`` stage of its own,
between detailed routing and fill. The stage reads ``route.odb``, extracts both corners in a session of its own
(maximum RC for the slow corner, minimum RC for the fast one) and checks setup and hold at each corner and slew,
capacitance and fanout. The slew check is made with the case analysis on ``scan_en`` lifted, as for the repair,
because sign-off checks the slew of that tree. When nothing fails, ``eco.odb`` and ``eco.def`` are copies of the
input and the log says ``no change``. Otherwise the layout is repaired, the new and resized cells are legalized
around the locked routed cells, and the touched nets are routed again. Every added, removed, resized or moved
instance and every rerouted net is listed in ``build/peacock/reports/eco_changes.txt``, and the slack and
violation counts of each round in ``eco_rounds.txt``. At most ``ECO_ROUNDS`` rounds (3) of repair are made, and
each is followed by extraction and a fresh check. The fill stage reads ``eco.odb``.

Run
---

The build of the frozen layout was taken up at commit 93bc9c6. ``make route`` reran global routing, since the
route script is one of its inputs, and detailed routing, which ended with no violations. ``make eco``, then
``make final gds``, followed. The layout steps ran on 4 threads and detailed routing on 8.

The first check found no timing failure at either corner, but 28 slew violations, all on the ``scan_en`` tree (the
scan enable pins and the rebuffers that drive them), the worst at 1.26 ns against the limit of 1.0 ns::

   rebuffer13/A                            1.00    1.26   -0.26 (VIOLATED)
   g_link[2].u_release.measure_pending$_DFFE_PP0P_/SCE    1.00    1.06   -0.06 (VIOLATED)

The repair buffered 29 nets (37 buffers, 74 cells resized) for slew with a 30 % margin. The hold repair then put in
303 hold buffers and resized 56 cells. No hold check had failed, but after the slew repair the hold view of the
repair, in which the 29 changed nets kept their old parasitics, gave 0.013 ns at
``u_time_base.ptp_register[27]``, under the hold margin of 0.05 ns. The router went on from the surviving wires,
cured 13 antenna violations with 11 jumpers and 4 diodes, and ended with 0 violations. The second round found nothing
and changed nothing::

   eco: round 1, 344 added, 0 removed, 112 resized, 0 moved instances, 887 rerouted nets
   eco: round 2, nothing fails, no change

================================ ========================= =========================
check (flow, extracted wires)    route.odb (round 1)       eco.odb (round 2)
================================ ========================= =========================
setup worst, slow                +2.287 ns                 +2.288 ns
setup worst, fast                +4.829 ns                 +4.830 ns
hold worst, slow                 +0.287 ns                 +0.331 ns
hold worst, fast                 +0.088 ns                 +0.088 ns
failing endpoints                0                         0
slew / capacitance / fanout      28 / 0 / 0                0 / 0 / 0
router violations                0                         0
================================ ========================= =========================

The 344 added cells are 303 hold buffers, 37 slew buffers and 4 diodes. These edits are the ones that the old
repair step made: ``eco.def`` equals the ``route.def`` that the old step wrote on the same layout, apart from the
placement status. The taps and macros, which were locked, now stay locked, so the DEF lists 47,072 fixed
components where it listed 670.

No change
---------

Run on its own output, the stage changed nothing. ``eco.odb`` and ``eco.def`` were copied to ``eco_first.odb`` and
``eco_first.def``, and ``make eco ECO_INPUT=build/peacock/eco_first.odb`` printed
``eco: round 1, nothing fails, no change`` after 61 s. ``cmp`` found ``eco.def`` and ``eco.odb`` identical to that input, and
``eco_changes.txt`` held its header line alone. With ``ECO_ROUNDS=0`` on ``route.odb`` the stage printed
``eco: round 1, 28 violations left after 0 rounds, no change``, and ``eco.def`` was identical to ``route.def``.

Sign-off
--------

``signoff run signoff/peacock.toml --only slack,electrical,routing`` on the final layout gave::

   PASS  electrical   19 of 19 items passed, 214 s
   PASS  slack        45 of 45 items passed, 215 s
   PASS  routing      6 of 6 items passed, 518 s
   figures: wire_length_um=4.7916e+06 period_ns=13.02 setup_slack_ns=2.3071 hold_slack_ns=0.085446

These are the setup and hold figures of the frozen layout's sign-off. Since the stage routes nets again, the
placement, macro and antenna checks were run too (``--only placement,macros,antenna``), and each passed (4 of 4,
11 of 11 and 1 of 1 items). The SRAM paths rest on typical-only views
and are estimates.

============================== ==============
step                           wall time
============================== ==============
global and detailed routing    70 s
eco, extraction (each round)   35 to 40 s
eco, round 1 with repair       84 s
eco, round 2 check             40 s
fill and final database        60 s
GDS merge                      45 s
sign-off, three groups         8 min 39 s
============================== ==============

The repair commands and the routing of the touched nets take a few seconds. Most of a round goes to loading the
design and to the timing reports. The whole sign-off was not run on this layout.

Later change
------------

On the layouts after the late RTL changes the stage was changed twice: it now extracts with sign-off's extractor and
rules, and it repairs only the kinds of check that fail at the start of a round (``closure_layout.rst``).
