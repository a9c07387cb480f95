Stage margin classes
====================

In release 1.1 every endpoint was optimized at placement with its clock's uncertainty raised by the data margin of
5.4 ns, a figure set by the worst long paths of the first layouts. Most endpoints never cross the macro field, and
setup repair after placement could not reach the aim: on the release 1.1 layout it found 7,300 violating endpoints,
left 2,520 of them at a WNS of -2.370 ns against the raised uncertainty and reported that it was unable to repair all
setup violations (``logs/place.log`` of that layout).

The endpoints are now classed by the sides of the macro field of their unit and of their startpoints (Peacock-RoE
specification, Stage margins). Placement and the clock tree stage raise the plain uncertainty by the local data
margin only, and put the larger margins of the crossing, view, SRAM and clock gate classes on the clock pins of
their registers.

Classes on the release 1.1 layout
---------------------------------

The release 1.1 layout (build ``/var/cache/peacock-r11b/build/peacock`` of commit 6d240c9, with its sign-off timing)
was only read. The classes and losses were taken at commit 2763145 with::

   make check-margins MARGIN_INPUT=/var/cache/peacock-r11b/build/peacock \
     MARGIN_TIMING=/var/cache/peacock-r11b/build/signoff/peacock/timing/func \
     MARGINS=build/r11b/check LOGS=build/r11b/check_logs

and the check passes with the new margins::

   placement   setup      data            21109   0.081   0.635   1.552   2.584    3.00  pass
   placement   setup      crossing         7633   0.593   1.241   1.810   3.264    3.70  pass
   placement   setup      view             1737   0.233   1.349   2.847   3.053    3.50  pass
   placement   setup      clock_gate         38   3.083   4.266   5.301   5.301    5.80  pass
   check_margins: PASS, no endpoint loses more than its stage margin

The margins in ``flow/peacock/stage_margins.tsv`` are the check's proposal from the same stage files against a
margins file of zeros with the SRAM read reserve of 1.0 ns, that is the largest loss of each row rounded up to
0.1 ns plus 0.4 ns and the reserve. The largest losses and the margins are tabled in the specification. Run with
the placement crossing margin at 3.2 ns instead of 3.7 ns, the check fails on the worst crossing endpoint::

   placement   setup      crossing         7633   0.593   1.241   1.810   3.264    3.20  FAIL, 1 endpoints lose more, worst u_demapper.drop_window[2]$_DFF_PP0_/D

Before the fix below, the same check on the same layout failed on 376 endpoints that were SRAM write endpoints at
synthesis and data or crossing endpoints after the tree, such as::

   class FAIL, u_jitter_buffer.read_address[29]$_DFF_P_/D is sram_write at synthesis setup but data at clock_tree setup

Hold repair builds delays from ``clkbuf_1`` cells as well, and the search for the registers that drive a macro
input followed only ``buf`` and ``dlygate`` cells. On the clock tree database it found 345 of the 408 registers, so
from the clock tree on the flow gave the others the data margin instead of the SRAM write margin. The search now
follows every buffer and delay cell, and finds 408 at every stage. That run was made on the working tree before
commit 2763145, and its output was replaced by the run above.

Two figures of the specification come from one-off scripts in this work's build folder, which are not kept in the
repository. The startpoints of every register input of the release 1.1 ``synth.v`` were listed with
``get_fanin -startpoints_only`` in one layout tool session (24,536 pins), and ``build/study/split_check.py`` classed
the SRAM write, clock gate and reset endpoints of ``build/r11b/check`` by the side rule of ``check_margins.py``:

========== ========== ============= ============= ============= =============
class      side       endpoints     synthesis     placement     clock tree
========== ========== ============= ============= ============= =============
SRAM write crossing   168           3.881         1.231         0.305
SRAM write local      240           4.462         2.319         0.787
clock gate crossing   36            5.301         5.301         0.134
clock gate local      2             4.146         3.284         0.496
reset      crossing   2,924         -7.060        3.057         0.382
reset      local      4,229         5.108         3.011         0.427
========== ========== ============= ============= ============= =============

The figures are the largest setup losses in ns. The SRAM write scan inputs are left out, because the synthesized
netlist has none. The shares of each unit's registers in the west and east halves (split at x = 1,700 um, between
the jitter and egress macros) were counted from the release 1.1 ``cts.def``.

============ ============ ======================== ======================= ==================
stage        local margin endpoints at the local   endpoints at a larger   registers raised
                          margin                   margin                  on the clock pin
============ ============ ======================== ======================= ==================
placement    3.0 ns       22,168                   10,224                  9,563
clock tree   1.5 ns       23,700                   8,692                   8,116
============ ============ ======================== ======================= ==================

The counts are the setup endpoints of the release 1.1 layout's placed and clock tree databases in
``build/r11b/check``, without the 7,153 reset inputs, whose margin is not applied (``build/study/class_counts.py``). At placement the crossing, view, SRAM write and clock gate registers are
raised (3.7, 3.5, 3.1 and 5.8 ns), and the port and SRAM read endpoints stay at the local margin, which is larger
than theirs. After the tree the crossing, port and SRAM read registers are raised (1.7, 2.3 and 2.0 ns).

Placement with the classes
--------------------------

``make synth floorplan place`` in ``build/peacock``, on the files of commit 2763145, gives the same netlist as
release 1.1 (45,606 cells, 552,759 um2, the same ``synth.v``) and the same global placement (the same
``global_place.def``), whose timing-driven repair adds 63,747 um2 in both. Before the setup repair after placement
the flow reports::

   margins: placement, setup endpoints by class: reset 7153 crossing 7633 view 1737 data 21109 port 803 sram_read 256 sram_write 816 clock_gate 38
   margins: placement, 9563 clock pins above the local data margin of 3.0 ns

The counts of cells below are taken from ``synth.v`` and ``place.v`` by ``build/study/netlist_area.py``, without
taps, fill, decaps and diodes, with the cell sizes of the kit's LEF. Buffers are the buffer, clock buffer and delay
cells.

====================================== ================ ===================
figure                                 release 1.1      margin classes
====================================== ================ ===================
violating endpoints before repair      7,300            3,852
left after repair                      2,520            0
repair's WNS against the raised aim    -2.370 ns        +0.095 ns
buffers removed / inserted by repair   5,677 / 7,923    4,458 / 5,069
cells resized by repair                68,418           39,214
buffers in ``place.v`` (157 at synth)  6,298            5,707
inverters in ``place.v`` (2,393)       11,696           11,206
cells in ``place.v``                   63,559           62,521
cell area added at placement           220,145 um2      192,429 um2
cell area in ``place.v``               772,904 um2      745,188 um2
placement WNS ``clk_core``             +3.131 ns        +3.485 ns
placement WNS ``clk_eth``              +3.241 ns        +3.264 ns
placement hold WNS                     +0.320 ns        +0.346 ns
====================================== ================ ===================

The release 1.1 column is from that layout's ``logs/place.log``, ``reports/place_func_slack.txt``, ``synth.v`` and
``place.v``, and the other from the same files in ``build/peacock``. The classes take 27,716 um2 (12.6 %) and 1,038
cells off what placement adds, and the repair now reaches its aim on every endpoint. Most of the growth from
synthesis comes before the margins apply, in the timing-driven global placement and the design repair.

The run was started before those files were committed. Its synthesis read a ``margins.tcl`` whose comments were
shortened afterwards, and its make read the Makefile before ``unit_sides.tsv`` was added to the stages' inputs.
Neither changes the result.

Not checked
-----------

- The layout was not taken past placement, so no layout built with the new margins has been signed off or held to
  them by ``make check-margins``. The release 1.1 layout was optimized at 5.4 ns everywhere, and a layout optimized
  at 3.0 ns on its local endpoints can lose more. The margins rest on that one layout.
- The buffer and area figures of the clock tree, routing and the final layout were not measured, nor the sign-off
  cell area (802,654 um2 for release 1.1).
- The placement split ``rx_front`` and the parser across the halves in release 1.1, so some of their internal
  paths cross the field while the rule counts them as local.
- The reset buffer tree, the added clock gates and the port registers beside their pins of release 1.2 were not
  in these netlists, and their classes keep the losses of release 1.1.
