Runs
====

One row for each run of the flow that decided something. Timing is at the slow corner (ss, 1.60 V, 100 C) with
5 % OCV, 10 % on the SRAMs and the specified uncertainty, in functional mode. Placed runs have ideal clocks and
wires estimated from placement. Routed runs are timed by sign-off on extracted wires with propagated clocks, and
their hold figure is at the fast corner (ff, 1.95 V, -40 C). The SRAM figures rest on typical-only models and are
estimates.

=================== ========== ================ ================ ========== ============= ===== ================
run                 stage      WNS core / eth   TNS core / eth   hold WNS   routing       DRC   cell area
=================== ========== ================ ================ ========== ============= ===== ================
first_placement     placement  -0.420 / +2.416  -0.842 / 0.000   +0.291     1.128 top 1 % n/a   0.764 mm2
stage_margins       placement  +2.804 / +2.538  0.000 / 0.000    +0.298     1.137 top 1 % n/a   0.694 mm2
first_signoff       GDS        +2.126 / +1.995  0.000 / 0.000    +0.100     2,104 tracks  0 / 0 0.746 mm2
second_signoff      GDS        +1.854 all       0.000 / 0.000    -0.066     1,635 tracks  0 / 1 0.758 mm2
third_layout        GDS        +1.851 all       0.000 / 0.000    +0.085     1,635 tracks  0 / - 0.760 mm2
frozen_signoff      GDS        +2.307 all       0.000 / 0.000    +0.085     263 tracks    0 / 0 0.763 mm2
frozen_signoff_2    sign-off   +2.307 all       0.000 / 0.000    +0.085     263 tracks    0 / 0 0.763 mm2
flow_library        GDS        +2.307 all       0.000 / 0.000    +0.085     263 tracks    0 / - 0.763 mm2
eco_stage           sign-off   +2.307 all       0.000 / 0.000    +0.085     263 tracks    0 / - -
margins_F           sign-off   +3.046 all       0.000 / 0.000    +0.087     -             - / - -
corr_relaid         final      +2.069 / +1.653  0.000 / 0.000    +0.188     246 tracks    0 / - -
closure_1           ECO        -1.027 all       - / -            +0.103     4,231 tracks  0 / - -
closure_2           ECO        +1.897 all       0.000 / 0.000    -0.099     4,355 tracks  0 / - -
final_layout        sign-off   +3.028 all       0.000 / 0.000    +0.095     713 tracks    0 / 0 0.785 mm2
release_run         sign-off   +3.028 all       0.000 / 0.000    +0.095     713 tracks    0 / 0 0.785 mm2
forecast_relaid     sign-off   +2.932 all       0.000 / 0.000    +0.099     1,626 tracks  0 / - -
parser_path         sign-off   +2.964 all       0.000 / 0.000    +0.076     1,282 tracks  0 / - -
merged_flow         sign-off   +3.075 all       0.000 / 0.000    +0.018     -             0 / - -
window_60um         ECO        +1.906 all       0.000 / 0.000    +0.045     2,418 tracks  0 / - -
channel_rows        ECO        +1.397 all       0.000 / 0.000    +0.066     2,931 tracks  0 / - -
release_region      global     -                -                -          not routed    - / - -
cells_back          global     +0.392 / +2.537  0.000 / 0.000    +0.101     11,141 tracks - / - -
cells_back_rows     global     -0.985 / +2.010  -42.017 / 0.000  +0.000     11,235 tracks - / - -
channel_100         sign-off   +2.663 all       0.000 / 0.000    +0.074     162 tracks    0 / - 0.803 mm2
release_11_first    sign-off   +2.663 all       0.000 / 0.000    +0.074     162 tracks    0 / 0 0.803 mm2
release_11          sign-off   +2.663 all       0.000 / 0.000    +0.091     162 tracks    0 / 0 0.803 mm2
margin_classes      placement  +3.485 / +3.264  0.000 / 0.000    +0.346     -             n/a   -
reset_tree          clock tree +3.355 / +2.974  0.000 / 0.000    +0.100     not routed    - / - -
long_nets_off       ECO        +1.821 all       0.000 / 0.000    +0.032     3,023 tracks  0 / - 0.711 mm2
long_nets_on        ECO        +1.947 all       0.000 / 0.000    +0.013     3,135 tracks  0 / - 0.714 mm2
release_12_first    sign-off   +1.936 all       0.000 / 0.000    +0.013     2,831 tracks  0 / 0 0.712 mm2
release_12          sign-off   +2.256 all       0.000 / 0.000    +0.011     2,831 tracks  0 / 0 0.715 mm2
bands_outer         clock tree +1.630 / +2.258  0.000 / 0.000    +0.051     245 tracks    - / - -
channels_pins       clock tree +1.832 / +2.436  0.000 / 0.000    -          22 tracks     - / - 0.711 mm2
density_035         clock tree +1.824 / +2.287  0.000 / 0.000    +0.050     5 tracks      - / - 0.714 mm2
release_13_first    sign-off   +2.286 all       0.000 / 0.000    +0.024     24 tracks     0 / - -
release_13_second   sign-off   +2.322 all       0.000 / 0.000    +0.028     180 tracks    0 / - -
release_13          sign-off   +1.995 all       0.000 / 0.000    +0.020     34 tracks     0 / 0 0.709 mm2
change_14_first     sign-off   +1.906 all       0.000 / 0.000    +0.020     not routed    - / - -
change_14           sign-off   +1.989 all       0.000 / 0.000    +0.020     not routed    0 / 0 0.709 mm2
change_14_drawn     sign-off   +1.989 all       0.000 / 0.000    +0.020     not routed    0 / 0 0.709 mm2
release_14          sign-off   +1.989 all       0.000 / 0.000    +0.020     not routed    0 / 0 0.709 mm2
sram_limit          ECO        +1.868 all       0.000 / 0.000    +0.030     16 tracks     0 / - 0.716 mm2
release_15_first    sign-off   +2.022 all       0.000 / 0.000    +0.030     84 tracks     0 / 0 0.717 mm2
release_15          sign-off   +2.058 all       0.000 / 0.000    +0.014     83 tracks     0 / 0 0.714 mm2
release_16_trials   global rt. -                -                -          13 to 760     n/a   0.713 to 0.718
release_16_first    sign-off   +1.647 all       0.000 / 0.000    +0.013     20 tracks     0 / 0 0.718 mm2
release_16          sign-off   +1.647 all       0.000 / 0.000    +0.013     20 tracks     0 / 0 0.718 mm2
release_17_first    sign-off   +1.647 all       0.000 / 0.000    +0.013     20 tracks     0 / 0 0.718 mm2
release_17          sign-off   +1.647 all       0.000 / 0.000    +0.013     20 tracks     0 / 0 0.718 mm2
=================== ========== ================ ================ ========== ============= ===== ================

For placed runs the routing column is the placer's ratio of routing demand to capacity in the most crowded 1 % of
the die. For routed runs it is the global router's overflow, in tracks over the capacity left after the layer
adjustments, and the DRC column gives the router's markers and those of the kit's DRC deck. Where the WNS reads
"all", it is the worst over every clock, including the recovery checks of the resets, because the per-clock
figures of that run were not kept. The records are ``first_placement.rst``, ``stage_margins.rst``,
``first_signoff.rst`` and ``frozen_signoff.rst``. The frozen_signoff row is the first layout of the frozen RTL
(commit 526eee3), built from a fresh clone of commit f5bedab. The frozen_signoff_2 row is the second whole run on
that layout, at commit c961a40 with the corrected testbench, which gave SIGNOFF PASS at the block level.

flow_library is the layout rebuilt after the flow was arranged as a library, identical in DEF and GDS to the frozen
layout (``flow_library.rst``). eco_stage is the frozen layout routed again and repaired by the new ECO stage, timed
by sign-off's slack, electrical and routing checks (``eco_stage.rst``). margins_F is the last layout of the stage
margin derivation, timed by sign-off's slack check only (``stage_margins.rst``). corr_relaid is the frozen RTL relaid
with the wire values from the extraction rules, timed by the flow on its own extraction (correlation record).
closure_1 and closure_2 are the layouts after the late RTL changes, timed by the ECO stage, the first on the layout tool's extraction and the second on sign-off's:
the first diverged in the ECO stage, and the second, with the second repair on global routes, ended its first
round with two hold misses and 80 slew misses (``closure_layout.rst``). final_layout is the whole sign-off run of the
final layout in a fresh clone, and release_run the same layout under the release bars (``final_signoff.rst``).

The runs from forecast_relaid on belong to release 1.1. forecast_relaid is the RTL of release 1.0 laid out with the
layout tool's forecast in every stage (correlation record), and parser_path the same RTL with the payload registers
placed halfway and hold repaired after the second slew repair (``parser_path.rst``, ``eco_hold.rst``); both were
timed by sign-off's slack check only. merged_flow is that RTL with both changes together. window_60um to channel_100
are the layouts of the RTL with queue entries and data slots, the first three timed by the ECO stage on sign-off's
extractor and the next three only to global route (``release_layout.rst``); channel_100 was timed by sign-off's
slack and electrical checks. release_11_first is the first release run, which failed the clock check on three
clock pins at the typical corner, and release_11 the release run of the layout repaired by the ECO stage
(``release_signoff.rst``).

margin_classes belongs to release 1.2. It is the RTL of release 1.1 placed with the stage margins split by endpoint
class, where placement's setup repair aims at 3.0 ns on local endpoints and larger margins only on the registers of
the crossing, view, SRAM write and clock gate classes (``margin_classes.rst``). Its cell area is counted apart in
that record, and its routing figure was not kept. reset_tree is the RTL of release 1.1 placed with the reset trees
and taken through the clock tree stage, whose slack and fast-corner hold it shows (``reset_tree.rst``).

long_nets_off and long_nets_on are one placement and clock tree of the release 1.2 netlist (commit d9c3279) routed
without and with the rule that holds nets over 250 um to met2 to met4, timed by the ECO stage's first round on the
flow's extraction (``long_nets.rst``). release_12_first is the first layout of the release 1.2 flow with the
committed margins, whose whole sign-off passed while 85 endpoints lost more than their clock tree margins (design
review, case P14), and release_12 the release run of the layout whose repair on global routes recovers no slack
(``release_12.rst``). Their routing figure is the first global route's overflow over the adjusted capacity, counted
after the global router had added met3 and met4 capacity off the tracks (``release_12.rst``).

bands_outer to density_035 belong to release 1.3. They are the release 1.2 netlist laid out through global routing on
the new floorplan: bands_outer with the macro rows 100 and 120 um from the core edges and the release 1.2 channels
and density (0.6), channels_pins with channels of 120 and 100 um, the north ports over the channels and a density of
0.45, and density_035 the same at 0.35. Their WNS and hold figures are the clock tree stage's, the hold at the fast
corner, and their cell area that after the clock tree stage. Their routing figure, and that of every release 1.3
row, is the first global route held to the tracks, in tracks over the adjusted capacity after its rounds
(``make check-route``). release_13_first is the first full layout of the new floorplan, with 46 spare groups of the
first mix and the release 1.2 margins and sides, and release_13_second the second, with the release mix of spares and
the new sides; both were timed by sign-off's slack check and gave the stage margins of release 1.3
(``release_13.rst``). release_13 is the release run of commit 91be615 under the release bars (``release_13.rst``). change_14_first is the first change
layout of release 1.4, timed by sign-off's slack and electrical checks alone (16 pins over the slew limit), and
change_14 the recording run of the release 1.4 change on commit 1626ab9, whose routing is the change's incremental
route of its 71 nets (``release_14.rst``). change_14_drawn is the recording run of commit 56e0a4f, with the write
decode's long leg drawn by the change script, and release_14 the release run of commit fb2e80c in a fresh clone under
the release bars, which rebuilt the same changed ``final.def`` (``release_14.rst``, section Release run).

sram_limit to release_15 belong to release 1.5. sram_limit is the release 1.4 RTL laid out anew through the ECO stage
with the kit's SRAM pin limit kept in the technology set-up, timed by the ECO stage on sign-off's extractor, and its
area that after the repair on global routes. release_15_first is the recording run of the release 1.5 RTL (layout
inputs of commit e482522), and release_15 the release run of commit 860bcd1 in a fresh clone, whose stage margins
differ from the first (``release_15.rst``).

release_16_trials to release_16 belong to release 1.6. release_16_trials are the placement, clock tree and global
route trials on the release 1.5 netlist with other placement densities and clock tree steps, judged at the clock tree
stage and the first global route (``release_16.rst``, sections First global route and Clock trees; the area column
gives the cells at global route where the trial reached it). release_16_first is the recording run of the layout
inputs of commit 4161066, and release_16 the release run of commit ce6a7b6 in a fresh clone (``release_16.rst``).

release_17_first and release_17 belong to release 1.7. release_17_first is the recording run of the layout inputs of
commit 94670ce, the release 1.6 route with two clock buffers sized up by the ECO stage, and release_17 the release
run of commit df3873f in a fresh clone (``release_17.rst``).

