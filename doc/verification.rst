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
``time_model``     ``tb/time_model.sv``     the core time of every clk_core cycle, from the ports and the load and
                                            slew rule of the Peacock-RoE interface, section PTP time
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
time stamps                    every stamp equals the integer part of the modelled core time two edges after
                               the payload's first symbol entered the input register, and no payload is sent
                               whose stamp cycle has no valid core time
starts                         the first word of every start is loaded at the fourth edge after the first
                               cycle whose modelled core time is at or above the presentation time, which
                               the modelled core time passed by less than a period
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
                  before a link is enabled again. Last, the Ethernet domain is reset while every release holds
                  its first payload and waits for its presentation time. Every release must run again within
                  100 us, with no ``RESTARTS`` count. Then twelve core and twelve Ethernet resets of the
                  minimum width (``+reset_ns``, 120 ns by default) each follow a write to that domain, and the
                  written register must read its reset value afterwards. Last, eight register resets of the
                  minimum width follow one or two core accesses, the last a write of ``DPLL_CONTROL``. The
                  first access after each, a read of that register in the first ``clk_reg`` cycle, must return
                  the written value, and so must a second read.
``registers``     Accesses to the core and Ethernet domains while they are in reset, every reset value,
                  unmapped addresses, read-only registers and unused bits, the staged ``OFFSET_LO``, counters
                  read while they count, and a 64-bit offset written in halves under traffic (the low half alone
                  must not reach the presentation times, the high half commits both). Every writable register is
                  written alone with all ones and then all zeros (an ``OFFSET_LO`` together with the
                  ``OFFSET_HI`` that commits it), and all 19 writable registers are read back after each write.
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
``depth``         Every packet arrives at a stated lead on its presentation time, swept across both edges of the
                  jitter buffer. The run is described under Delay variation below.
``backpressure``  Ready low on 30 % of cycles, then ready-low bursts of 3.0 us, with no payload lost, then bursts
                  of 11.5 us, where payloads may be lost but every packet stays whole.
``link_enable``   Link 1 disabled in mid-traffic and enabled again. Its output must stop, the other links must
                  not notice, and after the enable it must start with a match at the programmed delay. Then
                  links 0, 2 and 3 are disabled together in mid-payload and enabled again, and must play with no
                  fill, ``DROP_SLOT`` count or restart after their start. Last, the same three are disabled
                  again and the Ethernet domain is reset while they are off. After the enable no link may
                  count a late payload or play a fill. At the second enable the first three packets of links 0, 2
                  and 3 arrive 500 ns after their presentation times. The first sets the window and must be
                  discarded, the fourth, which arrives before the second, starts the link at its programmed
                  delay, and the second and third fall outside the window, so each link counts exactly one
                  ``LATE_PAYLOADS`` and two ``DROP_WINDOW``.
``dpll``          Loop on with a proportional shift of 4. Link 0 receives one extra valid cycle and link 1 one
                  missing cycle in 41,667 (about 30 ppm). Checks no trim step at the start, the trim's direction,
                  the phase error, then a 3 us jump of the PTP count: one hard load, every link starts again on a
                  payload still in the future and returns to its programmed delay. The jump follows just after
                  links 0 and 1 measure a payload, so both stop at the next one. Their packets two payloads later
                  are held back. Link 0's arrives before the stop and waits in its slot, and link 1's ends after
                  the stop but is accepted before the demapper receives the new generation. Neither may be played
                  after the stop.
``comma_offsets`` All 20 comma bit offsets with all 5 idle cycle phases, four links at a time, each acquired from
                  a disabled link. Every K28.5 must be stamped at the same latency.
``scan_mode``     ``scan_mode`` high and ``scan_en`` low throughout, four links with their loops on. The register
                  reset is released with a read of ``ID`` raised in the same cycle, which must be acknowledged at
                  the third ``clk_reg`` edge and not before, and ``eth_rx_ready`` must be high from the first
                  ``clk_eth`` edge after the Ethernet reset rises. Under traffic, four Ethernet resets and four
                  register resets at different phases of their clocks are checked the same way, and their
                  outputs must be low 1 ns after the port falls. A core reset must clear ``phy_tx_valid``,
                  ``phy_tx_data`` and ``phy_tx_trim`` within 1 ns. The core domain's release is seen in the time
                  stamps, since the model counts its snapshot requests from the first edge after the rise.
                  The run fails with ``+scan_mode=0``, where ``reg_ack`` comes at the fifth edge and
                  ``eth_rx_ready`` at the third, and on a copy of the RTL whose core synchronizer ignores
                  ``scan_mode``, where the stamps of the first payloads fall 1 ns below the model.
``enable_sweep``  No source frames, so only packets made by the MAC model reach the demapper. Each link in turn is
                  enabled alone and takes one packet for slot 3 with a presentation time 1 ms ahead, which it
                  holds while it acquires. Then, 18 times, the link is disabled and enabled again, and four
                  packets for slot 3 follow back to back from the enabling write, one Ethernet cycle later each
                  time. The bench finds the edge at which the demapper takes the enable (Peacock-RoE interface,
                  section Concurrent requests) from the clock edges after ``reg_req``. ``DROP_SLOT`` must rise by
                  exactly the packets started before that edge, ``RX_PAYLOADS`` by one, and ``DROP_WINDOW`` by the
                  rest, and ``FILL_PAYLOADS`` and ``LATE_PAYLOADS`` must stay 0. The link plays nothing, so a
                  packet lost for want of a slot shows in ``DROP_SLOT`` and not as a fill. The run fails with
                  the slot return mutant of section Mutants.
================= ==============================================================================================

Delay variation
---------------

The depth run measures the delay variation that the jitter buffer absorbs. The lead of a packet is its presentation time minus the time at which its last word is transferred on the receive stream. The MAC model sends each packet so that its last word arrives at a lead stated by the run, counted from the packet's presentation time and not from its egress, so the loop's own egress queueing does not enter the result. Each packet must arrive within one Ethernet cycle of its stated time.

The presentation offset covers a payload time, the longest egress wait of the specification (1.92 us), two packet transfers, 300 ns for the slot flags and the largest lead, rounded to half a cycle past a whole number of cycles. It is 13,170 ns at depth 4. The four links start a quarter payload apart, and all packets whose presentation times fall in one payload time (a round) share one lead. A round's lead is never more than 250 ns above the lead of an earlier round, except by a whole number of quarter payloads and a half, so no two packets meet on the receive stream.

Every third round carries a probe, so that the packet ``QUEUE_DEPTH`` rounds before a probe, whose queue entry the probe takes, is never a probe that could have been lost. The probes step by one Ethernet cycle from 8,403 ns to 8,109 ns ahead and then from 400 ns to 106 ns ahead, 24 at each edge, and the packets between them arrive in the middle of the window. The run checks, for each link, that

- every packet other than a probe is played,
- the played probes form one range of leads, with every lost probe outside it,
- ``FILL_PAYLOADS`` rises by the number of lost probes, and ``LATE_PAYLOADS``, ``DROP_WINDOW`` and ``DROP_SLOT`` together rise by the same number,
- ``RESTARTS`` does not change,
- the probes reach past both edges, and
- the absorbed variation, the largest lead played less the smallest, is at least the specification's figure, ``VARIATION_NS`` in the bench.

``+step=NS``, ``+probes=N``, ``+early=NS``, ``+late=NS`` and ``+every=N`` (rounds per probe) move the sweep, and ``+list`` prints every probe. The run fails with ``+late=150``, whose probes do not reach the late edge. With the bench of commit 617d6aa and the RTL of commit 799d6b0, from before the jitter buffer used all eight data slots, the run fails on every link, at 5,947.2 ns on link 0 against the 7,935 ns then specified (with ``+early=6400``, so that the probes cross that RTL's early edge). Before that change the run also failed with ``+every=2``, where a lost early probe left its slot free for the probe two rounds later. It now passes with ``+every=2`` and ``+every=4``, whose edges lie within 14 ns of those below (the probes fall in other rounds and clock phases), because the window opens with the position update, which crosses after the entry's freed flag.

==== =========================== ====================== =========== ======================================
link played, ns ahead            first lost, ns ahead   absorbed    lost probes counted as
==== =========================== ====================== =========== ======================================
0    230.1 to 8,205.3            209.1 and 8,213.5      7,975.2 ns  10 late, 15 ``DROP_WINDOW``
1    218.1 to 8,192.3            196.1 and 8,200.5      7,974.2 ns  9 late, 16 ``DROP_WINDOW``
2    246.3 to 8,220.5            233.1 and 8,230.7      7,974.2 ns  11 late, 14 ``DROP_WINDOW``
3    228.5 to 8,227.1            208.5 and 8,247.1      7,998.6 ns  10 late, 13 ``DROP_WINDOW``
==== =========================== ====================== =========== ======================================

The table is the depth run of commit 617d6aa (``make bench``), and the run repeats it unchanged with the figure restated. At depth 4 the block absorbs 7,974.2 ns on its worst link. The run keeps the loop off and every probe follows a played payload, so its commits lie exactly 640 cycles apart, and the specification's window for that case, which counts every crossing at its worst phase and with one late resolution of each first synchronizer flop, is 39 ns below the worst link. The simulation resolves no flop late, and the phase between the clocks drifts through every value over the run. A probe that arrives too early finds the window not yet moved and counts in ``DROP_WINDOW``, and one that arrives too late is played as a fill and its packet is returned as late.

The spread of the commit times that the specification's figure also counts needs the loop on with a frequency offset, or a fill, and the depth run has neither. ``release_link_tb`` checks it on the release alone. It takes the cycle of every commit from the position moving on by one while the release plays and checks commits four payloads apart against the bounds of the specification: at least 632 cycles apart, and 636, 640 or 644 cycles apart after two played payloads. Each commit must lead the first pair of its payload at T2 by 12 to 16 cycles, or by 19 or 20 after a fill. A far end 100 ppm slow gives the long side. For the short side a far end 120 ppm fast drives the loop for 1,500 payloads with every sixth packet lost, so the pops drift across the read turns and fills fall among them. The bench fails unless every bound and both ends of each lead are reached. Its run at commit 521da6e saw 2,013 spacings from 632 cycles, 636 to 644 cycles after played payloads, leads of 12 to 16 and 19 to 20 cycles, and 626 to 629 cycles from a start to the fourth commit after it. With the bound one cycle tighter (633) the bench fails on five commits, the first of them the commit to 1039 at 632 cycles after the commit to 1035, and with 637 after played payloads it fails on twenty.

Before the change, at the RTL of commit 799d6b0, the same run absorbed 5,947.2 ns on link 0 (played 269.7 to 6,216.9 ns ahead), 0.30 us below the 6.25 us that was then specified. The slot of sequence number s was s mod 4, so a packet waited until the payload four earlier had been read to its end, and each link used four of its eight slots. The release now returns a queue entry at its commit and keeps only the data slot until the last read, which moves the early edge by about 2 us (Peacock-RoE specification, section Memories and slot rules).

Unit benches
------------

Each unit bench in ``tb/units`` checks a few units on their own, with a file list beside it that names the RTL and
the models it reads. ``make units`` runs them all in the simulator, and ``make ci`` runs that target.

===================== ==================================================================
bench                 units
===================== ==================================================================
``core_registers_tb`` ``core_registers``
``demapper_tb``       ``demapper``, ``demapper_link``, ``demapper_parser``
``eth_registers_tb``  ``eth_registers``
``line_code_tb``      ``encoder_8b10b``, ``decoder_8b10b``
``mapper_tb``         ``mapper``, ``mapper_link``, ``egress_buffer``, ``egress_stream``
``release_link_tb``   ``release_link``, ``release_dpll``, ``jitter_reader``, ``jitter_buffer``
``rx_front_tb``       ``rx_front``, ``decoder_8b10b``
``tx_back_tb``        ``tx_back``, ``encoder_8b10b``
===================== ==================================================================

Among their checks are those of the collisions and counts below, each of which fails on the RTL of release 1.4.

===================== =================================================================================================
bench                 check
===================== =================================================================================================
``release_link_tb``   a first payload whose flags arrive from 100 ns after to 500 ns before its presentation time, after
                      an enable, a core reset and an Ethernet reset, with the next payload present or lost: the late
                      payload is counted and returned once, and the next one starts at its crossing with its own data;
                      a reacquire in every cycle from 140 to 180 cycles after a commit returns every entry and data
                      slot exactly once
``line_code_tb``      the disparity after every 6-bit and 4-bit pattern at both disparities, valid or not, against
                      clause 36
``rx_front_tb``       16 invalid 5b/6b blocks of the sign they replace count 16; a K28.5 at bits 1 to 9 of one pair at
                      all 20 alignments counts once per pair; the 16th error at pairs 124 to 127 of a payload with 0 to
                      3 errored pairs behind it counts 16, sync falls after the 16th pair, and only a payload whose
                      last pair is the 16th's completes
``demapper_tb``       steps of ``QUEUE_DEPTH`` ahead and back stop at the fourth miss and steps of ``QUEUE_DEPTH`` + 1
                      never; repeats hold the count; a far end in step with swapped pairs, strays and duplicates never
                      stops; a restart 1,000,000 higher with each pair swapped stops once, at its fourth packet
``core_registers_tb`` ``SYNC_LOST``: a loss and the clearing write in one cycle (the bit stays set), loss then clear,
                      writes of 0, of 1 to another bit and to other addresses with bit 12 set, each link alone, the
                      read positions, the reset and the first read after it, and 20,000 random cycles against a model
===================== =================================================================================================

A bench passes when the simulator exits 0, its log holds no error line, and it ends with its own name and ``PASS``.
The log is read because an assertion in the RTL that fails lets the run go on, and the bench's verdict counts only
its own checks. With the late-flag assertion of ``release_link.sv`` narrowed to ``!sweep_distance[31]`` in a copy of
the RTL, ``release_link_tb`` still printed its pass line, and ``make units`` failed it on the assertion's error line.
``UNIT_RTL`` runs the benches on such a copy, and ``UNIT_BENCHES`` picks some of them.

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

The expected stream rate is 4 x 18 x 128 bits every 2.083 us, 4424 Mb/s. The release latency is counted at the first payload of each start, from the cycle in which the modelled core time first reaches its presentation time. The time base model follows the rule of the Peacock-RoE interface, section PTP time, from the reset ports, ``scan_mode`` and ``ptp_time`` alone, and it keeps the core time of the last 32,768 core cycles. A stamp or start older than that is counted in the run's note as not judged.

Results
-------

All twelve runs pass on the RTL of release 1.5 with the patched bench (section Bench patches) in the recording run
of release 1.5 (``make signoff SIGNOFF_ARGS=--record``, release 1.5 record), and take 46.8 s of simulation together
in the sign-off build. Every run also passes on the synthesized and the final netlist from three random starts and
from all ones (sign-off's gate-level check, 24 of 24). Release 1.6 lays the same RTL and bench out anew, and
release 1.7, its layout with two clock buffers sized up, keeps them too. The recording and release runs of both give
the same results: every run passes at RTL and at gate level (24 of 24), with the coverage and mutant figures below
(release 1.6 and 1.7 records).

=========================== =============================
measure                     result, releases 1.5 to 1.7
=========================== =============================
lines reached               98.8 %
branches reached            98.2 %
mutants caught, all         26 of 30 (86.7 %), bar 85 %
mutants caught, control     17 of 20 (85 %), bar 70 %
=========================== =============================

On the RTL of release 1.3, which is that of release 1.2, the locked bench passed all twelve runs in its release run
(``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 91be615, ``runs/release_13.rst``) in 46.9 s of
simulation, reached 98.8 % of the lines (1,516 of 1,535) and 98.2 % of the branches (662 of 674), and caught 27 of 30
and 17 of 20 mutants. The depth run absorbed 7,974.2 ns at depth 4 on its worst link in that build, against the
7,830.8 ns that it requires. In the DPLL run the largest trim steps in the first payloads after the start are 2,054,
2,054, 3,074 and 5,398 against a limit of 8,208 (commit 3ab1547).

The release 1.3 figures equal those of the release run of release 1.2 (commit 586c74c), whose survivors were
the same six changes. The release run of release 1.1 (commit 6d240c9) reached 98.8 % of the lines
(1,509 of 1,528) and 98.3 % of the branches, and caught 27 of 30 and 18 of 20. Release 1.0 (commit 348fd20) caught
25 of 30 of its whole draw, which the RTL of release 1.1 moved.

The earlier runs of this bench are recorded below.

With the jitter buffer window over all eight data slots, all ten runs pass in the simulator (``make bench``) and in sign-off's bench check (``signoff run signoff/peacock.toml --only lock,design,bench,coverage``) on commit 617d6aa, in 15.4 s of simulation together. That run reaches 98.8 % of the lines (1,509 of 1,528) and 98.1 % of the branches (682 of 695). The depth run absorbs 7.97 us, as given under Delay variation. The gate-level runs and the mutant draw were not repeated for this change.

With the delay variation restated as its worst case and the bench's threshold set to it (commit 33a37b3), all ten runs pass again in the simulator and in sign-off's bench check, in 16.3 s of simulation together, with the same coverage (1,509 of 1,528 lines, 682 of 695 branches). The depth run absorbs 7,974.2 ns on its worst link in both. The unit benches all pass on that commit. The gate-level runs and the mutant draw were not repeated, because the RTL did not change.

The time base model, the scan_mode run and the enable_sweep run were added on the RTL of commit 348fd20. With the bench of commit 3c1b55d, sign-off's bench check (``signoff run signoff/peacock.toml --only lock,design,bench,coverage``) passed all twelve runs in 17.0 s of simulation, and its mutant check (``--only mutants``) drew the same mutants. ``make bench`` passes the same twelve runs in the simulator. The gate-level check was not run on that bench.

=========================== =============================
measure                     result, bench of 3c1b55d
=========================== =============================
lines reached               98.7 %
branches reached            98.3 %
mutants caught, all         27 of 30 (90 %), bar 85 %
mutants caught, control     18 of 20 (90 %), bar 70 %
stamps equal to the model   3,666 of 3,672
starts at the model's edge  95 of 95
=========================== =============================

The stamps and starts were counted over the twelve runs in a Verilator build of the same bench outside sign-off. The six stamps left out are those of the line_errors run's byte slip, where the payload boundaries are not known. The stamp check fails with the time base mutant of section Mutants. The start check failed on a copy of the RTL whose release compares with the presentation time plus 13 ns: every start came one edge late, a release latency of 5 cycles, which the earlier limit of 7 cycles let pass. Both draws now meet their bars, and the mutant check fails only on the pending row of the whole draw, under which nothing fails any more.

Earlier faults seen by this bench and since corrected in the RTL were ``reg_rdata`` held after the acknowledge fell, no reacquisition after a far end restarted its numbering, a release that kept playing fill payloads through an Ethernet reset, and a release that never played again after an Ethernet reset in the time between taking its first payload and its presentation time. In that last case the stop left the release armed without a position, where no match or discard can be made.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. On the RTL of release 1.5 the recording run catches 26 of the whole draw and 17 of the control draw, against bars of 85 % and 70 %. Its survivors are the five changes below, at the lines that the RTL of release 1.5 gives them (``link_control.sv:34``, ``cdc_handshake.sv:66``, ``release_link.sv:215``, ``rx_front.sv:39`` and ``release_link.sv:339``), bit 27 of an event counter of ``u_eth_registers`` stuck at 0 (``eth_registers.sv:93``) in the control draw, and the misplaced-comma mark of link 2 held at 0 while the link runs (``rx_front.sv:317``). An event counter has no write and is cleared only by reset, and it counts at most one event a cycle, so the top-level bench would need 2^27 events (1.7 s of traffic) to see that bit. ``eth_registers_tb`` holds every event input high for 134,217,731 cycles and reads all 15 counters back, which takes 7 s, and it fails with 12 errors on a copy of the RTL whose link counters keep bit 27 at 0. The mark counts only a pair that a comma at another offset leaves without a decode error, which happens when the comma starts in the last four bits of a valid pair. The top-level bench passes with the mark held at 0, so none of the line_errors run's false commas is counted by the mark alone. ``rx_front_tb`` places such split commas at all 20 alignments and fails with 180 errors on a copy of the RTL with the mark held at 0. The top-level bench is locked, so these two survivors stand in the draw.

On the RTL of release 1.1 the release run caught 27 of the whole draw and 18 of the control draw. Its survivors are the link_control count (``link_control.sv:34``), the position hand-off acknowledge (``cdc_handshake.sv:59``) and ``match_check`` without reset (``release_link.sv:205``) in the whole draw, and ``word_valid`` without reset (``rx_front.sv:38``) and ``state != SEARCH`` in the stop (``release_link.sv:328``) in the control draw. They are the same changes as the survivors in the table below, at the lines that the RTL of release 1.1 gives them, and the reasons given for them below hold for that RTL. The time base and slot return mutants of the table were not drawn on it.

On commit 4f1672f nine of them survived. The table gives the outcome of each with the bench and RTL of commit 3ab1547, and for the time base and the slot return with the bench of commit 3c1b55d on the same RTL.

====================== ================================================== ==============================================
place                  change                                             outcome
====================== ================================================== ==============================================
time_base.sv:190       ``core_time[6]`` stuck at 1                        caught by ``workload``: link 0 payload 65 is
                                                                          stamped 1,144,494, where the model gives
                                                                          1,144,493 and 62,521/65,536
link_control.sv:34     link 3 count left at 4 when the gate closes        survives
cdc_handshake.sv:59    link 2 position hand-off, acknowledge not cleared  survives
                       while the core view is low
release_link.sv:188    link 0 ``match_check`` without reset               survives
rx_front.sv:38         link 3 ``word_valid`` without reset                survives
core_registers.sv:82   a write of any link's ``DPLL_CONTROL`` loads bit 0 caught by ``registers``: link 0's
                       of link 0's integral shift                         ``DPLL_CONTROL`` reads 0x100 after a write of
                                                                          ones to link 1's
release_link.sv:311    link 1 stop on an Ethernet reset, ``state !=       survives
                       SEARCH`` stuck at 0
release_link.sv:618    link 1 generation kept at a stop                   caught by ``dpll``: link 1 plays the packet
                                                                          accepted before the stop
release_link.sv:186    link 3 ``within_period`` stuck at 1                caught by ``link_enable``: link 3 plays its
                                                                          late first packet, and ``LATE_PAYLOADS`` stays 0
reset_view.sv:22       the core's view of the register reset stuck at 1   caught by ``resets``: the first read after a
                                                                          register reset returns 0
release_link.sv:489    link 2, ``!read_taken`` inverted in the slot       caught by ``enable_sweep``: in phases 12 to 15
                       return while the link is disabled                  of link 2, ``DROP_SLOT`` rises for a packet
                                                                          that started after the enable's edge
====================== ================================================== ==============================================

With the register view stuck at 1, the core side of the core crossing keeps its toggles through a register reset. After an odd number of core accesses it takes the cleared request as a new one, executes the last access again and leaves its reply pending, which answers the next core access after the reset. A write of the same value executed twice cannot be seen, but the stale reply can. The resets run reads ``DPLL_CONTROL`` at once after each reset, and with the mutant on (``+signoff_mutant=11``) the reads of rounds 2, 4 and 6 returned 0.

The time base mutant is caught by the time base model. With ``core_time[6]`` stuck at 1 the count gains 2^-10 ns in about two cycles of three, and the slew holds it about 0.2 ns early. That is far inside the 30 ns of the Peacock-RoE interface, section PTP time, but the interface now gives the load and slew rule exactly, and every stamp whose modelled fraction lies within those 0.2 ns below a whole nanosecond comes out one above the model. In the workload run (``+signoff_mutant=5``) the first was link 0's payload 65.

The slot return mutant is caught by the enable_sweep run. With ``!read_taken`` inverted, a disabled release hands back its slots only in a cycle in which a read is taken, so link 2 keeps slot 3 through the disable. At the enable its sweep returns the slot in the eighth cycle after ``link_run`` rises, and the freed flag crosses two Ethernet cycles later. The demapper takes the enable earlier, so a packet for slot 3 whose sop comes in the three or four Ethernet cycles after the enable's edge is dropped. The run steps its packets across that edge, and with the mutant on (``+signoff_mutant=31``) ``DROP_SLOT`` rose by one for a packet after the edge in four of the 18 phases of link 2. The ``link_enable`` run cannot see it, because after an enable the link's own packets come only once its receive side has found sync again, long after the return.

The five that survive cannot be seen at the ports, for the reasons below.

- The ``link_control`` count is left at 4 for the one cycle after the gate closes, 16 cycles after a disable, and only an enable arriving in that cycle would set ``link_run`` after one cycle instead of four. The second of two ``LINK_ENABLE`` writes issued back to back reached the core 482 ns (37 cycles) after the first, in a run of the RTL of commit 57c2e13 with the bench extended to print the register. That extension reaches inside the block and is not kept. A probe on the gate control of every link, in runs of the RTL of commit 47e7578, saw no enable in the cycle after a gate closed.
- Without the clear, the acknowledge of link 2's position hand-off follows the synchronized request while the Ethernet domain's view of the core reset is low. The two differ only in an Ethernet cycle in which that view is low and the synchronized request is high. A core reset clears the request at once, and the request's synchronizer and the view fall at the same Ethernet edge. After the release, the core sends its first position in its third cycle, at least 26 ns after the port rises, while the view is up after the third Ethernet edge. The request would reach the acknowledge ahead of the view only if two core cycles were shorter than one Ethernet cycle. In a run of the RTL of commit 47e7578 with the bench extended by a probe on every position crossing, the resets run saw 18 falls of the core view, 13 of them with a request outstanding, and no run had an Ethernet cycle with the view low and the request high. The earliest request reached the acknowledge one Ethernet cycle after the view rose. That extension reaches inside the block and is not kept. In scan mode the core sends its first position two cycles earlier, at its first edge, and the scan_mode run passes with the mutant on in the draw of commit 3c1b55d. An update taken one cycle early there carries the disabled mode and generation 0, which the demapper took on when its view of the core fell, and a position that a disabled link does not use.
- ``match_check`` keeps its value through a core reset. The link clock has no edge from the reset until the link's first enable, and the first four cycles after it hold ``link_run`` low, which clears it. ``match_hit`` and ``match_passed`` are reset, so a stale ``match_check`` can neither start nor discard.
- ``word_valid`` keeps its value through a core reset in the same way and is cleared in the first cycle after the enable. In that cycle the only register that it enables without ``link_run`` loads the input register, which holds its reset value 0, into registers that hold 0.
- ``state != SEARCH`` decides a stop only while the release is armed or playing without a position. Since the corrected stop, a release arms only while it holds a position and drains at every stop, so that case no longer occurs.

Bench patches
-------------

The testbench in ``tb/`` is locked as released. Later checks of it are patches in ``tb/patches``, which make applies
in order to a copy (``make bench-sources``). Sign-off, ``make bench`` and CI run that copy.

================================= ====================================================================================
patch                             change
================================= ====================================================================================
``sync_lost.patch``               the ``SYNC_LOST`` bits of ``STATUS`` in two runs (table below)
``invalid_four_disparity.patch``  the invalid 3b/4b block of the line_errors run replaces an unbalanced block by
                                  1111 or 0000 of its own sign, so that the line's disparity after it is the
                                  transmitter's and only the invalid code marks its pair
================================= ====================================================================================

The released injection replaced a balanced block by 0000 first. After a positive 5b/6b block the decoder then sets
the disparity negative, as IEEE 802.3 clause 36 does for every sub-block, while the transmitter stays positive, so a
later pair is in error too and the run's count of exactly one error per block fails (11 against 10 on link 0). An
invalid block of the wrong sign for the running disparity is also a disparity error, which would leave the decoder's
check of invalid 3b/4b codes untested at the ports.

=================== ==========================================================================================
bench               ``SYNC_LOST`` checks
=================== ==========================================================================================
line_errors         the bits read 0 before link 2's slip; after it exactly link 2's bit, as its
                    ``RX_SYNC_LOSSES`` counts, on every read and through the resync; held over three reads and
                    through writes of 0, of 1 to bit 12, of 1 to every other bit and of bit 14 to other core
                    registers; cleared by a write of 1 to bit 14; bits 11:9 and 31:16 at 0 throughout
resets              a slip on link 3 sets its bit, which holds through the register and Ethernet resets and is
                    cleared by the core reset alone in traffic; 0 in every read after the core reset until the
                    core time is valid, and after the links are enabled again
=================== ==========================================================================================

A core reset alone cannot be told apart from a register or Ethernet reset inside the core registers, so the checks
that those resets keep the bits rest on the top-level run.

Known gaps
----------

- A 30 ppm rate offset gives one phase step of a cycle every 41,667 cycles, so the DPLL run shows the loop's response to the first step and the trim's direction, not a settled frequency.
- The idle cycle's position relative to the K28.5's own word follows from the start time. It is not steered, so some pairs of offset and relative idle position may be reached only by chance.
- The time stamp latency is rounded against the bench's true time, which assumes a core time error below half a cycle. The error seen was below 1 ns.
- The enable_sweep run checks the enable against packets made by the MAC model, on links that acquire and never play, so a packet lost at an enable shows only in the counters. Its edge is reached about four phases in 18 for each link.
- The time base model counts the synchronizer stages as a zero-delay simulation takes them, each at the first edge after a change. It cannot follow a stage that resolves late, so it checks the RTL and the gate-level runs but not the block's metastable behaviour.
- The depth run measures each edge to one Ethernet cycle, with the packets of a round at one lead. The fill check of the other runs still uses margins of 600 ns and one payload time.
- Every reset port is pulsed high and then low after 150 ns, because a reset held low from time 0 gives the synchronized resets no falling edge in a two-state simulation, and registers with a nonzero reset value then start at 0.
- Scan shift, the four-state start and the gate-level runs are not part of this bench. The scan_mode run covers only the reset bypass, with ``scan_en`` low.
- The held packets of the DPLL run are timed for links 0 and 1 only, whose measurements fall together, so the other two links are not checked for a packet accepted just before a stop.
- The depth run sends every packet without a valid gap, as the specification's figure assumes. A packet with gaps meets less variation at the early edge, and no run measures how much.
- The depth run measures the window at the ports with the loop off only. The shorter commit spacing with the loop on and after a fill is checked on the release alone in ``release_link_tb``, and no run sends a probe after a lost packet.
- The slot models leave out link disable, so the copy of the filled flags while a link is held is checked only by ``release_link_tb`` and the ``link_enable`` run.
- A comma that ends in the word of the expected K28.5, and a comma from bits 11 to 15 of a pair that leaves the next pair valid, count as the specification says in a probe bench that is not kept, and ``rx_front_tb`` has no case of either. The comma search looks for the whole K28.5, so a K28.1 or K28.7 at another offset gets no mark and counts through its decode errors alone.
- The receive front end keeps the two words held for the comma search through a stop of ``link_run``, so a stale word can form a false comma with the first word after an enable. In one ``rx_front_tb`` case this delayed sync by three hyperframes, and the bench resets between its cases. No run of the top-level bench was seen to meet it.
