Layout flow
===========

The block is built by a small Tcl library of stage scripts that every block shares, and a folder of the block's own
files. Make drives the stages for the block that it is given (``make BLOCK=peacock``, the default), and each stage
runs in a session of its own. Python generates the technology set-up from the installed kit and measures the
correlation of wire estimates with extraction. The commands of the tools themselves are kept in ``tools/``, as the
tools' README describes.

Files
-----

=================================== =================================================================================
file                                content
=================================== =================================================================================
``flow/lib/setup.tcl``              reads the technology, the libraries, the design and the constraints, sources the
                                    block's setup and checks that it sets every block variable
``flow/lib/floorplan.tcl``          floorplan stage: the block's floorplan and power grid files, then the database
``flow/lib/place.tcl``              placement stage: scan swap, first placement, registers beside the macro pins,
                                    relay registers halfway to them, scan stitch, timing-driven placement, spare
                                    cells, repair, legalization
``flow/lib/scan_swap.tcl``          every flip-flop to its scan twin, with ``SCE`` on ``scan_en``
``flow/lib/macro_registers.tcl``    registers that drive a macro input held just outside the macro's halo
``flow/lib/scan_stitch.tcl``        chains by location, one run of each clock domain per chain
``flow/lib/spare_cells.tcl``        groups of spare cells on a grid over the logic area, inputs tied, outputs open
``flow/lib/cts.tcl``                clock tree stage: the block's clock file, then propagated clocks and repair at
                                    both corners
``flow/lib/route.tcl``              global routing with antenna repair and repair on global routes, and detailed
                                    routing (``ROUTE_STEP``)
``flow/lib/final.tcl``              fill, supply check, final database, netlist and parasitics
``flow/lib/views.tcl``              hand-off views of one corner
``flow/lib/extract.tcl``            extraction of one corner with sign-off's extractor and rules, for the ECO stage
                                    and the views
``flow/lib/margins.tcl``            stage margins
``flow/lib/report.tcl``             timing reports of a stage and its slack summary
``flow/lib/timing.tcl``             reports of a database in another mode
``flow/lib/picture.tcl``            a picture of a DEF
``flow/lib/clock_network.tcl``      the cells, nets and sinks of one clock, traced from its port
``flow/lib/clock_report.tcl``       clock tree figures of a routed database at one corner
``flow/lib/clock_table.py``         the clock tree table from the figures of both corners
``flow/lib/area_report.tcl``        cell count and area by kind
``flow/lib/macro_pin_slew.tcl``     worst slew of each macro's address and mask buses at one corner, against the
                                    macro's own limit
``flow/lib/macro_pin_table.py``     the table of those slews over the corners (``make macro-pin-report``)
``flow/lib/power_groups.py``        power in the workload by group, from sign-off's power results
``flow/lib/tech_setup.py``          technology set-up
``flow/lib/stamp.py``               input digest of a stage
``flow/lib/stream_gds.py``          the routed DEF merged with the layouts of the cells and macros
``flow/lib/power_sources.py``       supply feed points for the sign-off settings
``flow/lib/design_files.py``        file lists of ``design.json`` for make
``flow/peacock/block.mk``           the block's make variables
``flow/peacock/setup.tcl``          the block's Tcl variables
``flow/peacock/floorplan.tcl``      outline, macro placement, keep-outs and pins
``flow/peacock/pdn.tcl``            supply connections, taps and the power grid
``flow/peacock/clock.tcl``          clock tree settings, macro clock pins and gated clock buffers
``flow/peacock/stage_margins.tsv``  the block's stage margins, by stage, endpoint class and check
``flow/peacock/unit_sides.tsv``     side of the macro field and role of each unit and port
``flow/peacock/eco.tcl``            the block's ECO stage: checks and repair on extracted wires, one round a session
``flow/peacock/check_floorplan.py`` floorplan and scan check of the placed block (``make check-floorplan``)
``flow/peacock/cell_counts.py``     cells of the synthesized netlist by unit
=================================== =================================================================================

Stages
------

Every layout stage reads the database of the stage before it and writes its own database (``.odb``) and a DEF of
the same content into ``build/<block>/``. The layout tool reads only its own databases, so pictures, sign-off and
the checks read the DEF. Reports go to ``build/<block>/reports/`` and logs to ``build/<block>/logs/``.

================ ================= ==================== ==============================================================
make target      script            reads                writes
================ ================= ==================== ==============================================================
``tech``         ``tech_setup.py`` the kit              ``build/tech/``
``synth``        synthesis script  RTL, constraints     ``synth.v``, ``stages/``
``floorplan``    ``floorplan.tcl`` ``synth.v``          ``floorplan.odb``
``place``        ``place.tcl``     ``floorplan.odb``    ``global_place.odb``, ``place.odb``, ``place.v``,
                                                        ``scan_chains.txt``
``cts``          ``cts.tcl``       ``place.odb``        ``cts.odb``
``global-route`` ``route.tcl``     ``cts.odb``          ``global_route.odb``, ``global_route.guide``
``route``        ``route.tcl``     ``global_route.odb`` ``route.odb``
``eco``          ``eco.tcl``       ``route.odb``        ``eco.odb``, ``eco_slow.spef``, ``eco_fast.spef``,
                                                        ``reports/eco_changes.txt``, ``reports/eco_rounds.txt``
``final``        ``final.tcl``     ``eco.odb``          ``final.odb``, ``final.v``, ``final_slow.spef``,
                                                        ``final_fast.spef``
``gds``          ``stream_gds.py`` ``final.def``        ``final.gds``
``views``        ``views.tcl``     ``final.odb``        ``views/``, one session for each corner
================ ================= ==================== ==============================================================

Before the scan stitch, placement moves every register that passes a word straight from another register to a
register beside a macro pin halfway between the two, and holds it there through the timing-driven placement. The
placer would leave such a register at either end, and one cycle would then carry the whole way. In peacock these are
the parser's 128 ``payload_data`` registers, whose word goes from the Ethernet edge to the jitter buffer's write
registers in the west half (run record Parser path: the write word across the die).

Placement also moves every register that takes an input port or drives an output port straight to the core edge
across from its pin (``flow/lib/port_registers.tcl``), and after the timing-driven placement it builds each domain's
reset tree (``flow/lib/reset_tree.tcl``). Between the two it makes the spare cell groups for a change by metal only
(``flow/lib/spare_cells.tcl``, specification section Spare cells), after the stitch so that no spare flip-flop joins
a chain. The timing-driven placement itself inserts and sizes no cell: placement's
repair does that work against the stage margins by class.

Placement and the clock tree stage then give back the slack that paths keep beyond their margins (``recover_area``,
and the layout tool's setting that setup repair spend slack on area, both in ``OPTIMIZE_HOOK``). The repair on
global routes mends only what fails and gives no slack back (``keep_slack``), because the clock tree margins are
measured from each endpoint's slack after the tree. Before routing, hold repair mends only the endpoints under
``hold_margin`` (0.05 ns) and keeps nothing in hand at the others. Every stage writes its cell count, cell area,
buffers, inverters and hold delays after each step to ``reports/cell_tally.txt``, and ``make stage-tally`` counts
the same figures in each stage's database into ``reports/stage_tally.txt``.

The clock tree stage builds the trees with the block's settings (``clock_tree_buffers``, ``clock_leaf_pins``,
``clock_leaf_span``, ``clock_slew_aim``, ``clock_skew_limit``), joins the macro clock pins as described in the
specification, and gives each clock gate whose clock pin misses the slew aim a clock buffer of its own. Global and
detailed routing, and the ECO stage's rerouting, hold every signal net longer than ``long_net_length`` (250 um) to
met2 to met4 (``flow/lib/long_nets.tcl``).

Placement times the slow corner alone. From the clock tree on, the stages time the slow and the fast corner together,
and the ECO stage repairs once more on extracted wires after detailed routing, because some nets take detours
through the channels between macros that no earlier estimate sees. It works in rounds, at most ``ECO_ROUNDS`` (3):
each round extracts the slow, fast and typical corners with sign-off's extractor and rules
(``flow/lib/extract.tcl``), checks setup and hold at the slow and fast corners, slew, capacitance and fanout, and
the slew at every register and clock gate clock pin at the typical corner against sign-off's 150 ps, and stops with no change when
nothing fails. Otherwise it
repairs only the kinds of check that fail, legalizes the new and resized cells with every other cell locked, routes
the touched nets again, and logs every added, removed, resized or moved cell and every rerouted net. Each round lists
its failing endpoints in ``eco_rounds.txt``.

Hold repair in the ECO stage mends only the endpoints whose hold slack is below ``routed_hold_margin`` (0.01 ns) and
leaves every other endpoint as it is. Where the layout tool's repair would otherwise keep slack in hand at endpoints
that meet the margin, its hook (``REPAIR_HOOK``, set in ``tools/tools.mk``) gives the stage a repair that does not.
On the routed database of release 1.0, whose first round found 10 port registers short of hold at the fast corner
(worst -0.072 ns), the stage added 6 cells, resized 4 and rerouted 19 nets, where a repair to 0.05 ns at every
endpoint had added 1,362 cells, resized 213 and rerouted 3,242 nets (run record ECO hold).

Each round also reads the latest register arrival of every clock that the block's ``CLOCK_INSERTION_CEILING``
holds, at the slow corner with the derates off, and counts the registers clocked later than the ceiling less
``clock_insertion_margin`` (0.01 ns). Where any is late, the clock buffers on the latest register's path each try
their next larger size in the timer, and the one that gives the clock's registers the earliest latest arrival is
kept, move by move, until the clock is within that target or no buffer on the path gains; hold is repaired in the
same round, as the registers on the resized branches launch earlier. The placement estimates that the tree is built on
fell short of the routed arrivals by up to 0.29 ns on single branches of the release 1.6 layout, so the routed tree is
repaired here, on the extractor's parasitics.

A clock buffer that drives a register clock pin with more than 150 ps of slew at the typical corner takes the next
larger size in each round. The tree builder can put a macro's clock buffer and a register a few hundred micrometres
apart on one leaf, and the slow corner's limits do not show that. On the release 1.1 layout two rounds resized two
leaf buffers (run record Release 1.1 layout record, section Clock slew at the typical corner).

The first global route is held to the tracks at the layer adjustments and judged before any repair by
``flow/lib/route_check.py`` (``make check-route``), which fails on any overflow in the route's final congestion
table and on any gcell edge in its congestion report. Detailed routing starts only when the check passes, or while
``signoff/pending`` lists it under ``first_route`` and the route ends no more tracks over than the block's
``FIRST_ROUTE_CEILING``, the listed figure. Above it the stage stops, so that a new layout cannot end worse than the
listed one unseen.

After the clock tree stage, ``flow/lib/tree_levels.tcl`` counts the cell levels from each clock port to its
registers and reads the latest register arrival at the slow corner on placement estimates with the derates off, and
``flow/lib/tree_check.py`` holds the deepest register of each clock named in the block's ``CLOCK_LEVEL_CEILING``
and the latest one of each clock named in its ``CLOCK_INSERTION_CEILING`` to the listed figures; above either the
stage stops. ``make check-clock-tree`` holds the routed layout to the same ceilings from the slow corner's figures of
``make clock-report``, and is one of the own checks that ``make signoff`` runs.

The global-route stage repairs twice: once on the first global routes, and once more on the new routes that the
nets touched by the first repair get at its end, hold delays among them. The second repair is for slew and load, and
it is followed by hold repair to ``hold_margin``, because the slew repair sizes some delay cells on the short port
paths back to buffers. Without it ten port registers reached detailed routing with hold missed on the stage's own
estimate.

Each stage from ``tech`` to ``final`` has a stamp in ``build/<block>/stamps/``, which holds a digest of the content
of its inputs: the netlist or the DEF of the stage before, the library and block scripts that it sources, the
constraints, the technology set-up and ``FLOW_MODE``. The stamp is rewritten only when the digest changes, and the
database depends on the stamp, so a stage reruns only when the content of an input has changed. The GDS depends on
the final database and on its script by time.

The other targets read the databases that the stages leave:

======================= ==============================================================================================
make target             function
======================= ==============================================================================================
``timing-shift``        timing of the placed block in scan shift
``equiv``               equivalence of the placed netlist with the RTL
``early``               sign-off's early checks of the placed DEF
``band-plan``           each unit's area and nets to the macros' ports, the edges and the other units, from the
                        floorplan database
``check-floorplan``     the block's floorplan, band, spare cell and scan check, ``flow/<block>/check_floorplan.py``
``check-route``         the first global route held to the tracks, ``build/<block>/reports/global_route_first.txt``
``check-clock-tree``    the routed clock trees held to the listed ceilings on cell levels and insertion
``spare-trial``         two spare inverters wired into a net by metal only, then sign-off's frozen and equivalence
                        checks of the result (``TRIAL_DB`` names the routed database)
``check-correlation``   net delay estimates against extraction, for the correlation record
``power-sources``       supply feed points for the sign-off settings, from the floorplan DEF
``clock-plan``          placement figures of each clock domain, ``build/<block>/reports/clock_plan.tsv``
``clock-report``        clock tree table of the routed block, ``build/<block>/reports/clock_tree.txt``
``area-report``         cell area by kind of the routed block, ``build/<block>/reports/area_by_kind.txt``
``power-report``        power by group from sign-off's results, ``build/<block>/reports/power_groups.txt``
``picture``             picture of the placed block
``picture-final``       small picture of the routed block
======================= ==============================================================================================

Reports
-------

The three reports describe a routed layout and judge nothing. ``ROUTED_DB`` names the database of the clock and area
reports (``build/<block>/final.odb`` by default), ``CLOCK_SPEF_DIR`` the folder of the views' SPEF files that the
clock report reads, and ``POWER_DIR`` the power folder of a sign-off run (``build/signoff/<block>/power``). Each target
fails when an input is missing or a figure can't be computed.

A clock network holds every cell reached from the clock's port through buffers, inverters, other gates and clock
gates (``CLK`` to ``GCLK``). Registers and macros end it, and antenna diodes on its nets are left out. The clock
report times each corner in a session of its own, on that corner's library and SPEF, with propagated clocks and the
derates taken off, so that an insertion delay is the plain arrival of the rising edge at the pin. Skew is the latest
arrival less the earliest over the same pins. Clock-pin slews are counted against sign-off's 150 ps at the typical
corner. A level is one cell between the port and a register clock pin, clock gates included. Wire length is the
routed length of every net of the network, the port's net included.

============== ===================================================================================================
kind           cells
============== ===================================================================================================
registers      flip-flops
clock cells    the clock network, clock gates included
data buffers   buffers and inverters off the clock network (``buf``, ``inv``, ``clkbuf``, ``clkinv`` and the like)
hold delays    ``dlygate`` cells
logic          every other standard cell that is not physical
physical       taps, fill, decaps and antenna diodes, outside the cell area
============== ===================================================================================================

Sign-off's cell area counts every standard cell but fill and taps, so it holds the antenna diodes, and the area
report gives the sum with them as well. The power report takes sign-off's register and clock groups from
``clocks.log`` and every instance's power from ``instances.tsv``. The macros carry their own Liberty power, and
sign-off's total adds ``power.macro_mw`` for each of them on top, as the report's last lines do.

Block variables
---------------

A block sets these make variables in ``flow/<block>/block.mk``:

=========================== ====================================================================================
variable                    meaning
=========================== ====================================================================================
``DESIGN``                  top module, and the name of the views and of the GDS top cell
``RTL_FILES``               RTL files, in compile order
``MACRO_MODELS``            simulation models of the macros, for the gate-level checks
``SDC``                     constraints of the block
``SRAMS``                   SRAM macros that the block instantiates
``SIGNOFF_CONFIG``          the sign-off settings of the block
``FIRST_ROUTE_CEILING``     tracks over that a listed first global route may end at
``CLOCK_LEVEL_CEILING``     ``CLOCK=LEVELS`` for each clock whose tree depth is held
``CLOCK_INSERTION_CEILING`` ``CLOCK=NS`` for each clock whose latest register arrival at the slow corner is held
=========================== ====================================================================================

It sets these Tcl variables in ``flow/<block>/setup.tcl``, which the stages and the synthesis script source:

========================== ======================================================================================
variable                   meaning
========================== ======================================================================================
``block_clocks``           clock ports, each with a clock of the same name
``block_resets``           reset ports, whose synchronizer first stages end no scan chain
``place_density``          target density of global placement
``hold_margin``            hold repair margin after the clock tree and on global routes
``routed_hold_margin``     hold slack to which the ECO stage mends the failing endpoints on extracted wires
``layer_adjustments``      capacity reduction of each routing layer in global routing, by layer name
``port_register_inset``    distance of a port register from the core edge, um
``port_register_skip``     port name patterns without a port register
``clock_tree_buffers``     cells of the clock trees
``clock_leaf_pins``        most clock pins on a leaf
``clock_leaf_span``        largest width plus height of a leaf, um
``clock_slew_limit``       slew limit that the tree builder holds the register clock pins to at the slow corner, ns
``clock_slew_aim``         slew aim at the clock gate clock pins at the slow corner, ns
``clock_skew_limit``       skew limit of the tree builder, its reserve for routing included, ns
``clock_insertion_margin`` margin below the listed insertion ceiling to which the ECO stage repairs the routed trees, ns
``long_net_length``        span above which a signal net keeps off met1, um
``spare_group_cells``      kind, cell and count of each spare cell in a group
``spare_reach``            largest distance from a placed logic cell to a spare group, um
``spare_grid_reach``       distance within which the spare grid keeps every point of the logic area, um
========================== ======================================================================================

Its floorplan file starts from the linked netlist and must leave the outline, the tracks, the macros, the keep-outs
and every signal pin placed. The power grid file follows it in the same session. The clock file builds the trees on
the placed design, with the block's own settings for the tree builder. Margins, propagated clocks and repair are left
to the library.

The library also expects the following of a block. The constraints hold the plain setup uncertainties in an array
``setup_uncertainty``, read the mode from ``SIGNOFF_MODE``, set propagated clocks once ``clock_tree_built`` is set,
and list the clock of each scan chain in ``scan_chain_clocks``. The scan ports are ``scan_en``, ``scan_in[n]`` and
``scan_out[n]``. The SRAM read data pins match ``dout*``.

Make passes the block and stage to the scripts in the environment:

================= =============================================================================================
variable          meaning
================= =============================================================================================
``BLOCK_DIR``     the block's folder
``DESIGN``        the top module
``SDC``           the constraints
``TECH_DIR``      the technology set-up, ``build/tech``
``OUT_DIR``       the build folder of the block, ``build/<block>``
``NETLIST``       the synthesized netlist that the floorplan reads
``INPUT_DB``      the database of the stage before
``ROUTE_STEP``    ``global`` or ``detailed``
``ECO_ROUND``     the round of the ECO stage, from 1
``ECO_ROUNDS``    the most rounds of repair in the ECO stage (3)
``FLOW_MODE``     ``func`` or ``shift``, the mode in which the constraints are read
``REPAIR_HOOK``   the layout tool's hold repair for the ECO stage, from ``tools/tools.mk`` (optional)
``ESTIMATE_HOOK`` estimate settings of the layout tool, sourced after the generated wire values
================= =============================================================================================

Technology set-up
-----------------

The technology set-up is generated at build time from the installed sky130A kit into ``build/tech/``, and every
block shares it. The kit's files are not copied into the project. The script fails when a kit file is missing or
when it finds no cell of a kind that the flow needs.

=========================================== ==========================================================================
entry of tech.tcl                           content
=========================================== ==========================================================================
``dont_use``                                cells that need a second supply, have no layout view, are probes,
                                            three-state or latches outside clock gates, flip-flops with no scan twin,
                                            and ``and2_0``, with each reason in ``dont_use.txt``
``scan_pairs``, ``scan_cells``              each usable flip-flop with its scan twin, and the twins
``clock_buffers``, ``clock_root``           ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, and the last for the tree
                                            roots
``hold_cells``                              delay cells for hold repair
``tie_cell``                                the tie cell with both a high and a low output
``tap_cell``                                the well tap
``fill_cells``, ``decap_cells``             fill cells and decoupling cells
``diode_cell``                              the antenna diode
``signal_layers``, ``power_layers``         met1 to met4, and met1, met4 and met5
``rc_min``, ``rc_nom``, ``rc_max``          the kit's extraction rules at minimum, nominal and maximum RC
``lib_slow``, ``lib_typical``, ``lib_fast`` the cell Liberty at the slow, typical and fast corners
``wire_rc``                                 ``wire_rc.tcl``: resistance and capacitance per um of every routing
                                            layer, of each direction for placement, and per cut of every via, at
                                            the slow, typical and fast corners
``cell_lef``                                a copy of the cell LEF without the gate area on the diode pin
``sram_lef``                                copies of the SRAM LEFs with an input gate area on every input pin
``sram_lib``                                the kit's SRAM Liberty as it stands, with its 0.04 ns transition limit on
                                            the address and mask pins
=========================================== ==========================================================================

The gate area on the diode pin is taken off because with it the layout tool counts each diode as a gate, which
sign-off's antenna check does not. Every stage repairs the SRAM address and mask pins against the kit's 0.04 ns,
which no cell meets, so their slew comes out near the smallest that a driver beside the pin gives. Sign-off holds
them to the constraints' 1.0 ns as listed macro pins, and ``make macro-pin-report`` gives the worst slew of each
bus at each corner of the routed layout. Before extraction, wires are estimated with values that the set-up derives
from the extraction rules that sign-off uses at each corner. The session setup sets them for each corner that a
stage times, and the slow values where it times one corner.

The session setup then sources the file of estimate settings that ``ESTIMATE_HOOK`` names, where the tools' make
include sets it. The layout tool's file has every estimate foretell extraction from sign-off's maximum rules in
place of the values. The tool holds one rules file for all corners of a session, so the stages that time the fast
corner too price it with the maximum rules as well. Without the file, as in an OpenROAD session, the values hold.
The correlation record gives the measurements behind this choice (Peacock-RoE correlation record, Estimate model).

Stage margins
-------------

The block's margins stand in ``flow/<block>/stage_margins.tsv``, by stage (synthesis, placement, clock tree), by
endpoint class (data, crossing, view, port, SRAM read, SRAM write, SRAM input, clock gate, reset) and by check
(setup, hold).
They are derived in the specification (Peacock-RoE specification, Stage margins) from the loss of every endpoint
between each stage and sign-off. The crossing, view and port classes follow from the side of the macro field and
the role of each unit and port, which ``flow/<block>/unit_sides.tsv`` gives. While a stage optimizes,
``apply_stage_margin`` raises each clock's setup uncertainty by the stage's data margin and
``apply_class_margins`` puts the larger class margins on the clock pins of the registers of those classes, and
the SRAM input class's margin on the clock pin of the macro port whose inputs it holds (``clk0`` or ``clk1``).
``remove_stage_margin`` puts the plain values back before the stage reports. Synthesis aims at 15 % of each period
instead of its margin, and hold repair keeps its own margins, for the reasons that the specification gives.
``make check-margins`` reads the same files and fails when any endpoint loses more between a stage and sign-off
than its class's margin, or when its class differs between stages or from the one that its sign-off path demands.
``MARGIN_INPUT`` and ``MARGIN_TIMING`` point it at another layout's build and sign-off timing, which it only reads,
and ``MARGINS`` names the folder of its output.

================ ================= ============================================================
stage            margin applied    to
================ ================= ============================================================
synthesis        15 % of period    the synthesis script's own copy of the constraints
placement        placement         setup repair after timing-driven placement
clock tree       clock_tree        repair after the tree is built
global route     clock_tree        repair on global routes
================ ================= ============================================================

Correlation record
------------------

``make check-correlation`` measures the driver to load wire delay of every net over 100 um on the routed
database, with parasitics estimated from placement, estimated from the global routes that the global-route stage
wrote, and extracted. Nets whose driver or loads changed after global routing are shown apart. The method, the
values and the results are in the correlation record (Peacock-RoE correlation record).

Engineering changes
-------------------

An ECO of a block is a file in the block's folder, ``flow/<block>/eco.tcl``. Its stage runs between ``route``
and ``final``, with a stamp like the other stages, and the final stage reads the ECO stage's database.
``ECO_INPUT`` names another routed database to start from.

A functional change by metal only on a released layout is kept apart from the flow, in ``eco/`` and its make
includes, so that ``rtl/``, ``tb/``, the constraints and the flow stay as released and still build the released
layout. The one such change, release 1.4's ``SYNC_LOST`` bits on the release 1.3 layout, runs at commit db5e9ad,
whose Makefile includes ``eco/change.mk`` and ``eco/bench.mk`` (``make eco-signoff``). From release 1.5 the bits
are part of the RTL, the block is laid out anew, and the Makefile no longer includes ``eco/``. At that commit make
copies ``rtl/`` and ``tb/`` to ``build/<block>/change/`` and applies the change's patches (``make
change-sources``), synthesizes the patched RTL as the reference of the equivalence check (``make change-synth``),
and runs the change script on the released routed database (``make change-layout``).

The change script finds every cell, pin and net by query, stops on a missing object or a spare in use, and wires
spare cells by metal only. Its touched nets are routed with every other routed net held as special wiring and with
the diode cells barred, since the detailed router otherwise repairs its own violations by moving the nets beside
them and the global router's antenna repair adds diodes. A long leg that the router cannot keep within the slew limit may be
drawn by the script on the route of least capacitance over the free met3 and met4 tracks (``flow/lib/quiet_route.py``,
priced per um of wire and per um of a neighbour on the next track), held as special wiring while the other touched
nets are routed again with the tracks beside it blocked, and then checked with the router's check of the routed
design, which must find no violation. The touched nets' routes are then spliced into the released
DEF by ``flow/lib/splice_def.py``, which stops on any difference outside the nets, and the changed database is read
from that DEF (``flow/lib/def_database.tcl``). ``make change-views`` writes the views of the changed layout with the
block's own rules, ``make change-paths`` the slack and slew through every touched net before and after, ``make
change-ceiling`` checks sign-off's ceiling on rerouted nets against the change's count, and ``make eco-signoff``
runs all of it from a clean checkout with the change's own sign-off configuration.

Adding a block
--------------

#. Create ``flow/<block>/`` with ``block.mk``, ``setup.tcl``, ``floorplan.tcl``, ``pdn.tcl``, ``clock.tcl``,
   ``stage_margins.tsv`` and ``unit_sides.tsv``, following peacock's files. Every unit and port must have a row in
   ``unit_sides.tsv``, because a stage stops at an endpoint that it cannot class.
#. Write the block's constraints to the conventions above, and its sign-off settings.
#. Run ``make BLOCK=<block> final gds``. The results go to ``build/<block>/``.

The technology set-up covers the kit's two SRAM macros of peacock. A block with other macros needs them added to
the set-up script.
