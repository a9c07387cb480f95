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

The technology set-up generates the values that every estimate uses (``build/tech/wire_rc.tcl``) from the
extraction rules that sign-off uses at each corner: maximum rules at the slow corner, nominal at the typical and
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
================================================ ============ ============ ================ ================

The final layout is the one that the whole sign-off run of this release was made on (9,315 judged nets, 160
changed after global routing); its report, split by length, layer and via count, is kept in
``runs/final_signoff.rst``. The frozen layout is the one of commit c961a40. The like-for-like rows were measured on its ``final.odb``
against sign-off's slow SPEF with the check of this record. The relaid row is a full layout of the frozen RTL with
the generated values in every stage, and its detailed routing run without clocks (9,663 judged nets, 121 changed
after global routing).

Both bounds are missed. The causes, from the split of the error and the worst nets:

#. The detailed router chooses a net's layers itself. Of the nets over 300 um, 42 % end with most of their
   horizontal wire on another layer (met1 or met3) than their global route gave them, in both directions, and
   met1 has seven times the resistance of met3. The worst global-route errors are all such nets, estimated on met1
   and met2 and routed on met3 and met4 (for example a 900 um net estimated at 102 ps and extracted at 16 ps).
   The router moved the same share of nets when it was given no clocks, when every signal net was given to it
   first with its guides, and when the global router chose layers with and without timing (37 to 44 % in each of
   these trials, made with scratch scripts on the relaid database that are not kept).
#. Where the layers agree (2,575 nets whose upper-layer share differs by less than 0.1), the median error is 19 %
   and the estimate is 15 % low. On those nets the estimated capacitance is 9 % above the extracted and the
   resistance 5 % below, so most of the rest comes from the shape of the estimated tree, which is built through
   the centres of the routing cells rather than along the wires.
#. The placement estimate knows no layers: nets routed mostly on met1 and met2 are estimated 50 % low and nets on
   met4 near right, and no single value per direction can serve both.

The stage margins therefore cannot rest on the estimates meeting these bounds. They are derived from the loss of
each endpoint between each stage and sign-off instead (Peacock-RoE specification, Sizes and margins), which
includes the estimate error as measured here.
