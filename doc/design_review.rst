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
