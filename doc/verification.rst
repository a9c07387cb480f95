Peacock-RoE verification
========================

The block is verified by one self-checking testbench, ``peacock_tb``, which instantiates ``peacock`` once as ``dut`` and works only at its ports. It was written from the Peacock-RoE specification and the Peacock-RoE interface, not from the RTL. Four CPRI sources feed the receive ports, a MAC model loops every egress packet back to the ingress stream, and four sinks decode the transmit ports. Each link's transmitted CPRI must then be its received CPRI, delayed by the programmed offset plus the two fixed latencies.

A run is selected with ``+test=NAME``, and the core period is taken from ``+period_ns``. A run ends with ``BENCH PASS`` when no check failed, and otherwise with ``BENCH FAIL`` and an error. A watchdog stops every run after 4 ms of simulated time. The bench reads ``QUEUE_DEPTH`` from the package, writes no files and overrides no parameter.

Testbench
---------

================== ======================== ==========================================================================
module             file                     function
================== ======================== ==========================================================================
``peacock_tb``     ``tb/peacock_tb.sv``     clocks, resets, port timing, register port, the runs and the verdict
``cpri_source``    ``tb/cpri_source.sv``    one per link: hyperframes of 8192 bytes opening with K28.5, random data
                                            bytes, 8b/10b with running disparity, comma bit offset, idle cycle phase,
                                            rate offset, code errors, a false comma and a byte slip
``cpri_sink``      ``tb/cpri_sink.sv``      one per link: decodes the transmit port and compares each payload
``mac_model``      ``tb/mac_model.sv``      checks egress packets and loops them back with delay, variation and faults
``egress_monitor`` ``tb/egress_monitor.sv`` checks the framing of ``eth_tx_*`` in every cycle
``line_code``      ``tb/line_code.sv``      8b/10b tables built from the 5b/6b and 3b/4b sub-block tables
``bench_state``    ``tb/bench_state.sv``    received pairs with their arrival times, shared results
================== ======================== ==========================================================================

The three clocks start at 3.1 ns, 7.7 ns and 17.3 ns, so their edges never line up. Inputs are driven and outputs sampled away from the edges, within the port budgets. The PTP count is driven with the integer nanoseconds of the ``clk_eth`` edge that samples it, and this true time is what the bench compares the core time with.

============ ========== ============================ ==============================
clock        period     inputs driven after the edge outputs sampled after the edge
============ ========== ============================ ==============================
``clk_core`` +period_ns 5.2 ns                       period minus 5.2 ns
``clk_eth``  12.8 ns    6.4 ns (``ptp_time`` 5.9 ns) 6.3 ns
``clk_reg``  40 ns      18 ns                        22 ns
============ ========== ============================ ==============================

Each source logs every pair it sends, with the time at which the last bit of the pair's first symbol enters the input register. The source places the comma at any of the 20 bit offsets by starting the line with the tail of two whole data symbols, so no false comma forms. Random data symbols never form a comma across their boundaries, and the table self-test at time 0 checks that no data symbol holds one.

Checks in every run
-------------------

============================== ============================================================================
port or event                  check
============================== ============================================================================
``phy_tx_data``                every symbol is a valid code group at the running disparity, which is followed
                               from the first symbol that decides it after each start
``phy_tx_data``                K28.5 exactly on byte 0 of payload index 0 and nowhere else
``phy_tx_data``                each payload is the received payload of the same number, or a fill payload
                               where its packet was lost, dropped, bad, late or outside the window
``phy_tx_data``                the first payload after each start leaves the offset plus both latencies after
                               it entered, within 1.5 cycles, and later payloads keep that delay
``eth_tx_*``                   18 words from sop to eop, header fields byte by byte, payload equal to the
                               received pairs, index, rising sequence numbers per link, stamp against the
                               K28.5's arrival
``eth_tx_*``                   ``eth_tx_valid`` high in every cycle from an offered sop to the transferred eop,
                               and a frame with ready high throughout takes exactly its word count in cycles
ports in reset                 ``phy_tx_valid``, ``eth_tx_valid``, ``eth_rx_ready`` and ``reg_ack`` low;
                               ``eth_rx_ready`` high outside the Ethernet reset
idle transmit ports            ``phy_tx_data`` and ``phy_tx_trim`` 0 from the release of a core reset until
                               the first write of ``LINK_ENABLE``, because every link clock is stopped then
register port                  every access acknowledged within 200 cycles, ``reg_rdata`` 0 after the
                               acknowledge falls
latencies                      every time stamp and every match in a run at the same latency, within the
                               limits of 6 and 7 cycles
============================== ============================================================================

A fill payload is an error only for a payload whose packet was delivered intact at least 600 ns before its presentation time and at least (``QUEUE_DEPTH`` - 2) payload times plus 600 ns after the window opened.

Runs
----

================= ==============================================================================================
run               stimulus and checks
================= ==============================================================================================
``workload``      four links full with 5 % random ready-low cycles. Measures the throughput over 64 payload times,
                  then checks that no fill, stop, code error, drop or restart occurred and that the counters agree
                  with the packets seen. ``TX_PAYLOADS`` is read six times over three payload times, so every
                  count is seen both odd and even.
``resets``        In mid-traffic, each reset alone, each followed by an access in the first ``clk_reg`` cycle
                  after it. The register reset leaves traffic untouched. The Ethernet reset clears the Ethernet
                  registers and the links resume. The core reset is asserted while a packet is on the stream, and
                  that packet must finish whole with no other packet started until the core is back. Then, for
                  each link in turn, the core is reset while the link's first egress slot is on the stream and
                  ready is held low until the core is back. That packet must finish, and no packet may start
                  before a link is enabled again. Last, twelve core and twelve Ethernet resets of the minimum
                  width (``+reset_ns``, 120 ns by default) each follow a write to that domain, and the written
                  register must read its reset value afterwards.
``registers``     Accesses to the core and Ethernet domains while they are in reset, every reset value,
                  unmapped addresses, read-only registers and unused bits, the staged ``OFFSET_LO``, counters
                  read while they count, and a 64-bit offset written in halves under traffic (the low half alone
                  must not reach the presentation times, the high half commits both).
``line_errors``   Five code errors on link 0, a single bit error that forms a K28.5 six bits late on link 1,
                  and a byte slip on link 2. Links 0 and 1 must keep sync and lose only the pairs touched. Link 2
                  must lose sync once, regain it and play again. Then every link receives a balanced 3b/4b block
                  replaced by 0000 or 1111, once in the first and once in the second symbol of a pair, and its
                  ``RX_CODE_ERRORS`` must rise by exactly two without a stop.
``packets``       Loss, duplication while held and after play, reordering and lateness on link 0. One bad
                  header of each kind on link 1 (EtherType, subtype, flow ID, length, error flag, empty, 17 words).
                  Packets on link 3 finished 700 ns to 70 ns before their turn, in 70 ns steps. Then the far end
                  restarts its numbering on every link, at 0x5555_5554 on links 0 and 3 and at 0xAAAA_AAA8 on
                  links 1 and 2, so every bit of the sequence numbers is seen at both values. Each link must
                  restart once after four to six ``DROP_WINDOW`` counts and play again.
``depth``         Delay variation of (``QUEUE_DEPTH`` - 1) payload times less 1.6 us, centred in the window with an
                  egress delay of 1 us assumed, must lose nothing in steady state. Then one payload time more than
                  the window must drop packets without a restart. ``+margin=NS`` sets the margin at each side
                  (800 ns) and ``+skew=NS`` moves the window's centre.
``backpressure``  Ready low on 30 % of cycles, then ready-low bursts of 3.0 us, with no payload lost, then bursts
                  of 11.5 us, where payloads may be lost but every packet stays whole.
``link_enable``   Link 1 disabled in mid-traffic and enabled again. Its output must stop, the other links must
                  not notice, and after the enable it must start with a match at the programmed delay. Then
                  links 0, 2 and 3 are disabled together in mid-payload and enabled again, and must play with no
                  fill, ``DROP_SLOT`` count or restart after their start. Last, the same three are disabled
                  again and the Ethernet domain is reset while they are off. After the enable no link may
                  count a late payload or play a fill.
``dpll``          Loop on with a proportional shift of 4. Link 0 receives one extra valid cycle and link 1 one
                  missing cycle in 41,667 (about 30 ppm). Checks no trim step at the start, the trim's direction,
                  the phase error, then a 3 us jump of the PTP count: one hard load, every link starts again on a
                  payload still in the future and returns to its programmed delay.
``comma_offsets`` All 20 comma bit offsets with all 5 idle cycle phases, four links at a time, each acquired from
                  a disabled link. Every K28.5 must be stamped at the same latency.
================= ==============================================================================================

Figures
-------

============================ =========================================================================== =====
figure                       definition                                                                  seen
============================ =========================================================================== =====
``eth_tx_mbps``              bits in words transferred on ``eth_tx_*`` per microsecond, over 64 payload   4423
                             times (133.3 us) once all four releases run
``eth_rx_mbps``              the same on ``eth_rx_*``                                                    4424
``timestamp_latency_cycles`` presentation time minus offset, minus the true time of the edge that loads   2
                             the K28.5's last bit into the input register, in core cycles
``release_latency_cycles``   from the cycle in which the core time reaches the presentation time to the  4
                             edge that loads the first word into the output register
============================ =========================================================================== =====

The expected stream rate is 4 x 18 x 128 bits every 2.083 us, 4424 Mb/s. The release latency is counted from the first payload of each start: the cycles from its arrival to its first word, less its own stamp latency, less the ceil(offset / period) cycles that the core time needs to reach the presentation time. Where offset / period lies within 8 % of a whole number, or a time step falls between stamp and match, the event is left out of the equality check and counted in the run's note.

Results
-------

All ten runs pass on the RTL and bench as committed, and take 19.5 s together in the sign-off build (``signoff run signoff/peacock.toml --only bench`` at commit 7a9cdbb, the sum of the runs' wall times). The depth run passes with 0.8 us at each side of a 4.65 us spread at depth 4. With the gap-free egress stream it also passes with 0.6 us and 0.4 us (spreads of 5.05 us and 5.45 us), and at 0.4 us it passed with five simulator seeds. In the DPLL run the largest trim steps in the first payloads after the start are 2,054, 2,054, 3,074 and 5,398 against a limit of 8,208. The coverage and mutant figures below come from ``--only design,bench,coverage`` and ``--only mutants`` runs at the same commit.

=========================== =============================
measure                     result
=========================== =============================
lines reached               98.9 %
branches reached            98.2 %
mutants caught, all         26 of 30 (86.7 %), bar 85 %
mutants caught, control     14 of 20 (70 %), bar 70 %
=========================== =============================

Earlier faults seen by this bench and since corrected in the RTL were ``reg_rdata`` held after the acknowledge fell, no reacquisition after a far end restarted its numbering, and a release that kept playing fill payloads through an Ethernet reset.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. Before the cases above were added, ten of the first 30 survived. Their outcome is given below.

====================== ================================================== ==============================================
place                  change                                             outcome
====================== ================================================== ==============================================
demapper_link.sv:79    link 3 ``miss_expected[5]`` stuck at 1             caught by ``packets``: bit 5 of the expected
                                                                          number is 0, so the chain of misses breaks
                                                                          and ``DROP_WINDOW`` rises by 15
decoder_8b10b.sv:129   link 2 first decoder, ``!four_valid`` stuck at 0   caught by ``line_errors``: ``RX_CODE_ERRORS``
                                                                          rises by one instead of two
time_base.sv:190       ``core_time[6]`` stuck at 1                        survives, see below
egress_stream.sv:96    link 1 ``outstanding`` stuck at 0 in the ready     caught by ``resets``: a stale packet starts from
                                                                          the held slot once the core is back
core_registers.sv:109  link 2 ``TX_PAYLOADS`` adder input bit 28          caught by ``workload``: the count reads 2^28
                       inverted                                           too high after every odd number of payloads
link_control.sv:34     link 3 count bit 2 inverted while the gate closes  survives, see below
clock_gate.sv:8        link 2 gate enable stuck at 1                      caught by every run: ``phy_tx_data`` leaves 0
                                                                          before the first enable
cdc_handshake.sv:54    link 2 position hand-off, acknowledge ignores the  survives, see below
                       core reset
release_link.sv:188    link 0 ``match_check`` without reset               survives, see below
release_link.sv:486    link 2 slot return while held, ``!read_taken``     caught by ``link_enable``: after the Ethernet
                       inverted                                           reset two old slots count as late
====================== ================================================== ==============================================

The four that stay cannot be seen at the ports by any test of reasonable length:

- ``core_time[6]`` stuck at 1 adds 2^-10 ns in about two cycles of three. The slew removes a quarter of the error in every 64 cycles, so the count settles about 0.2 ns early. Stamps and presentation times carry whole nanoseconds, and the bench's own reference is the PTP count, which has a resolution of 1 ns.
- The ``link_control`` count closes the gate after 12 cycles instead of 16. Every link unit has cleared and returned its slots within a few cycles of ``link_run`` falling, and an enable within 16 cycles of a disable cannot be written, because two register writes reach the core more than 16 cycles apart.
- The acknowledge of the position hand-off falls to 0 two Ethernet cycles later than it should after a core reset. The link's own core-down state ignores any update in that time, and the source side is still in reset.
- ``match_check`` is cleared by the hold. A link clock has no edge between a core reset and the link's first enable, and every enable begins with four cycles of ``link_run`` low.

Known gaps
----------

- A 30 ppm rate offset gives one phase step of a cycle every 41,667 cycles, so the DPLL run shows the loop's response to the first step and the trim's direction, not a settled frequency.
- The idle cycle's position relative to the K28.5's own word follows from the start time. It is not steered, so some pairs of offset and relative idle position may be reached only by chance.
- The time stamp latency is rounded against the bench's true time, which assumes a core time error below half a cycle. The error seen was below 1 ns.
- The depth run centres its window on an assumed egress delay of 1 us, and the fill check uses margins of 600 ns and one payload time, so faults closer to the window's edges are not seen.
- Every reset port is pulsed high and then low after 150 ns, because a reset held low from time 0 gives the synchronized resets no falling edge in a two-state simulation, and registers with a nonzero reset value then start at 0.
- Scan, the four-state start and the gate-level runs are not part of this bench.
- Six of the 20 control mutants survive (``rx_front`` ``word_valid`` without reset, the write enable of a ``DPLL_CONTROL`` integral shift bit, the release's stop condition and generation toggle, the release's within-period compare, and ``!position_valid`` stuck at 1 in the release's sweep). The control bar of 70 % is met exactly, and none of them has been given its own case.
