Correlation record
==================

This record holds how well the flow's wire estimates foretell the extracted wires of a routed sky130_fd_sc_hd
block, for the blocks that follow Peacock-RoE on the same flow. The specification asks that the net delay at global
route lie within 10 % of the extracted delay, and at placement within 15 %, for 95 % of the nets over 100 um.

Method
------

``make check-correlation`` takes every delay from the routed database itself (``final.odb``), so that every
estimate sees the netlist, the cells and the locations that were extracted:

- placement: the wires estimated from the cells' locations (``estimate_parasitics -placement``);
- global route: the wires estimated from the global routes that the detailed router was given, which the
  global-route stage writes to ``global_route.guide`` and the check reads back into the routed database;
- extracted: the slow corner's SPEF of the hand-off views, extracted by OpenRCX with the kit's maximum rules, the
  same extractor and rules as sign-off.

The net delay is the worst over the net's loads of the load's arrival less the driver's arrival, rise and fall
taken apart, at the slow corner. The timer gives arrivals in ns with six decimals, so that a 2 ps delay is resolved
to 1 fs, and the check fails on a delay given to fewer decimals.

A net is judged when it is a signal net with one driver, its pins span more than 100 um (half the perimeter of their
bounding box), and both ends are timed. These are left out, and counted in the report:

- clock nets, whose wires the clock tree stage sizes and reports on its own;
- nets with no timed driver or load, such as the tie nets and the scan chain in functional mode;
- nets whose driver or loads changed after global routing (buffers, resized drivers and diodes of the repair on
  global routes and of the ECO stage). Their error is shown apart, because it belongs to the stage margins and not
  to the estimates.

The report splits the error of the judged nets by routed length, by the layer that holds most of the net's wire,
and by via count, and lists the worst nets with their layers.

Wire and via values
-------------------

The technology set-up generates per-layer values (``build/tech/wire_rc.tcl``) from the extraction rules that
sign-off uses at each corner: maximum rules at the slow corner, nominal at the typical and
minimum at the fast. The resistance of a layer is the rules' resistance of a wire of minimum width. Its capacitance
is that of a minimum-width wire between the layers below and above it, with each neighbouring track on either side
in use with a probability of one half, summed over the rules' spacing table. Vias take the resistance per cut of
the technology LEF, which the extractor also reads, because the rules give no via values. The placement estimate,
which knows no layers, takes for each direction the mean of its two layers.

========== ===================== ====================== =====================
layer      slow, ohm/um, fF/um   typical, ohm/um, fF/um fast, ohm/um, fF/um
========== ===================== ====================== =====================
met1       1.665, 0.174          1.238, 0.159           0.937, 0.140
met2       1.665, 0.148          1.238, 0.128           0.937, 0.115
met3       0.232, 0.194          0.171, 0.178           0.127, 0.152
met4       0.232, 0.158          0.171, 0.138           0.127, 0.123
horizontal 0.948, 0.184          0.704, 0.169           0.532, 0.146
vertical   0.948, 0.153          0.704, 0.133           0.532, 0.119
========== ===================== ====================== =====================

Per cut: mcon 9.3 ohm, via 4.5, via2 3.41, via3 3.41, via4 0.38.

The stock values of the OpenROAD-flow-scripts platform, which the flow used before, price met1 and met2 at
0.893 ohm/um and met3 and met4 at 0.157 ohm/um. The extractor prices them at about twice and one and a half times
that. A fit of the extracted SPEF of the frozen layout gives 1.79 ohm/um on nets that run over 90 % on met1, and
0.16 to 0.18 fF/um on each signal layer, within 15 % of the values above.

These values are the estimates of an OpenROAD session. The team's layout tool sets them too, but then foretells
extraction from the rules file itself, as the next section describes.

Forecast from the extraction rules
----------------------------------

The layout tool can foretell its own extraction from an extraction rules file, per net, with the layers, widths and
neighbours that the rules describe. The flow gives it sign-off's maximum rules in every layout session, after the
generated values, through the estimate settings file that the tools' README describes. Placement, the clock tree
stage, both repairs on global routes, the nets split by the ECO stage's repair, and the placement and global-route
delays of ``make check-correlation`` all take the forecast.

The tool holds one rules file for all corners of a session, so the slow and the fast corner cannot take the maximum
and the minimum rules side by side. Each of the kit's rules files holds a single model, and choosing a process
corner only picks a model within the file. Values set for one corner after the rules end the forecast at every
corner. The sessions that time both corners therefore price the fast corner with the maximum rules too. On the
final layout, with global-route estimates, hold at the fast corner read 6 ps better than on sign-off's
extraction for the median endpoint within 0.2 ns of failing (95th percentile 24 ps), against 8 ps (29 ps) with the
generated per-corner values, so hold repair loses little by it.

Per net, the forecast was compared with the tool's own extraction and with sign-off's slow SPEF on the 9,315 judged
nets of the final layout. Capacitance is the net's total in the SPEF and resistance the sum of its resistors.
Figures are the median difference and, in brackets, the 5th and 95th percentiles. The 2,283 nets whose share of
wire on met3 and met4 differs by less than 0.1 between the global route and the routed wire are shown apart.

=========================================== ======================== ===========================
estimate, against                           capacitance              resistance
=========================================== ======================== ===========================
global-route forecast, own extraction       +1.7 % (-9.4, +16.6)     -3.4 % (-61, +132)
same, nets whose layers agree               +2.0 % (-8.8, +16.2)     -6.5 % (-33, +11)
global-route forecast, sign-off extraction  +4.8 % (-10.3, +24.1)    -5.8 % (-62, +127)
same, nets whose layers agree               +5.6 % (-7.9, +25.2)     -8.7 % (-34, +8.4)
placement forecast, sign-off extraction     +6.6 % (-17.7, +26.3)    -18.3 % (-56, +66)
own extraction, sign-off extraction         +2.8 % (-6.7, +13.5)     -2.3 % (-3.8, -0.7)
generated values at global route, sign-off  -1.5 % (-18.9, +31.5)    +14.7 % (-54, +149)
same, nets whose layers agree               -0.3 % (-16.9, +34.9)    +7.3 % (-22.5, +37.5)
=========================================== ======================== ===========================

The forecast follows the tool's own extraction to 2 % in capacitance, and carries the extraction's offset from
sign-off's extractor. Over all 67,664 nets of the layout the tool's extraction gives 6.0 % more capacitance in total
than sign-off's and 20.5 % more on the median net, where the judged nets, all over 100 um, show 2.8 %.

The tool can also follow the extraction engine of some of its older versions. Three of them gave identical results:
the global-route forecast's capacitance fell to +2.8 % (-12.5, +21.2) against sign-off on the judged nets, and the
extraction's to -1.0 %, with resistance unchanged. The estimates then came out lower where they were already low, so
the share within the bound fell from 18.6 % to 18.1 % at global route and from 21.3 % to 20.7 % at placement, and
the optimistic tail of setup slack at placement grew (95th percentile 130 ps against 100 ps). The flow keeps the
current engine.

Results
-------

Figures are the share of judged nets within the bound, the median error and the median signed error (negative
when the estimate is low).

================================================ ============ ============ ================ ================
run                                              global route placement    global route     placement
                                                 within 10 %  within 15 %  median, signed   median, signed
================================================ ============ ============ ================ ================
frozen layout, earlier check (nets matched by     8.1 %        12.8 %       44 %             44 %
name on unlike databases, stock values)
frozen layout, like for like, stock values        6.4 %        13.3 %       46 %, -44 %      44 %, -39 %
frozen layout, like for like, values from rules   18.4 %       13.7 %       31 %, -13 %      44 %, -39 %
relaid with values from rules, router given no    18.2 %       13.9 %       31 %, -13 %      44 %, -39 %
clocks
final layout, values from rules                   19.0 %       13.6 %       31 %, -12.5 %    45 %, -39 %
final layout, forecast from the maximum rules     18.6 %       21.3 %       31 %, -13.7 %    35 %, -25.8 %
relaid with the forecast in every stage           19.4 %       25.5 %       30 %, -7.3 %     30 %, -16.3 %
the same layout, values from rules                19.4 %       16.3 %       29 %, -6.8 %     40 %, -30.6 %
release 1.1 layout, forecast in every stage       18.4 %       20.4 %       31 %, -13.6 %    36 %, -25.6 %
release 1.2 trial, long nets free on met1         18.8 %       19.7 %       34 %, -8.5 %     37 %, -23.4 %
release 1.2 trial, long nets held off met1        22.2 %       18.2 %       27 %, -2.4 %     37 %, -28.8 %
release 1.2 layout                                19.3 %       15.6 %       29 %, -11.3 %    41 %, -35.3 %
release 1.3 layout                                22.4 %       19.0 %       26 %, -6.5 %     36 %, -29.9 %
release 1.5 layout                                21.7 %       21.0 %       26 %, -6.0 %     35 %, -27.8 %
release 1.6 layout                                22.9 %       21.0 %       26 %, -5.3 %     35 %, -28.4 %
release 1.7 layout                                22.9 %       21.0 %       26 %, -5.3 %     35 %, -28.4 %
================================================ ============ ============ ================ ================

The final layout is the one that the whole sign-off run of this release was made on (9,315 judged nets, 160 changed
after global routing); its report, split by length, layer and via count, is kept in ``runs/final_signoff.rst``. The
frozen layout is the one of commit c961a40. The like-for-like rows were measured on its ``final.odb`` against
sign-off's slow SPEF with the check of this record. The relaid row is a full layout of the frozen RTL with the
generated values in every stage, and its detailed routing run without clocks (9,663 judged nets, 121 changed after
global routing). The forecast rows were measured at commit 5c04ad6: on the final layout's own database, and on a
full layout of that commit from synthesis with the forecast in every stage (9,738 judged nets, 195 changed after
global routing), whose last row times the same database with the generated values instead. The release 1.1 layout
is the layout of the RTL with queue entries and data slots and the 100 um channel between the jitter macros, built
with the forecast in every stage (commit b11edea, 10,181 judged nets, 45 changed after global routing), measured by
``make check-correlation`` on its routed database.

The two release 1.2 trials are one placement and clock tree of the release 1.2 netlist (commit d9c3279), routed
once with every signal net longer than 250 um held to met2 to met4 and once without, and measured on their own
final databases against the flow's slow SPEF (8,539 and 8,540 judged nets; long nets run record). Holding the long
nets off met1 is the fifth attempt: it takes 642 nets off met1 and brings the global route's share within 10 % up by
3.4 points and its median error down from 34 % to 27 %, while the placement estimate, which knows no layers, loses
1.5 points.

The release 1.2 layout is measured by ``make check-correlation`` in its release run (8,129 judged nets, 32 changed
after global routing), on its routed database and the slow SPEF of its views. Its placement and clock tree differ
from the trials', since the stage margins were derived anew and the repair on global routes no longer recovers
area. 1,072 of its judged nets are routed mostly on met1 (13 %, against 27 % on the release 1.1 layout), and on these
the global route comes within 10 % for 33.9 % of the nets. Its worst global-route estimates are now long nets that
the router put almost wholly on met4, estimated up to 4.6 times their extracted delay (``net61129``:
307 um on met4, estimated 17.0 ps, extracted 3.7 ps), and nets routed 800 um and more are estimated a median 41 %
low. The placement estimate lost 2.6 points against the trial, and nets routed mostly on met1 are estimated 53 % low
there.

The release 1.3 layout is measured by ``make check-correlation`` on the layout of its release commit, 91be615 (8,929
judged nets, 33 changed after global routing), on its routed database and the slow SPEF of its views. Its logic is
spread over a middle band twice as tall, and its first global route is held to the tracks and ends 34 tracks over
the adjusted capacity, where release 1.2's ended 2,831 over a capacity that the router had raised off the tracks.
The global route's share within 10 % rose by 3.1 points and its median error fell from 29 to 26 %, and the
placement's share rose by 3.4 points. By layer, the global route comes within 10 % on 30.7 % of the nets routed
mostly on met1 and on 12.7 % of those mostly on met4, which it still estimates a median 16 % high. At placement the
nets mostly on met1 are estimated a median 56 % low and come within 15 % for 5.5 % of them. Both bounds stay far off,
for the causes below, which the floorplan does not touch.

The release 1.6 layout is measured by ``make check-correlation`` on its routed database and the slow SPEF of its
views (9,607 judged nets, 27 changed after global routing). It is the release 1.5 netlist placed at a density of 0.35
in place of 0.45, and its first global route ends 20 tracks over where release 1.5's ended 83. The global route's
share within 10 % rose from 21.7 to 22.9 % and the placement's stayed at 21.0 %. The global route comes within 10 %
on 33.5 % of the nets routed mostly on met1 and on 11.9 % of those mostly on met4, which it estimates a median 21.6 %
high.

The release 1.7 layout is the release 1.6 route with two clock buffers sized up in the ECO stage. It judges the same
9,607 nets, with 27 changed after global routing, and gives the same figures to the tenth of a point.

Both bounds are missed. The causes, from the split of the error and the worst nets:

#. The detailed router chooses a net's layers itself. Of the nets over 300 um, 42 % end with most of their
   horizontal wire on another layer (met1 or met3) than their global route gave them, in both directions, and
   met1 has seven times the resistance of met3. The worst global-route errors are all such nets, estimated on met1
   and met2 and routed on met3 and met4 (for example a 900 um net estimated at 102 ps and extracted at 16 ps).
   The router moved the same share of nets when it was given no clocks, when every signal net was given to it
   first with its guides, and when the global router chose layers with and without timing (37 to 44 % in each of
   these trials, made with scratch scripts on the relaid database that are not kept). The layout relaid with the
   forecast moved 40 % of them, against 43 % on the final layout by the same count.
#. Where the layers agree (2,575 nets whose upper-layer share differs by less than 0.1), the median error is 19 %
   and the estimate is 15 % low. On those nets the estimated capacitance is 9 % above the extracted and the
   resistance 5 % below, so most of the rest comes from the shape of the estimated tree, which is built through
   the centres of the routing cells rather than along the wires. The forecast does not change this. On the 2,283
   such nets of the final layout it is 16 % low with a median error of 19 % (generated values: 15 % and 19 %), and
   13 to 17 % low in every band of extracted delay from 3 ps up, while its capacitance and resistance lie within
   +6 % and -9 % of sign-off's on the median net.
#. The generated placement values know no layers: nets routed mostly on met1 and met2 are estimated 50 % low and
   nets on met4 near right, and no single value per direction can serve both. The forecast assigns layers from the
   rules and lifts the placement share to 21 % on the final layout and 26 % on the relaid one, but nets mostly on
   met1 are still estimated 46 to 48 % low and nets mostly on met4 15 to 36 % high.

The stage margins therefore cannot rest on the estimates meeting these bounds. They are derived from the loss of
each endpoint between each stage and sign-off instead (Peacock-RoE specification, Sizes and margins), which
includes the estimate error as measured here.

Estimate model
--------------

The flow keeps the forecast as its estimate model, although it misses both bounds, because it is the better-founded
of the two. It prices each net from the rules file that sign-off extracts with, and not from one value per layer.
Its capacitance spreads less from sign-off's (-10 to +24 % from the 5th to the 95th percentile of the judged nets,
against -19 to +32 %), its resistance is 6 % low on the median judged net where the values are 15 % high, and it
predicts setup slack on global routes better (median endpoint 36 ps pessimistic against 62 ps on the final layout).
It gains 8 to 9 points at placement and loses nothing beyond 0.4 points at global route.

The relaid layout met timing in every stage's report, and the ECO stage repaired it in one round on extracted wires.
It has 1,279 more cells than the final layout (114,665 without fill) and 1 % more wire, with more of it on met3 and
met4. Its slacks against the final layout's:

=============================================== ================ ===================
slack, ns                                       final layout     relaid, forecast
=============================================== ================ ===================
final stage report, setup, worst clock          +2.982 (clk_eth) +2.927 (clk_eth)
final stage report, hold, fast corner           +0.176           +0.141
ECO stage's last check, setup, slow corner      +3.030           +2.931
ECO stage's last check, hold, fast corner       +0.095           +0.099
sign-off, setup                                 +3.028           +2.932
sign-off, hold                                  +0.095           +0.099
=============================================== ================ ===================

The sign-off figures of the relaid layout are from ``signoff run --only slack,electrical`` (both passed), those of
the final layout from the whole run of this release. The relaid layout fails the stage margin check on the reset
class at the clock tree stage: its reset endpoints lose up to 2.1 ns of setup, 6.4 ns of hold at the slow corner
and 2.5 ns at the fast corner between that stage and sign-off, against margins of 1.7, 2.3 and 1.1 ns, and the
check's rule would raise them to 2.5, 6.8 and 2.9 ns. Timed with the generated values instead of the forecast,
the same databases lose about as much (2.2, 5.9 and 2.1 ns), so the loss comes with the layout's reset paths at
the clock tree stage rather than with the check's estimates. The release 1.1 layout, built with the forecast and with hold repaired again
after the second slew repair on global routes, passes the margin check with the margins unchanged: its reset
endpoints lose at most 0.43 ns of setup and 0.46 and 0.28 ns of hold after the clock tree stage.
