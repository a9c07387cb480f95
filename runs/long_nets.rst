Long nets off met1
==================

On the release 1.1 layout, 2,733 of the 10,181 nets over 100 um were routed mostly on met1, whose resistance is
seven times that of met3, and the worst global-route estimates were nets that the global route gave met1 or met2
and the router put on met3 (``net1458``: 977 um, estimated 106 ps, extracted 15 ps). The flow now holds every
signal net whose pins span more than 250 um to met2 to met4 in global routing, detailed routing and the ECO stage's
rerouting (specification, section Long nets).

The rule was judged on one placement and clock tree of the release 1.2 netlist (commit d9c3279), routed twice to the
final database: once with the rule (3,773 nets held) and once with the rule taken out of ``flow/lib/long_nets.tcl``
in a scratch copy. Both were timed by the flow's final stage, extracted for the correlation check with the same
extractor and rules (``make check-correlation`` on ``final_slow.spef``), and their power taken by sign-off's power
check alone (``signoff run --only power``).

=============================================== ================ ================
figure                                          without the rule with the rule
=============================================== ================ ================
nets mostly on met1, of the judged nets          1,830 of 8,539   1,188 of 8,540
global route within 10 %, share of nets          18.8 %           22.2 %
global route, median error                       34.2 %           26.8 %
placement within 15 %, share of nets             19.7 %           18.2 %
placement, median error                          37.1 %           37.2 %
global-route overflow, first route / final       3,023 / 4,229    3,135 / 4,182
global-route wire length                         5,318,973 um     5,332,026 um
slew misses in the ECO's first round             136              290
ECO changes (lines of ``eco_changes.txt``)       203              753
buffers / inverters / hold delays, final         6,471 / 8,308    6,485 / 8,314
                                                 / 191            / 200
cell area, final                                 711,230 um2      713,539 um2
setup WNS at the ECO's first round, slow         +1.821 ns        +1.947 ns
hold WNS at the ECO's first round, fast          +0.032 ns        +0.013 ns
power in the workload                            127.4 mW         128.0 mW
=============================================== ================ ================

The rule brings 642 nets off met1 and the global route's estimates closer to extraction: 3.4 points more nets within
the 10 % bound and a median error of 26.8 % against 34.2 %. It does not reach the bound of 95 %, and the check stays
listed. The placement estimate does not know the layers that a net will take, and its share is 1.5 points lower.
The extracted wires of the held nets are slower at their far ends where they run on met2, which has the resistance
of met1, so the ECO's first round found 290 slew misses against 136 and mended them all in that round. The rule was
kept for the better global-route estimate and the slightly better setup slack, at 2,300 um2 of cells and 0.6 mW.

The global route's resource totals of both layouts are 2.45 M tracks, against 2.20 M on the release 1.1 layout of
the same die; the release 1.2 layout record gives the cause.
