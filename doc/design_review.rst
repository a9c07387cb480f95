Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Every finding below was shown with a failing case, and the plan was changed before the units were written. The runs named ``+test=...`` are runs of the top-level testbench.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A K28.5 inserted by a mux after the encoder leaves the running disparity wrong for the next symbol, so every hyperframe carries a disparity error.
     - serious
     - A K flag travels with byte 0 of payload index 0, and the encoder emits K28.5 inside its own disparity chain.
     - code and disparity checked on every transmitted symbol in every run, ``+test=workload``
   * - R2
     - With a registered ``eth_tx_ready`` the word in the output register is overwritten when the MAC drops ready, and the packet leaves short.
     - serious
     - Skid buffer behind the output register. The later fix S2 replaces its registered ready.
     - ``+test=backpressure``
   * - R3
     - A lost or reordered packet makes the next payload play one payload time early, and the hyperframe comes out short.
     - serious
     - Slots are chosen by sequence number inside a window, and a missing payload is replaced by a fill payload. Late packets are dropped.
     - ``+test=packets``, slot ownership model (``make model``)
   * - R4
     - Gating a link's clock in mid-traffic freezes ``phy_tx_valid`` high and keeps its slots.
     - serious
     - Synchronous hold before the gate closes, and a re-enable starts with a match.
     - ``+test=link_enable``
   * - R5
     - After a core reset the core time starts at 0 and only slews, and after an Ethernet reset a cleared snapshot can be taken.
     - serious
     - Hard load after either reset and on an error above 100 ns. ``time_valid`` gates stamps and matches, and snapshots around an Ethernet reset are ignored.
     - ``+test=resets``
   * - R6
     - A loss of sync with a byte slip puts the K28.5 inside a payload, so the far end plays index 0 at the wrong place.
     - serious
     - The cut restarts at each newly qualified K28.5, and sequence numbers advance per payload time while out of sync.
     - ``+test=line_errors``
   * - R7
     - The stamp latency varies from 5 to 7 cycles with the comma's bit offset and the PHY's idle cycle.
     - serious
     - Latency counted from the cycle the K28.5's last bit is in the input register, with the trigger taken from the comma detector.
     - ``+test=comma_offsets``
   * - R8
     - The SRAM address and mask pins have a 0.04 ns transition limit that no cell meets, and the read address came from far away.
     - serious
     - A register beside each pin, the pins listed as a timing exception with that reason, and a run-time Liberty copy.
     - sign-off timing and electrical checks on the routed layout
   * - R9
     - A 48-bit NCO with its PI update in the same cycle needs about 15 ns at the slow corner.
     - serious
     - The frequency word is held in a register and updated once per payload by a pipelined filter.
     - placed timing at the slow corner, sign-off timing
   * - R10
     - The header fields need 20 to 22 bytes but were planned in one 16-byte word.
     - moderate
     - 32 packed header bytes in two words.
     - ``+test=packets``
   * - R11
     - The loop pulls later payloads 34 ns earlier than the first, so every start steps the trim word.
     - moderate
     - The phase error subtracts the release latency, and the start residual is the loop's reference.
     - ``+test=dpll``
   * - R12
     - Eight slots absorb seven entries of delay variation, and below depth 8 the queue overflows while slots are free.
     - moderate
     - Each link uses ``QUEUE_DEPTH`` slots with one queue entry per slot.
     - ``+test=depth``
   * - R13
     - ``QUEUE_DEPTH`` moves only about 2,000 cells over its range and can't absorb a large estimating error.
     - moderate
     - Depth set nearest 38,000 cells within 4 to 8, and the measured count replaces the estimate.
     - first synthesis record in runs/

Findings of a second review of the plan
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The far end restarts its sequence numbers, every packet falls outside the window, and a re-enabled link takes no position from the stream, so it never recovers.
     - serious
     - An acquiring link takes its window from the first valid packet. A running link reacquires after four consecutive, mutually sequential packets outside the window.
     - ``+test=packets`` (a jump in the far end's numbering), ``+test=link_enable``
   * - S2
     - A registered ``eth_tx_ready`` loses a word when ready falls and sends one twice when it rises, which no skid buffer behind the output register corrects.
     - serious
     - The unregistered ready enables the output register and the skid buffer. Reads are throttled from the registered skid occupancy.
     - ``+test=backpressure`` with a MAC model that has no ready latency, port timing at sign-off
   * - S3
     - After a forward time step, a restart matches an overdue head payload and the link runs late for good with no reported error.
     - serious
     - Overdue head payloads are discarded before a start, a match needs the core time to cross the presentation time, and a residual above one cycle is rejected.
     - ``+test=dpll`` (a 3,000 ns step of the PTP count)
   * - S4
     - A packet finished just after its turn keeps its slot, so the next packet for that slot is dropped and the old payload is played in its place.
     - moderate
     - When a slot's flag arrives behind the position, the slot is returned at once and counted as late.
     - ``+test=packets`` (a packet delayed to arrive at its turn), slot ownership model
   * - S5
     - A core reset in mid-packet leaves the MAC with a frame that has no eop.
     - serious
     - A started packet is finished from the buffer and its held header, and its slot is kept from the mapper until eop is accepted.
     - ``+test=resets`` (core reset with a packet in flight, sop and eop paired on the stream)
   * - S6
     - One bit error forms a K28.5 at another offset, the synchronized receiver realigns to it and decodes up to a hyperframe wrongly.
     - serious
     - In sync the alignment is held and a comma at another offset is a line error. Realignment follows only a loss of sync.
     - ``+test=comma_offsets`` (the single-bit pattern), ``+test=line_errors``

Findings of the review at closure
---------------------------------

A review of the design, the flow and the records at commit ef5b457 worked the cases below through them. The egress stream, changed after that review, was reviewed again against the requirements and the changed section of the specification, and those findings follow as E1 to E5. The release fault B1 was found by a new case of the resets run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The correlation check estimated delays on the global-route and placed databases and took the extracted ones from the final database, matching nets by name, so every net that repair or the tree changed counted as estimate error. The estimates priced wires with the platform's stock values, while the extractor prices met1 and met2 at about twice and met3 and met4 at one and a half times those.
     - serious
     - Every delay is now taken on the routed database, with the global routes that the router was given, and nets whose driver or loads changed after global routing are shown apart. The technology set-up generates the wire and via values of every corner from the extraction rules. Both bounds are still missed, because the router chooses other layers than the global routes for about 40 % of the long nets. Listed in ``signoff/pending`` with the best figures.
     - ``make check-correlation``, Peacock-RoE correlation record
   * - C2
     - With 2.3 ns of setup slack at sign-off, the statement that every endpoint meeting its stage's margin also meets sign-off held for any margin, zero included, so the margins were not shown.
     - moderate
     - Every endpoint's slack at synthesis, placement and after the clock tree is compared with its sign-off slack. The margins are derived from the worst loss of each class of endpoint, written into the specification, used by the flow, and held by an own check.
     - ``make check-margins`` (key ``stage-margins``), seen to fail on a margin set too small
   * - C3
     - With four links full and ``eth_tx_ready`` held high, the stream sent three words in five cycles, so ``eth_tx_valid`` fell between sop and eop. A transmit MAC at line rate takes such a gap as an underrun and aborts the frame.
     - serious
     - A four-entry output FIFO and a five-place read count taken from registers. The unregistered ready still enables the output register and the FIFO. Valid is held from sop to eop, and a packet moves one word a cycle while ready is high. A change after the RTL freeze.
     - frame monitor in every run of the testbench, ``+test=backpressure``, ``+test=resets``, ``+test=workload``, the mapper unit bench
   * - C4
     - Four of 30 mutants of the whole draw and five of 20 of the control draw survived.
     - moderate
     - New cases: every writable register bit written and read at both values, packets held back to arrive at a stop, late packets after an enable with exact counts, an Ethernet reset while a release waits for its first presentation time. Three control mutants are now caught (18 of 20). The late RTL changes moved the whole draw, and a case of register resets after one or two core accesses catches its new mutant of the core view of the register reset. The whole draw stands at 25 of 30 against a bar of 26. Each of the five survivors was run against, and none shows at the ports at the specified clocks, as the verification document records. Listed in ``signoff/pending``.
     - ``+test=registers``, ``+test=dpll``, ``+test=link_enable``, ``+test=resets``, sign-off mutants
   * - C5
     - The depth run measured the bench, whose own egress queueing added up to 1.5 us of variation, not the block.
     - moderate
     - Every packet is sent at a stated lead on its presentation time, whatever the egress queueing, and the lead is swept across both edges of the jitter buffer. The block absorbs 5.95 us on its worst link, 0.30 us below the specification's 6.25 us, because the release commits to a payload about 163 ns ahead and the slot flags take up to about 93 ns to cross. Listed in ``signoff/pending``.
     - ``+test=depth``
   * - C6
     - The planned-cells pending row listed as a miss a locked ceiling that is twice the planned size on purpose.
     - minor
     - The row is removed. The specification reports the measured count against the planned 38,000.
     - ``signoff run --only lock``
   * - C7
     - The flow had no ECO stage: repair after routing sat inside the route script.
     - moderate
     - An ECO stage of its own between detailed routing and fill. It extracts both corners with sign-off's extractor and rules, repairs only the kinds of check that fail, routes the touched nets again, logs every change, and makes no change when nothing fails.
     - ``make eco``, ``reports/eco_rounds.txt`` and ``reports/eco_changes.txt``, the ECO run record
   * - E1
     - The changed stream grew by about 1,000 cells in a synthesis of its own, against 3,000 planned for it.
     - moderate
     - Measured in the whole block: 45,324 cells against 44,708 at the freeze (+1.4 %). The specification's unit table gives the measured figure.
     - synthesis cell report
   * - E2
     - ``eth_core_up`` came from a reset synchronizer, which clears asynchronously with ``rst_core_n``, and was read as data by separate flops of the stream. A core reset that falls inside the setup window of an Ethernet clock edge could mark a slot as outstanding while the stream stays idle, and the link then sent nothing more until an Ethernet reset. Every other use of the six peer views was a data use of the same kind (mapper, release, time base, demapper, handshakes, register port).
     - moderate
     - Each peer view is a flop that the other domain's reset port clears, followed by two flops without reset that take its fall at the viewing clock, so that every unit sees the view change at one edge. A view falls two or three cycles later than before and rises one cycle later, so the minimum reset width is 120 ns and the first register access after a reset is executed from the fourth edge on. A change after the RTL freeze.
     - ``+test=resets`` (twelve core and twelve Ethernet resets of the minimum width, each after a write to that domain), sign-off crossings, ``make model``
   * - E3
     - The FIFO's assertion fired before the first reset in a simulation from random initial values (47 of 200 starts).
     - minor
     - The assertion is armed only after the Ethernet reset has been seen, by a flag that only simulation has.
     - every run of the testbench in the sign-off build
   * - E4
     - The FIFO pointers were two bits wide whatever the read latency, so a read path one stage longer would have overrun the FIFO.
     - minor
     - The pointers and the count are sized from the number of entries and wrap at it.
     - no case in the testbench, since the read latency is fixed; a run with a latency of four outside the repository passed 200,000 cycles
   * - E5
     - With the later peer views, the far side of a handshake can still take a held word, and the release the slot metadata, for two cycles after the near side's reset clears them.
     - moderate
     - The held words of the handshakes and the slot metadata of the jitter buffer have no reset.
     - ``make model`` (the pipeline model fails with the old reset and passes without it), ``+test=resets``
   * - B1
     - An Ethernet reset while a release holds its first payload and waits for its presentation time left the release armed without a position, where neither a match nor a discard can be made, so the link never played again until it was disabled.
     - serious
     - A stop takes an armed release to drain, and a search does not arm in the cycle of a stop. A change after the RTL freeze.
     - ``+test=resets``, the release unit bench
