ECO hold: repair before routing, and an ECO that mends only what fails
======================================================================

Hold is repaired to ``hold_margin`` (0.1 ns) after the clock tree and on global routes, on estimated wires. The ECO
stage then checks hold on wires extracted by sign-off's extractor and repairs what still fails. On the final layout
of release 1.0 (built at commit a6b9c82) the first ECO round found 10 endpoints short of hold at the fast corner,
worst -0.072 ns, and its repair to ``routed_hold_margin`` (then 0.05 ns) added 1,361 hold delays and one antenna
diode, resized 213 cells and rerouted 3,242 nets.

Why hold reached the ECO stage
------------------------------

All ten endpoints are input registers behind ports: ``eth_rx_data``, ``eth_rx_empty``, ``phy_rx_data`` and
``ptp_time``. The port budgets count from the mean clock arrival, and these registers are clocked after it. At the
fast corner ``u_demapper.u_parser.in_data[125]`` is clocked 0.196 ns after the reference register of the budget, so
its port path, a buffer and a short wire, misses hold unless the buffer is a delay cell::

   1.703 ^ u_mapper.u_stream.fifo_data[2][9]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
   1.847 ^ input12998/X (sky130_fd_sc_hd__buf_2)
   1.899 ^ u_demapper.u_parser.in_data[125]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
  -0.046   slack (VIOLATED)

(``global_route.odb`` of release 1.0 on the global-route estimate). The hold slack of the ten, each timed with the
constraints read after the parasitics:

====================================== ============= ============= ===========
endpoint                               clock tree    global route  extracted
====================================== ============= ============= ===========
``u_demapper.u_parser.in_data[125]``   +0.125        -0.046        -0.072
``g_link[2].u_rx_front.word[14]``      +0.129        -0.036        -0.065
``g_link[2].u_rx_front.word[18]``      +0.141        -0.030        -0.041
``u_time_base.ptp_register[21]``       +0.147        -0.042        -0.035
``u_time_base.ptp_register[29]``       +0.159        -0.036        -0.023
``u_time_base.ptp_register[30]``       +0.160        -0.034        -0.020
``u_demapper.u_parser.in_empty[3]``    +0.170        -0.008        -0.017
``u_time_base.ptp_register[31]``       +0.148        -0.025        -0.010
``u_time_base.ptp_register[19]``       +0.139        -0.045        -0.004
``u_time_base.ptp_register[33]``       +0.153        -0.027        -0.001
====================================== ============= ============= ===========

The clock tree stage left all ten above its margin, and the global-route stage handed all ten to detailed routing
with hold missed on its own estimate. Extraction then moved them by -0.03 to +0.04 ns, less than the margin, so the
estimate was not the cause. A copy of the global-route stage, timed between its steps on the release layout's clock
tree database, shows where the slack went at ``in_data[125]``:

=============================================== ============ ========================
after                                           hold (ns)    input buffer
=============================================== ============ ========================
first global routes, before repair              +0.117       ``dlygate4sd1_1``
first repair on global routes, hold repair      +0.350       ``dlygate4sd3_1``
second repair on the new routes (slew and load) -0.032       ``buf_2``
=============================================== ============ ========================

The hold repair makes the port's input buffer a delay cell, which drives the wire to the register. The second
repair, added for the nets that the first one reroutes, keeps 30 % of each slew limit in hand and sizes such delay
cells back to buffers, and nothing repaired hold after it.

Fix
---

Hold is now repaired to ``hold_margin`` once more after the second slew repair (commit 8e02c48). On the new layout
(the relay layout of the run record Parser path, built from the layout inputs of commit e1690df) that step found 15
endpoints below the margin, worst -0.117 ns at ``u_demapper.u_parser.in_data[31]``, and added 75 hold delays and
resized 87 cells. Its ECO stage then found nothing to repair, and ``eco.def`` is identical to ``route.def``::

   eco: round 1, nothing fails, no change
   round 1 fast hold worst 0.081 failing 0
   round 1 slew violations 0

Sign-off's slack check gave +0.076 ns of hold at the fast corner and +2.964 ns of setup at the slow one.

The ECO stage now mends only the endpoints below ``routed_hold_margin``, which is 0.01 ns (commits ecde917 and
e1690df), and lists each failing endpoint in ``eco_rounds.txt``. The layout tool's repair keeps slack in hand at
every endpoint near its margin, and its hook adds the switch that leaves the endpoints that meet the margin alone
(the tools' README). The repair alone, without legalization or routing, on the extracted routed database of
release 1.0:

============================================== =========== ======== ==========================
repair                                         hold delays resized  worst hold after (ns)
============================================== =========== ======== ==========================
to 0.05 ns, slack in hand (before)             1,361       300      +0.095
to 0 ns, slack in hand                         141         63       +0.024
to 0 ns, failing endpoints only                8           2        +0.011
to 0.01 ns, failing endpoints only (now)       6           4        +0.013
============================================== =========== ======== ==========================

The ECO stage was run on the same database with ``make eco BUILD=build/eco_main
ECO_INPUT=build/eco_main/start/route.odb``, a copy of release 1.0's ``route.odb``::

   eco: round 1, 6 added, 0 removed, 4 resized, 0 moved instances, 19 rerouted nets
   eco: round 2, nothing fails, no change

Its change list, without the 19 rerouted nets (the eight port nets and the nets of the changed cells)::

   1 resized input13088 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dlygate4sd1_1 2955.960 1819.680 2955.960 1819.680
   1 resized input13133 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dlygate4sd1_1 10.120 516.800 10.120 516.800
   1 resized input13137 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dlygate4sd1_1 10.120 486.880 10.120 486.880
   1 resized input13169 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__dlygate4sd1_1 1116.420 1855.040 1116.420 1855.040
   1 added hold39220 - sky130_fd_sc_hd__dlygate4sd1_1 - - 2954.580 1264.800
   1 added hold39221 - sky130_fd_sc_hd__clkbuf_1 - - 991.760 1855.040
   1 added hold39222 - sky130_fd_sc_hd__clkbuf_1 - - 967.380 1855.040
   1 added hold39223 - sky130_fd_sc_hd__clkbuf_1 - - 1016.140 1855.040
   1 added hold39224 - sky130_fd_sc_hd__clkbuf_1 - - 1004.180 1855.040
   1 added hold39225 - sky130_fd_sc_hd__clkbuf_1 - - 1172.540 1604.800

=============================== =========== ======= ======= ======== ========== =================
ECO input and stage             failing     added   resized moved    rerouted   hold after, ff
=============================== =========== ======= ======= ======== ========== =================
release 1.0, ECO before         10          1,362   213     0        3,242      +0.095 ns
release 1.0, ECO now            10          6       4       0        19         +0.013 ns
relay layout, ECO now           0           0       0       0        0          +0.081 ns
=============================== =========== ======= ======= ======== ========== =================

The hold after the repair is the next round's check on sign-off's extraction.

Not checked
-----------

- The repaired release database (``build/eco_main``) was not carried to the final stage or timed by sign-off.
- Without the hook the ECO stage runs the plain hold repair, which was timed here only in the layout tool (141 hold
  delays, above). OpenROAD itself was not run on it.
- The hold repair after the second slew repair still pads every endpoint below 0.1 ns. In a trial on the release
  layout's clock tree database its resizing left two slew violations on the global-route estimate. On the new
  layout the stage's report and the ECO's extraction showed none.
