Peacock-RoE specification
=========================

Peacock-RoE maps four CPRI option 2 links onto Radio-over-Ethernet packets and back. Each received link is aligned, decoded and cut into 256-byte payloads, which are stamped with a presentation time and sent to the 10GbE MAC as 18-word packets. Packets from the MAC are checked, held in a jitter buffer and released to the transmit links at their presentation time, at a rate steered by a digital PLL per link. The ports, registers and packet format are specified in the Peacock-RoE interface.

The block is implemented flat as one level, ``peacock``, on sky130_fd_sc_hd with eight sky130 SRAM macros. Every pipeline advances in every cycle and carries a valid bit. Latencies are counted from the cycle in which the last bit of a K28.5 is in the input register, so neither its bit offset nor the PHY's idle cycle changes them.

Units
-----

======================= =============================== ====== ========= ===============
unit                    modules                         count  clock     planned cells
======================= =============================== ====== ========= ===============
receive front end       ``rx_front``                    4      core      4 x 1,000
mapper                  ``mapper``                      1      core      6,000
egress stream           ``egress_stream`` (in mapper)   1      eth       3,000
demapper                ``demapper``                    1      eth       9,000
release and DPLL        ``release``, ``jitter_reader``  4, 1   core      4 x 2,300
transmit back end       ``tx_back``                     4      core      4 x 500
register port and file  ``reg_port``,                   1 each reg, core 3,500
                        ``core_registers``,                    and eth
                        ``eth_registers``
time base and crossings ``time_base``,                          mixed     1,300
                        ``link_control``,
                        ``reset_sync``, ``cdc_*``
======================= =============================== ====== ========= ===============

The receive front end aligns each link to its commas, decodes 8b/10b and keeps hyperframe sync. The mapper cuts each link's pairs into payloads, stamps them and writes them to the egress buffer, from which the egress stream sends them as packets. The demapper checks received packets and writes them into the jitter buffer by sequence number. The release of each link plays the jitter buffer's payloads at their presentation time, and its DPLL steers the link's transmit rate. The transmit back end encodes the pairs. The register port reaches the configuration and counters of all three domains.

Receive pipeline
----------------

A K28.5 is captured as a time stamp 2 cycles after it is in the input register. The limit is 6 cycles.

===== ===========================================================================
stage function
===== ===========================================================================
C0    ``phy_rx_data`` input register
C1    comma search over the current and previous valid 20 bits, hyperframe sync
      state, stamp trigger registered
C2    ``core_time`` captured into ``rx_stamp`` on the trigger, barrel shift to
      two aligned 10-bit symbols
C3    8b/10b decode, running disparity checked across the pair, outputs
      registered
===== ===========================================================================

The stamp register is enabled by the trigger flop alone. The trigger is set at C1 for the word at each payload boundary of the hyperframe count (every 128 pairs from the K28.5) while the link verifies or holds sync. Every payload is therefore stamped at C2 of its first pair, and payloads 1 to 31 of a hyperframe carry the core time at the same stage as payload 0. A pair leaves C3 one valid word after the word that completes its first symbol.

Hyperframe sync is declared on a K28.5 found 4096 pairs after a first one at the same alignment. A comma at another place during that wait restarts the wait from it, and a missing K28.5 at the expected place returns the link to the search. The K28.5 that completes the sync becomes byte 0 of payload index 0 and is marked as the first payload after sync (``rx_resync``). Sync is lost after four consecutive hyperframes without a K28.5 at the expected place, or at the 16th code error within one hyperframe, counted from the expected place of the K28.5. The pair that holds the 16th code error is counted and passed to the mapper, and the loss takes effect after it. After a loss, the comma search takes the next comma at any offset.

While in sync the alignment is held. A comma at another bit offset is treated as a line error. It does not realign the link or trigger a stamp. The pair in which it starts is counted as a code error, and so is any other pair that it leaves with a code or disparity error. A comma that ends in the word of the expected K28.5 is not marked, so its pairs count only through their own code or disparity errors. A pair is counted at most once in ``RX_CODE_ERRORS``, whether its fault is a code, disparity or comma error. Pairs are passed to the mapper, and code errors are counted, only while the link is in sync.

Mapper and egress stream
------------------------

A payload is 128 pairs, 16 words of the egress buffer. The cut restarts at the first payload after each (re)acquisition, and a hyperframe holds 32 payloads. The presentation time is the stamp plus the link's offset, using the offset in force in the cycle of ``rx_first``. A partial payload at a loss of sync is discarded.

The sequence number of a link is 32 bits. It starts at 0 after a core reset and when the link is enabled, and advances once per payload. While the link is out of sync, it still advances once per 160 core cycles, so the far end sees lost payloads and fills them. A payload that is discarded (no free egress slot, Ethernet domain in reset, no valid core time) consumes its number in the same way.

The four links take turns on the egress buffer's write port. A word of each link is held until the port takes it, so a link waits at most three cycles for its turn. The mapper uses egress slots 0 to 3 of each link in turn. It writes a payload only into a free slot and discards the payload when the next slot is still owned by the egress stream.

The egress stream reads a full slot, prefixes the two header words and sends 18 words. Packets of one link are sent in sequence order, and the order between links is free. The header fields of a packet are captured in Ethernet flops before its first word. A slot is picked in one cycle and its header fields are captured in the next, and then one word of the packet is issued in every cycle that the read count allows. With ready held high the stream sends one word per cycle, and a packet takes 20 Ethernet cycles, of which valid is low in two.

Each word passes the three read stages and then enters the output register, or a four-entry FIFO in front of it when the register is still occupied. The output register and the FIFO are enabled directly by the unregistered ``eth_tx_ready``, so a word is neither lost nor repeated when ready changes. A word is issued only while fewer than five words are counted in the read stages, the FIFO and the output register together. The count is taken from registers, so it does not depend on ``eth_tx_ready``.

The depth follows from the read latency. A word is counted from the cycle after its issue until it leaves the output register, which is at least 3 + 1 = 4 cycles. At one issue per cycle four words are therefore counted when the next word is issued, and the word being issued is not yet in the count, so the count needs five places for a read in every cycle. When ready falls, every word already counted still arrives, so the FIFO and the output register together must hold five words, and the FIFO has four entries. The FIFO pointers and count are sized from the number of entries, which follows the read latency.

Once sop is presented, valid stays high until eop is transferred, whatever ready does. Suppose the output register hands a word to the MAC in cycle c while the FIFO is empty and no word arrives from the read stages, and a later word of the packet is due. The word of cycle c-3 was then held back, which happens only with five words counted in cycle c-3. At most three words leave in cycles c-3 to c-1, so cycle c must count at least two words besides those issued in cycles c-2 and c-1, but it counts only the word leaving the output register. A packet may therefore start at any time, also directly behind the eop of the previous packet, and its words follow without a gap. The testbench checks this rule on every frame of every run.

The FIFO and the five-place count are a change after the RTL freeze. The stream first had a two-entry skid buffer and a three-place count, so it sent three words in every five cycles and valid fell between sop and eop. A MAC client port of 128 bits at 78.125 MHz runs exactly at the 10 Gb/s line rate, and a transmit MAC commonly takes a gap inside a frame as an underrun and aborts the frame.

Memories and slot rules
-----------------------

=========== ============================================ ====================================== ================ ================
buffer      macros                                       row                                    write port       read port
=========== ============================================ ====================================== ================ ================
egress      4 x ``sky130_sram_1kbyte_1rw1r_32x256_8``    {link[1:0], slot[1:0], word[3:0]}      core, mapper     eth, egress
jitter      4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``    {link[1:0], data[2:0], word[3:0]}      eth, demapper    core, release
=========== ============================================ ====================================== ================ ================

Macro i of a buffer holds bits 32i+31:32i of the 128-bit word. Port 0 only writes and port 1 only reads. Each buffer crosses its clock domains inside the macros, so no 128-bit word passes a flop FIFO.

A slot belongs to one side at a time. The writer hands a slot over after its last word is written by toggling the slot's filled flag. The reader reads it only after the synchronized flag arrives and returns it by toggling the slot's freed flag after its last read. The slot metadata (sequence number, presentation time, payload index, flags) is held stable by the writer while the reader owns the slot and is qualified by the synchronized flag. The egress side keeps the metadata of its 16 slots in core flops.

The jitter buffer keeps a payload's header apart from its data. Each link has ``QUEUE_DEPTH`` queue entries, each with a metadata bank, and eight data slots of 16 words. Sequence number s takes entry s mod ``QUEUE_DEPTH`` and data slot s mod 8, whose rows are {link, s[2:0], word}. Every entry and every data slot has its own filled and freed flags. The demapper toggles the filled flags of a packet's entry and data slot in the same cycle. The release returns the entry when it commits to the payload, having taken the header into its own registers, and the data slot after the payload's last read. An entry that is discarded, returned as late, of another generation, or still held at a stop or a link disable goes back together with its data slot.

The release's position is the sequence number it will commit to next, so after the commit to p it is p + 1. While the link runs, the demapper accepts a packet when (s - position) mod 2^32 < ``QUEUE_DEPTH`` and both its entry and its data slot are free. Reordered packets inside that window are thus put back in order. From the commit to p until the commit to p + 1 the window is p + 1 to p + 4. The entry of p + 4 is p's own, free from p's commit on, and its data slot is that of p - 4, returned one cycle before the commit to p - 3. The buffer therefore absorbs four payload times of delay variation less the fixed latencies around the two edges and the spread of the commit times, which are derived below. The order of the checks and the counters are given in the Peacock-RoE interface, section Receive stream.

Because an entry comes back while its data is still read, a duplicate of p can find p's entry free after the entry's freed flag has crossed and before the position update that moves the window has arrived. Its data slot is then p's own, still owned by the release, so the packet is dropped and never written into a data slot that may be read.

The demapper presents the last word of a packet to the jitter buffer in cycle k and toggles the filled flags at the end of cycle k+1, the edge at which the macro writes that word from the wrapper's input register. An entry and its data slot are busy on the write side from the accept decision until that toggle, so a second packet for the same entry or data slot, such as a duplicate sent back to back, is dropped. The release toggles an entry's freed flag at the end of its commit cycle, or of the start for the first payload after a match. It toggles a data slot's freed flag at the end of the cycle in which the read data of the last word stands in the wrapper's output register, three cycles after that read was presented. No data slot is returned while a read of it is on its way, whether at the end of a payload, at a discard, at a stop or when the link is disabled.

While the link is held, the release copies the synchronized filled flags of every entry and data slot into their freed flags once no read is on its way. It copies rather than toggles, because the link's clock stops 15 cycles after ``link_run`` falls, and an Ethernet reset while the clock is stopped clears the demapper's flags without the release seeing it. The copy is right only once the synchronizers hold the demapper's present flags, so at least as many gated edges as a synchronizer has flops, plus one, must pass between the clock enable and ``link_run``. Their inputs have been still while the clock was stopped, so the two flops of ``cdc_sync`` take the present flags at the first two edges and the third copies them. ``link_control`` gives exactly three (section Link enable), and a shorter run delay or a third synchronizer flop needs a longer one. The data slots' filled flags cross to the release for this copy alone. Every other return of a data slot follows its entry, which the demapper toggled in the same cycle. The slot models leave out link disable, so the copy is not model-checked (Model checking, section Message model).

Each release holds a generation bit, which it toggles at every stop and when its link is disabled. The position update carries {mode[1:0], generation, position[31:0]}, 35 bits. The entry metadata of the jitter buffer carries the generation bit after the sequence number, presentation time, payload index and the fill and resync flags. The demapper writes the generation that it last received into the metadata of each packet it accepts, as it stood at the accept decision. The release returns every entry of another generation at once, with its data slot and without counting it as late, so a packet accepted before a stop can neither set the position nor be played after it. At a stop the release returns every entry and data slot it owns and drops its position.

While a release acquires, the demapper accepts the first valid packet whose entry and data slot are free and takes its sequence number as the base of its window. Only a packet accepted in the current generation sets the base, and only an update of a new generation drops it. Later acquire updates of the same generation move the window to the release's position, which the release takes from the first flag of its own generation and advances past each payload it discards. Flags behind that position are returned as late.

While a link runs, the demapper counts the packets that fall outside the window. Such a packet advances the count when its sequence number lies 1 to ``QUEUE_DEPTH`` from that of the previous one in either direction, and keeps the count when it repeats that number. Any other packet outside the window starts a new count at 1. A packet inside the window or an acquire update clears the count, and the running updates, which come once per payload, do not. Only the low eight bits of the two numbers are subtracted, which is exact for numbers less than 256 - ``QUEUE_DEPTH`` apart, and a far number taken for a near one can only advance a count that the next packet inside the window clears. The fourth counted packet toggles the link's reacquire flag, so a far end that restarts its numbering is reacquired also when its packets arrive reordered. The demapper then sends no other reacquire until it receives an acquire update. The release stops on a reacquire only while it runs and ignores one that arrives while it acquires, so a far end that restarts its numbering causes exactly one stop.

A stop for a phase error is taken only when the first pair of a payload is measured, in the fourth cycle after that pair is selected at T2. Apart from an Ethernet reset, which clears every flag in flight, a stop therefore follows a start, and a start needs a flag of the new generation, which the demapper completes only after every flag of the old one. Every filled, freed and reacquire toggle and every position update must arrive within one payload time (160 core cycles), which the synchronizers and the handshake meet by a wide margin. A flag of the current generation outside the window can then only be late, by at most ``QUEUE_DEPTH``, and the release carries an assertion for it.

The delay variation that the buffer absorbs is the time between the two edges of the window, for a packet whose words arrive in consecutive cycles. The late edge of s is the last moment at which its last word can arrive and still be seen at the commit to s. The early edge is the first moment at which its second header word finds the window moved by the commit to s - 4, which also returns its entry. The window of s is therefore the time from the commit to s - 4 to the commit to s, less the fixed latencies below, each counted in its worst case. A synchronizer takes up to one cycle of its clock for the phase, one for its second flop and one more when the first flop resolves late.

=================================================== ========================== ========
latency                                             cycles                     ns
=================================================== ========================== ========
last word to the filled toggles                     3 ``clk_eth``              38.4
filled flag synchronizer in the release             up to 3 ``clk_core``       39.1
head check, made in every other cycle               up to 2 ``clk_core``       26.0
commit cycle                                        1 ``clk_core``             13.0
position update sent after the commit               1 ``clk_core``             13.0
request synchronizer of the position handshake      up to 3 ``clk_eth``        38.4
handshake output register and window register       2 ``clk_eth``              25.6
second header word to last word of the packet       16 ``clk_eth``             204.8
sum                                                                            398.3
=================================================== ========================== ========

The first four rows (116.5 ns) come before the late edge and the other four (281.8 ns) after the early edge. The entry's freed flag leaves one core cycle before the position update and passes two Ethernet flops, so the window and not the entry sets the early edge. A valid gap inside a packet moves its last word later and shortens the variation that it can meet at the early edge.

A commit waits for the last read of the payload being played. The pop of word 13 (pair 111) falls on an NCO strobe and frees a place in the prefetch, and the request for word 15 is raised at the end of the next cycle. The read waits w cycles (0 to 3) for the link's turn at the read port, which serves link n in every cycle c with c mod 4 = n, and its data stands in the wrapper's output register three cycles after the read is taken. The data slot is returned at the end of that cycle and the commit follows in the next, 6 + w cycles after the pop, so it falls on the link's turn. After a fill payload nothing is read, and the commit follows the pop by 2 cycles. Four payloads are 512 strobes, which take 640 cycles at the nominal word. With the loop on, the word stays within the saturation of its offset (about 152 ppm either way), so 512 strobes take 639 or 640 cycles with a word above nominal and 640 or 641 with one below. The commits then lie apart as follows.

============== ============== ===========================================================
payload s - 1  payload s - 5  commit to s after the commit to s - 4
============== ============== ===========================================================
played         played         640 cycles at the nominal word, 636 or 640 above it, 640 or
                              644 below it
a fill         played         632 to 637 cycles
played         a fill         643 to 648 cycles
a fill         a fill         639 to 641 cycles
============== ============== ===========================================================

The shortest time is 632 cycles (8,229.2 ns). It follows a fill, with the read before the commit to s - 4 three cycles from its turn and a strobe one cycle early, which needs the loop on and a word above nominal. After two played payloads the shortest is 636 cycles, where the read before the commit to s - 4 waited three cycles and the pop before the commit to s, one strobe early, lands on the turn. At depth 4 the buffer therefore absorbs 8,229.2 - 398.3 = 7,830.8 ns. This is the specification's figure, a payload time for each queue entry less the fixed latencies and 8 cycles of commit spread, and it lies above the 6.25 us that was specified before the data slots were separated. With the loop off and the payloads before s and s - 4 played, the commits lie exactly 640 cycles apart and the window is 8,333.3 - 398.3 = 7,935.0 ns.

The figure holds from the fifth payload after a start. A start on p falls one cycle before the first pair of p is selected at T2, later than a commit would fall (below), so the window of p + 4, which the start opens, spans at least 620 cycles (8,072.9 ns) before the latencies. The start's position update can also find the handshake still busy with the last acquire update and wait up to one round trip, 90.3 ns (3 Ethernet cycles to synchronize the request, one for the acknowledge and 3 core cycles to synchronize it). The window of p + 4 is therefore at least 8,072.9 - 398.3 - 90.3 = 7,584.3 ns. The windows of p + 1 to p + 3 open during acquisition.

The first pair of s is selected at T2 17 strobes after the pop of word 13 of s - 1, which is 21 or 22 cycles later. The commit to s therefore leads T2 by 12 to 16 cycles after a played payload and by 19 or 20 cycles after a fill. A payload played at its presentation time has its first pair selected in the second cycle after the first cycle in which the core time is at or above that time (Peacock-RoE interface, section PHY ports). The edge of the commit to s then comes 104.2 to 169.3 ns before the presentation time of s after a played payload and 195.3 to 221.4 ns before it after a fill. The commit to s - 4 comes 8,424.5 to 8,515.6 ns before the presentation time of s after a played payload and 8,515.6 to 8,567.7 ns before it after a fill. The late edge lies the first four latencies before the commit to s and the early edge the last four after the commit to s - 4. The Peacock-RoE interface, section Receive stream, gives the resulting edges as leads on the presentation time. Within each range the place follows the link's read turn and the phase of its NCO, and a phase error moves both edges with it.

``QUEUE_DEPTH`` is 4, the only depth up to the eight data slots that meets both about 2.1 us per entry and 6.25 us in all. At 5, 6 or 7 the entry of a sequence number is not continuous across the wrap of the 32-bit sequence number (2^32 - 1 and 0 both take entry 0 at depth 5). At depth 8 an entry and its data slot coincide, so s waits for the data slot of s - 8. That slot is returned one cycle before the commit to s - 7 and reaches the accept decision at most 12.6 ns after that commit (3 Ethernet cycles to synchronize it, less the core cycle before the commit and the Ethernet cycle by which the decision follows the window check). The window would be the time from the commit to s - 7 to the commit to s, at least 1,112 cycles (14,479.2 ns), less 116.5 + 12.6 + 204.8 ns, which gives 14,145.3 ns or 1.77 us per entry. The depth is a package constant that neither the testbench nor sign-off overrides, and the depth run fails at any depth but 4, so the RTL carries no elaboration check for it.

Every port reset must be held low long enough that the far side of each crossing has gone idle before the near side leaves reset. The far side samples the port in its peer view and is idle at most three of its cycles after the port falls (one cycle until the view's first flop takes the low level cleanly, one more for its second flop, and the edge at which its units act). The near side leaves reset at its second edge after the port rises and first samples a far toggle at its third edge, which is at least two of its cycles after the rise. The width must therefore exceed three far cycles less two near cycles, which is largest with the register domain on the far side and the Ethernet domain on the near side (120 - 25.6 = 94.4 ns). The minimum width is 120 ns, three ``clk_reg`` cycles.

Release pipeline
----------------

The release keeps the next two words of its head payload prefetched, so a match never waits for the buffer. The match leads to the first word at the output register in 4 cycles. The compare result is registered at the end of T0 and the output register is loaded at the end of T4. The limit is 7 cycles.

===== ===========================================================================
stage function
===== ===========================================================================
T0    ``core_time`` compared with the head presentation time, result registered
T1    start, NCO phase reset so that the first strobe falls on a fixed cycle
T2    pair select from the prefetch register, K flag on byte 0 of payload index 0
T3    8b/10b encode in ``tx_back``, disparity chained through both symbols
T4    ``phy_tx_data`` output register in ``tx_back``
===== ===========================================================================

The encoder emits K28.5 for the flagged byte inside its own disparity chain, so no later stage replaces a symbol. The four releases take the jitter buffer's read port in fixed turns, with cycle n serving link n mod 4 and data returning 3 cycles later.

A release is stopped, acquiring or running. While stopped or acquiring, ``phy_tx_valid`` is low. To start, it discards and returns every head payload whose presentation time has already passed. A match is made only in the cycle in which the core time crosses the head's presentation time (previous cycle below it, this cycle at or above it). A residual above one core cycle, which a hard load of the core time can cause, is rejected and the payload is discarded. Discarded payloads are counted in ``LATE_PAYLOADS``.

Once running, the release walks the sequence numbers in order at the NCO's rate, one payload per 128 strobes (160 core cycles at nominal rate). A payload whose entry is empty at its turn is replaced by a fill payload of the same length, in which every pair is 0x00 0x00 except the K28.5 on byte 0 of payload index 0. Neither the time nor the hyperframe position moves. A played payload takes its packet's payload index, and a fill takes the index after the payload before it. When an entry's filled flag arrives and its sequence number is behind the position, the entry and its data slot are returned at once and counted as late. This keeps a packet that was finished after its turn from holding the entry of a later one. At the commit to a payload the release takes its sequence number, presentation time, payload index and flags into its own registers and returns the entry, and it keeps the data slot until the last read.

The release stops and acquires again when a phase error exceeds the limit of the DPLL section in either sign, when the reacquire flag toggles while it runs, and when the Ethernet domain is reset. ``RESTARTS`` counts every stop taken while the release runs, so a reset of the Ethernet domain counts only for a running release. A release that is held by a link disable clears its state without a stop and is not counted, and after the enable it starts with acquisition and a match.

DPLL
----

The phase error of a payload is the core time in the cycle its first pair is loaded into the output register (T4), minus its presentation time, minus the release latency (4 x 13.0208 ns). It is a signed 16-bit count of 1/16 ns, saturated, and it is reported in ``DPLL_STATUS``. The phase error is measured once for each payload read from the buffer, and not for fill payloads. It is cleared when the link is disabled and otherwise kept until the next measurement.

An error beyond 16,672 units (1,042 ns, half a payload) in either sign stops a running release, and that measurement does not update the loop. At a start the residual of the match (0 to 13 ns) becomes the reference. The loop error e of every later measurement is the phase error minus that reference, saturated to 16 bits, and the first measurement after a start updates the loop with e = 0.

The loop filter updates the 48-bit frequency word once per payload in a pipeline of registered stages. The proportional term P is e x 2^(32 - kp), and the integral I is increased by e x 2^(32 - ki), both in units of the word, where kp and ki are the shift fields of ``DPLL_CONTROL``. Each term is rounded down to a unit of 2^12 of the word and saturated before it is added. The offset from nominal is I plus P, held in units of 2^12 of the word. I, each term and the offset are saturated at -2^35 and +2^35 - 2^12 of the word. The word is ``NCO_NOMINAL`` (0.8 x 2^48) plus the offset. The integral is kept across a stop and a new start. With the loop disabled or the link held, I and the offset are 0 and the word is nominal. The per-cycle loop is only the 48-bit NCO accumulator, the held word and the phase-reset mux. The NCO's carry is the transmit strobe. A start loads the accumulator with half the nominal word, so each strobe falls on the cycle nearest its ideal time and a payload's first pair moves by a cycle only after half a cycle of real drift.

The trim word is the offset shifted right by 20 bits of the word, and its scale is given in the Peacock-RoE interface, section PHY ports. The trim word keeps its value while the release is stopped or acquiring. A first pair selected in the cycle of a stop still leaves, and its payload is measured and updates the loop.

The reset gains are a proportional shift of 8 and an integral shift of 18. A proportional shift of kp gives a loop gain of about 0.64 x 2^-kp per payload, which is about 1/400 at the reset value.

Core time base
--------------

``ptp_time`` is registered in every ``clk_eth`` cycle. Every 64 core cycles a toggle handshake carries a held snapshot into the core domain. ``core_time`` is 80 bits in 64.16 fixed point and advances by ``CORE_PERIOD_FIXED`` (853,333 / 2^16, 13.0208 ns) per core cycle. The value in a cycle stands for the time at the rising edge that ends it.

A snapshot is aged by one Ethernet cycle in the input register (12.8 ns), the phase between the clocks (0 to 13.0 ns, 6.5 ns on average), two synchronizer stages (26.0 ns) and the register behind them (13.0 ns). The handshake delay added to each snapshot is the mean of these, 59 ns, so a snapshot is within about ±7 ns of the true time, or one core cycle more when the first synchronizer stage resolves late.

The core time is loaded from the snapshot plus the handshake delay after a core reset, after an Ethernet reset and whenever the error against a snapshot is above 100 ns. A smaller error is slewed by adding 1/256 of it to the increment in every cycle until the next snapshot, which removes a quarter of the error per 64 cycles. Until the first load, ``time_valid`` is low, and the mapper sends no payload and the release makes no match. ``time_valid`` stays high through an Ethernet reset, while the core time keeps counting. Snapshots are ignored while the Ethernet domain is in reset and for 8 core cycles after its view returns. The error bound is given in the Peacock-RoE interface, section PTP time.

Crossings
---------

=============================== =============== ============ ======================================================
crossing                        from, to        scheme       rule
=============================== =============== ============ ======================================================
egress slot filled, freed       core, eth       synchronizer one toggle per slot, metadata held by the owner
jitter entry filled, freed      eth, core       synchronizer one toggle per entry, metadata held by the owner
jitter data filled, freed       eth, core       synchronizer one toggle per data slot, filled toggled with the entry's
egress metadata                 core, eth       qualified    stable while the egress stream owns the slot
jitter metadata                 eth, core       qualified    stable while the release owns the entry
release position                core, eth       qualified    handshake of {mode[1:0], generation, position[31:0]},
                                                             the newest value sent when the handshake is free
reacquire                       eth, core       synchronizer one toggle per link
time snapshot                   eth, core       qualified    handshake every 64 core cycles
register request, response      reg, core/eth   qualified    handshake of {write, address[11:2], wdata}, 32-bit
                                                             response back
peer views                      any             synchronizer ``reset_view`` in the viewing domain: a first flop
                                                             that the other domain's reset port clears, and two
                                                             flops without reset
=============================== =============== ============ ======================================================

The six peer views are ``core_eth_up`` and ``core_reg_up`` in the core domain, ``eth_core_up`` and ``eth_reg_up`` in the Ethernet domain, and ``reg_core_up`` and ``reg_eth_up`` in the register domain. A crossing side whose peer view is low returns to idle, with its toggles at 0 and nothing in flight, and accepts nothing. A view falls at the second edge of its clock after the port falls, or at the third when its second flop resolves late, and rises at the third edge after the port rises, or at the fourth when the first flop's release resolves late. The viewing domain's own reset does not change it. Mode 0 of the position is disabled, 1 acquiring and 2 running.

The views are a change after the RTL freeze, made on a review of the changed egress stream. They were ``reset_sync`` instances, cleared at once by the other domain's port, and every unit used them as data. When a port fell close to an edge, the flops that sample a view at that edge could disagree. In the egress stream a slot could be marked outstanding while the scheduler stayed idle, so its freed flag was set during the core reset and the mapper held that slot for good, and the link sent nothing until an Ethernet reset. Each view is now a first flop that the port clears at once and the viewing clock releases, followed by two flops without reset that take its fall at the viewing clock, and no unit uses a view as a reset. The port reaches no flop's data input, because an asynchronous port has no clock against which such an endpoint could be constrained. The fall comes two cycles later than before and the rise one cycle later, which moves the rule for the first register access after a reset by one edge (Peacock-RoE interface, section Concurrent requests). A view has as many flops as the synchronizers of the toggles that the same reset returns to 0, and its path from the port is shorter than theirs, which pass the domain's reset synchronizer and reset tree. Every unit tests the view before those toggles, so the far side never acts on such a toggle before it sees the view fall. Only path delay orders the two, so the routed layout must meet it at the slow, typical and fast corners with the sign-off derates: the late arrival of a port's fall at the view's second flop, less that flop's early clock arrival and plus its setup time, must come no later than the early arrival of the fall at each first stage of a toggle that the same reset clears, less that flop's late clock arrival and its hold time. ``make check-reset-order`` measures this lead for every view and first stage, and ``make signoff`` fails when one is negative. The later fall raised the minimum reset width from 80 ns to 120 ns. Data that the far side can still take in those two cycles keeps its value through the reset of its own domain, so the held word of each handshake and the metadata bank of each jitter entry have no reset.

Reset of one domain
-------------------

Each domain can be reset alone. The port behaviour is given in the Peacock-RoE interface, section Clocks and resets.

A core reset clears the receive front ends, the mapper, the releases, the transmit back ends, the core time and the core registers. A packet that the egress stream has started to read is finished from the egress buffer and the header fields held in Ethernet flops. The mapper does not write that slot until the packet's eop is accepted. Packets not yet started are dropped. The demapper treats every link as disabled while its core view is low and returns all jitter entries and data slots to free.

An Ethernet reset clears the demapper, the egress stream and the Ethernet registers, and cuts any packet in progress on either stream. The mapper sees its peer in reset, frees every egress slot and discards payloads while their sequence numbers advance. Each release stops, because the entries and data slots it holds are no longer owned by a running writer, and acquires again once the Ethernet domain is back. The core time keeps counting and is loaded again after the reset.

A register reset clears ``ID`` and ``SCRATCH`` logic and the register port. The core and Ethernet sides of the register crossings return to idle, and the traffic continues unchanged.

Link enable
-----------

``link_control`` drives a synchronous hold (``link_run``) and a clock enable per link from ``LINK_ENABLE``. The first change of each sequence comes at the first edge after the register is written. A ``LINK_ENABLE`` write raises the clock enable or lowers ``link_run`` at the fifth ``clk_core`` edge after the second ``clk_reg`` edge that samples ``reg_req`` high, counted as in the Peacock-RoE interface, section PTP time.

=========== ===============================================================================
change      sequence
=========== ===============================================================================
disable     ``link_run`` falls. The clock enable falls 15 cycles later, so the link's
            units see 15 clocked edges with ``link_run`` low.
enable      The clock enable rises. ``link_run`` rises 3 cycles later, so the link's
            units see three gated edges with ``link_run`` low.
=========== ===============================================================================

During the 15 clocked cycles of a disable, the link's units return their slots and entries and clear their state, and ``phy_tx_valid`` goes low. Packets already handed to the egress stream are still sent. The demapper drops packets of a disabled link. After an enable, the sequence number starts at 0 and the release starts with acquisition and a match. A disable ends sync without a loss, so it counts nothing in ``RX_SYNC_LOSSES`` and sets no ``SYNC_LOST`` bit.

Floorplan and clocking
----------------------

The outline is 1.6 times as wide as tall at 46 % utilization of cells, taps and macros over the core. The macros stand in two rows between three logic bands, with a logic column at each side.

=============== ==================================================================================
region          content
=============== ==================================================================================
west column     the PHY port registers of each link beside its pins, link 0 northernmost
row A (N)       jitter macros 0 and 1 in the west half, egress macros 0 and 1 in the east half
row B (FS)      jitter macros 2 and 3 above jitter 0 and 1, egress 2 and 3 above egress 0 and 1
middle band     the eight read ports and every unit without a write port or north port register
south band      write port registers of row A
north band      write port registers of row B, the registers of the time and register ports
east column     Ethernet port registers
=============== ==================================================================================

The placer is given no regions. The units beyond their port registers stand where their connections pull them: on the release 1.3 placement most of the cell area of ``rx_front`` and ``tx_back`` (86 % and 78 %) and over half of the parser's (56 %) lie in the middle band, beside the releases, the mapper and the demapper.

Each macro has its write port (data on the bottom edge, address and control on the left) and its read port (data on the top edge, address and control on the right) on opposite sides. Flipping row B turns every read port toward the middle band. The jitter buffer sits west because its read side feeds the latency-bound release and the PHY pins, and the egress buffer sits east because its read side feeds the MAC. Only write traffic, which has a whole cycle and no latency bound, crosses the die.

Every macro input pin is driven straight from a register of its wrapper, with one register copy per macro, placed beside the pin. The read address pins are not all on the read side: of the nine ``addr1`` pins of a jitter macro two are on the write edge and five on the right edge 68 to 97 um from it, and of the eight of an egress macro four are on the write edge and three on the right edge 68 to 83 um from it. Their registers therefore stand in the channels and outer bands near the write edge, and each read address runs 320 to 420 um from the middle band, a whole cycle from register to pin. ``dout1`` is registered at the next rising edge with no logic between. The macro address and mask pins have a 0.04 ns transition limit. At the slow corner only the largest inverter (``clkinv_16``) comes under it, on the pin's own 6.9 fF and a few um of wire and from an input under 0.1 ns, and no buffer does. The layout repairs the pins against the limit, which leaves them at about 0.07 ns at the slow corner and 0.043 ns at the typical one, and sign-off holds them to the constraints' 1.0 ns as listed macro pins. The limit stays a miss.

Signals route on met1 to met4. Pins are placed by side: PHY west in link order, Ethernet east, PTP and register north, scan south. ``clk_core`` and ``rst_core_n`` enter west, ``clk_eth`` and ``rst_eth_n`` east, ``clk_reg`` and ``rst_reg_n`` north. Each clock has its own tree, balanced to its mean arrival, and the port registers sit near that mean. The SRAM clock pins are leaves of the tree of the domain of each port. The per-link gated clocks are branches of the ``clk_core`` tree behind their clock gates.

Clock trees
-----------

Each clock has one tree from its port, built by the layout tool's tree builder from the placed registers, clock gates and macro clock pins of its domain. The tree is planned from the placement of the release 1.3 layout (``make clock-plan`` on the placed database), the cells' slow-corner Liberty tables, and the wire values that the builder uses, which follow the slow extraction rules (0.205 fF per um on a leaf, 0.23 ohm per um on met3 and met4, 1.66 on met1 and met2).

======== ========= ===== ====== ====================== ================ ================================
clock    registers gates macros spread (um)            port             sinks per 100 um bin, median/p90
======== ========= ===== ====== ====================== ================ ================================
clk_core 9,301     95    8      2,933 x 1,844          west, y 1,390     24 / 99
clk_eth  4,744     44    8      2,938 x 1,844          east, y 644       11 / 84
clk_reg  283       4     0      2,938 x 1,210          north, x 1,597    10 / 53
======== ========= ===== ====== ====================== ================ ================================

The domains overlap over the whole die, so each tree must reach every logic band, and the farthest sink of ``clk_core`` and ``clk_eth`` lies 3.9 mm from its port.

**Leaf slew.** Sign-off holds every register clock pin to 150 ps at the typical corner. The tree builder works at the slow corner, where a clock buffer's output slew for the same load is about 1.55 times that at the typical corner (``clkbuf_8`` at 32 fF: 114 ps slow, 74 ps typical), so the builder is given 232 ps as the limit at the register pins. It keeps its own reserve for routing under that limit and aims at about 206 ps. On the release 1.2 layout the routed leaves came out at 0.98 of their estimated slew at the median and 1.15 at the 99th percentile, so the builder's reserve covers routing, and the 180 ps aim of release 1.2 kept back twice what routing took. The clock gates' clock pins are held to the same aim, since the builder aims at register pins only: a gate whose pin misses it after the tree gets a clock buffer of its own beside it.

**Leaf clusters.** At 206 ps the slow-corner tables allow a load of 39 fF on ``clkbuf_4``, 70 fF on ``clkbuf_8`` and 118 fF on ``clkbuf_16``, at any input slew up to 190 ps. The builder's estimate of a leaf was read out on the release 1.2 placement and compared with the routed extraction of that layout, leaf by leaf:

=============================================== ===================== ===================== ==================
figure                                          ``clk_core``          ``clk_eth``           release 1.2 plan
=============================================== ===================== ===================== ==================
clock pin load, flip-flops in use (slow)        2.42 fF (``sdfrtp``)  1.72 fF (``sdfxtp``)  1.8 fF
clock wire capacitance, estimate / routed       0.205 / 0.197 fF/um   0.205 / 0.197 fF/um   0.17 fF/um
leaf wire against 0.7 N / √ρ                    1.46                  1.53                  1
load per pin with its wire, estimate / routed   4.63 / 4.48 fF        4.50 / 4.35 fF        3.7 / 5.3 fF
sinks of one gate's clock per 100 um bin        15                    13                    41 / 12 (clock)
=============================================== ===================== ===================== ==================

The builder's model agrees with the extraction within 3 %, and the release 1.2 plan was wrong in each term. Most of all, a leaf can only gather registers that share one clock gate output (or the free clock), and those stand 13 to 15 to a 100 um bin, not at the density of the whole clock. At 4.5 to 6 fF per pin a ``clkbuf_16`` drives 20 to 26 pins, but a gate's registers fill such a leaf only where they stand densest, and the builder sizes each leaf's driver to its load. On the release 1.2 placement with these settings the median leaf held 10 pins on ``clk_core`` (868 leaves) and 11 on ``clk_eth`` (426 leaves). The builder is given leaves of at most 32 pins within a span (width plus height) of 200 um, which the slew limit binds first.

**Levels and trunk.** Above the leaves a ``clkbuf_16`` drives four to eight buffer inputs (4 to 7.5 fF each) over the spacing of its children, so ``clk_core`` needs three to four levels above the leaves and ``clk_eth`` three. From the port to the middle of the domain the trunk runs about 1.5 mm. On met3 and met4 a ``clkbuf_16`` stage drives 1 mm of wire (200 fF, about 330 ps of slew and 0.42 ns of delay) with only 20 ps of wire delay, so the trunk needs one or two buffers after the root. The clock gates add one stage (``sdlclkp``, about 0.32 ns) to their registers, and the builder balances the gated branches against the free ones. ``clkbuf_4`` is allowed for leaves with a light load. The builder's limit on skew includes its reserve for cells, legalizing and routing, which was 360 to 415 ps on the release 1.2 placement, so the limit is 500 ps. At 300 ps the reserve took the whole limit and the tree was balanced with no skew of its own to spend.

**Link gates.** The four link gates (``g_link[n].u_link_gate``) each clock 554 registers of their link, spread over about 2,000 x 1,000 um through the receive front end, the release and the transmit back end. Each needs an almost full tree of its own below it, so the builder takes it from the second level of the clock tree, about 3 ns ahead of its last register, and pads every other branch of ``clk_core`` up to that depth with single-load buffers. This sets the depth and insertion of ``clk_core``. Copies of the gates near their registers (the builder's gate cloning) gave 7 to 10 levels and 3.73 to 4.22 ns on the release 1.2 placement, but their proof by equivalence and the later stages were not tried, and marking the gates as leaves left each driving its 546 registers straight (14.7 ns of slew).

**Insertion delay.** At the slow corner a stage takes 0.30 to 0.45 ns. ``clk_core`` then has the port's driver (0.23 ns), the root and one or two trunk stages (0.9 ns), three or four levels (1.2 to 1.6 ns), a gate (0.32 ns) and the leaf (0.35 ns), about 3.0 to 3.5 ns, and ``clk_eth`` about the same. At the typical corner cell delays are about 0.6 times as long, about 2 ns. The aim for the built tree is the derived number of levels plus one (9 for ``clk_core`` and ``clk_eth``) and 15 % over the derived insertion at the slow corner (4.0 ns).

**The built tree against the derived one.** On the release 1.7 layout (``make clock-report`` on its slow and typical SPEF with the derates off, release 1.7 record) the builder's trees are still deeper and slower than derived:

=================================== ======================= ======================= =====================
figure                              derived (aim)           built, ``clk_core``     built, ``clk_eth``
=================================== ======================= ======================= =====================
clock buffers                       -                       1,307                   700
cell levels, port to register       7 to 8 (9)              8 to 11                 7 to 10
insertion at registers, slow        3.0 to 3.5 ns (4.0 ns)  4.15 to 4.73 ns         3.85 to 4.31 ns
insertion at registers, typical     about 2 ns              2.28 to 2.60 ns         2.14 to 2.38 ns
clock slew at registers, typical    150 ps (limit)          124 ps at most          140 ps at most
skew at registers, slow / typical   300 ps (limit)          581 / 318 ps            458 / 242 ps
=================================== ======================= ======================= =====================

The leaf slew is met, with no clock pin over 150 ps at the typical corner. The link gates hold the trees above the aim, and the register skew at the slow corner is that of gated against free branches, which the builder balances coarsely. With the block's derates the timer puts the latest late and the earliest early register arrival of ``clk_core`` 1,025 ps apart at the slow corner (866 ps on ``clk_eth``, 529 ps on ``clk_reg``). ``clk_reg``, with 283 registers behind 4 gates, has 5 to 7 levels and 2.68 to 2.93 ns. The miss is listed. The trees' depth and insertion spread widely between placements of the same netlist: the release 1.5 placement at a density of 0.45 gave ``clk_core`` 9 to 13 levels and up to 5.27 ns, and trials on the 0.35 placement with other leaf spans or gate sizes gave 10 to 14 levels (release 1.6 record, section Clock trees). The clock tree stage therefore stops where a tree is deeper than the listed 11 levels on ``clk_core`` or 10 on ``clk_eth``, or clocks a register later than the listed 4.78 ns on ``clk_core`` or 4.33 ns on ``clk_eth`` at the slow corner on its placement estimates. Those estimates put single branches up to 0.29 ns early against the routed layout (0.05 ns on the mean for ``clk_eth``, release 1.7 record), so the ECO stage holds the routed trees to the same figures less 0.01 ns by sizing up clock buffers on the latest path, and ``make check-clock-tree`` holds the routed layout to both figures. On the release 1.7 layout the ECO stage sized up two ``clk_eth`` buffers, which took the latest ``clk_eth`` register from 4.351 to 4.311 ns.

Port registers
--------------

Every register that takes an input port straight, or drives an output port straight, stands beside its pin. The placement script moves each such register to the core edge across from its pin, 4 um inside the core, before the scan stitch, and holds it there through the timing-driven placement. Legalization then moves it by a few rows at most. Clock, reset and scan ports have no port register. The rule, which the floorplan check holds on the placed layout, is that each of these registers stands within 50 um of its pin (the Manhattan distance from the pin's centre to the register's origin). A port path then carries only the port buffer and the pin's own wire, and needs neither repeaters nor hold delays ahead of its register. The valid bit of each PHY link passes an ``and2`` with the link's run bit ahead of its register (``word_valid`` in ``rx_front``), so the rule does not reach that register, and on a trial placement of the release 1.3 floorplan it stood 553 to 1,660 um from its pin with 4.31 ns of setup slack after the tree. Release 1.1 left these registers a median 321 um from their pins on the placed layout, up to 2,173 um (``u_demapper.u_parser.in_data[0]``), and 604 of 636 stood more than 50 um away.

Long nets
---------

Signal nets whose pins span more than 250 um (width plus height of their bounding box, as placed) are held to met2 to met4 in global and detailed routing, and the buffers that repair later puts on them take the same range. met1 then carries local wiring only. The length follows from the layers' resistance in the slow extraction rules, 1.66 ohm per um on met1 and met2 against 0.23 on met3 and met4, with about 0.17 fF per um on each. The wire's own delay, 0.5 r c l², passes 9 ps at 250 um on met1 (1.3 ps on met3) and grows with the square of the length, to 140 ps at 1 mm. met2 has the resistance of met1, but as the vertical layer it is needed for any net that turns, and a long net on met2 to met4 is free to take met3 and met4 for its long runs. The rule holds about 3,800 of the 57,000 nets of the release layout.

Power grid
----------

Power is a met1 rail grid, vertical met4 straps and horizontal met5 straps. The met5 straps cross every macro and are joined to its met4 supply pins (``vccd1``, ``vssd1``). The block's supply pins are its met5 straps, fed at their ends on the west and east edges. Static drop is held to 2 % of 1.8 V (36 mV) per rail.

The met1 rails follow the rows, the met4 straps are 1.6 um wide at a pitch of 56 um, and the met5 straps are 3.2 um wide at a pitch of 40 um, so each net has 46 met5 straps of 2,972 um. The load in the workload, as sign-off measures it, is 126.9 mW, 77.1 mW of it in the macros, or 70.5 mA per rail. Spread evenly, each strap carries 1.5 mA. A strap fed from both ends and loaded evenly drops I x R / 8, with R = 2,972 / 3.2 x 0.0358 ohm = 33 ohm, so about 6.4 mV. A strap over a macro row carries more. Each macro draws about 5.4 mA per rail through the 10 straps of a net that cross it, so a strap that crosses a row of four macros carries about 2.2 mA for them and 0.6 mA for the logic, which drops at most 12 mV if spread evenly along it. The remaining 24 mV is left for met4, the rails and the vias.

Scan and clock gating
---------------------

Full scan uses eight chains, each within one clock domain, balanced by flop count and stitched by placement. The planned split is five chains in the core domain, two in the Ethernet domain and one in the register domain, and it is set from the flop counts at scan insertion. No chain ends on a synchronizer's first stage, so lockup latches are not needed. ``scan_en`` has its own buffer tree. In ``scan_mode`` each reset synchronizer passes its reset port straight through.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_1`` cells behind the ``clock_gate`` wrapper in the RTL. Each takes ``scan_en`` on its test enable, so every gated register shifts in scan mode, and the floorplan check fails on a placed gate whose test enable comes from anywhere else. A register behind a gate loads on every gated edge and has no enable multiplexer of its own. The block has 143 gates, and 11,674 of its 14,328 registers are behind one. The gates are written in the RTL because synthesis infers none on the whole block (tools notes).

A group of registers that shares one enable gets a gate when it has at least 16 bits and its enable is low in more than 10 % of the workload's cycles. A gate takes 18.8 um2 and removes an enable multiplexer of about 10 um2 per bit, so its area pays from two bits. Its own clock power in the workload is less than that of one flip-flop's clock pin, so it pays at any group size at the enable shares below. The minimum of 16 bits keeps down the number of branches that the clock tree stage has to balance.

============================================== ====== ============ ==================
registers                                      gates  bits a gate  enable high
============================================== ====== ============ ==================
link units, while the link is enabled          4      1,055        96.7 %
egress slot metadata (mapper)                  16     102          0.09 %
jitter entry metadata (demapper)               16     102          0.08 to 0.09 %
configuration, core and Ethernet               2      432, 104     0.05 %, 0.02 %
egress FIFO entries                            4      134          4.4 to 10.7 %
egress header                                  1      105          1.4 %
mapper word accumulator                        4      112          45.5 to 45.8 %
mapper write word                              4      128          5.7 %
release prefetch words                         8      128          2.8 %
release head metadata                          4      72           50.0 %
release measurement target                     4      44           0.36 %
DPLL phase error, loop error, term             12     16, 32, 24   0.4, 0.4, 0.7 %
receive time stamps                            4      65           0.5 %
time base error and slew steps                 2      33, 32       1.6 %, 1.9 %
handshake held and received words              18     32 to 64     0.06 to 1.6 %
event counters                                 40     32           0 to 1.4 %
============================================== ====== ============ ==================

The enable shares were measured at the gates in the simulator on the workload run at commit 6d23482, per cycle of the gate's own clock. The link gates and the gates of the release and receive front end nest, so the prefetch words, head, target, DPLL words and time stamps are behind two gates, and the link row counts them too. The link gates stop a disabled link (section Link enable), so they stay although the workload keeps every link enabled. The DPLL's integral, offset and frequency words stay ungated, because the workload runs the loop off and these words are cleared in every cycle (enable high in 100 % of the cycles). The egress output register ``eth_tx_data`` stays ungated too, because it loads whenever the MAC is ready (98.8 %) and its enable comes from the unregistered ``eth_tx_ready``. Groups below 16 bits keep their multiplexers, and so do the demapper's window and miss words, the mapper's next sequence numbers, the parser's header fields and the register read words, whose enables have not been measured. These come to 1,049 bits outside any gate that still load through a multiplexer.

Reset distribution
------------------

Each domain's reset leaves its synchronizer through the scan-mode multiplexer and reaches the asynchronous reset and set pins of the domain through a buffer tree. The trees are built during placement by ``flow/lib/reset_tree.tcl``, after the timing-driven global placement and before the port buffers and repair, from where the loads were placed.

======== ================= ===================== ======== ======= =============================
domain   synchronizer      reset and set pins    buffers  levels  trunk
======== ================= ===================== ======== ======= =============================
core     ``u_core_reset``  5,173                 290      6       2 buffers over 1,796 um
Ethernet ``u_eth_reset``   1,779                 140      6       2 buffers over 1,909 um
register ``u_reg_reset``   189                   25       4       2 buffers over 1,251 um
======== ================= ===================== ======== ======= =============================

A net gets a tree when 64 or more reset and set pins hang on it, directly or through buffers. The buffers that placement put on it are removed first. The loads are then split at the median of the longer side of their bounding box until every cluster holds at most 40 loads in a box whose width plus height is at most 400 um, and a buffer is placed at the centroid of each cluster. The inputs of these buffers are clustered in the same way, four to a cluster within 1,600 um, level by level until one buffer remains. A load that is alone in its cluster moves up a level instead of getting a buffer of its own. Where no two loads of a level lie within its span, as near the root, the span of that level is doubled. The top of the tree stands at the middle of its loads, up to 1.9 mm from the synchronizer, and is reached by a trunk of ``buf_16`` cells, one beside the multiplexer and the others evenly along the way at most 1,250 um apart. No tree buffer but those of the trunk therefore drives a single load. The buffers of the trees and every net below the first trunk buffer are marked don't-touch, so that the repairs of the later stages keep them and legalization only moves them.

========= ===================== ========= ============================= ======================
level     loads per cluster     span      cell                          load at the slow corner
========= ===================== ========= ============================= ======================
leaf      40 reset or set pins  400 um    ``sky130_fd_sc_hd__buf_8``    0.25 to 0.33 pF
above     4 tree buffers        1,600 um  ``sky130_fd_sc_hd__buf_16``   up to 0.46 pF
trunk     1 tree buffer         1,250 um  ``sky130_fd_sc_hd__buf_16``   up to 0.23 pF
========= ===================== ========= ============================= ======================

The sizes are chosen at the slow corner for a slew inside the design limit of 1.0 ns, less the 10 % that repair keeps in hand. A reset or set pin loads 3.1 to 3.3 fF, and the wire estimate is 0.15 to 0.18 fF and 0.95 ohm per um. A leaf cluster of 40 pins (128 fF) in a box of 200 by 200 um takes about 900 um of wire, which gives 0.25 to 0.33 pF, and the ``buf_8`` drives that with an output slew of 0.6 to 0.8 ns (2.36 ns/pF). Four ``buf_16`` inputs (53 fF) within 1,600 um take at most about 2,400 um of wire, which gives up to 0.46 pF and a slew of 0.70 ns. The ``buf_16`` is used above the leaves because it has the least slew per load of the ``buf`` cells (1.44 ns/pF against 1.66 for ``buf_12`` and 2.36 for ``buf_8``). A trunk buffer drives 1,250 um of wire, whose resistance adds about 0.3 ns to the slew at its far end, about 0.6 ns in all. The first trees of this release had 32 loads within 300 um on ``buf_12`` cells and no trunk, which took 10,100 um2 of cells against 8,700 um2 now, and left the wire from the multiplexer to the top of the tree to repair: under don't-touch it missed the slew limit (1.08 to 1.19 ns) past the ECO, and left open, repair strung six buffers along it on the register domain.

The arrival at the farthest reset pin of the core domain is expected at about 5 ns with ideal clocks at the slow corner. It is made of the second stage's clock to output (0.67 ns), the multiplexer (about 0.3 ns), the trunk (two stages of about 0.5 ns) and six levels of 0.35 to 0.8 ns. The period of 13.02 ns less the 0.40 ns uncertainty, with the 0.26 to 0.33 ns that the registers' recovery check allows after the clock edge at the slow corner, leaves about 8 ns of recovery slack at placement. The clock tree then adds the difference between the clock arrival at the synchronizer and at each register.

Every stage report runs ``flow/lib/reset_chains.tcl``. It walks back from each reset and set pin through buffers, lists for each driving net its pins, its depth in buffers and its longest run of buffers that each drive one load, and stops the stage when such a run on a net of 64 or more pins is longer than two buffers. The nets of the reset ports reach only the synchronizers and the peer views, and their repeaters are listed but not checked.

Spare cells
-----------

The layout carries spare cells, so that a functional change can be made by metal only. The change it must be able to take is up to about 20 gates and 8 registers of new logic anywhere in the logic bands. Its gates are taken in the shares of the block's own logic, the 28,996 gates of the synthesized netlist of the release 1.2 layout without registers, clock gates, ties and buffers.

===================== ======= ========== ==========================================================
kind in the netlist   share   of 20      spare cells for one change
===================== ======= ========== ==========================================================
AND-OR-invert         29.8 %  6.0        3 ``a21oi_1``, 3 ``o21ai_1``
AND-OR (``a22o``)     17.7 %  3.5        4 ``mux2_1``, which also serve as enable multiplexers
NAND                  17.6 %  3.5        4 ``nand2_1``
NOR                   12.1 %  2.4        2 ``nor2_1``
inverter              7.7 %   1.5        3 ``inv_2``, one more for the AND and OR share below
AND, OR               7.3 %   1.5        a NAND or NOR with an inverter
XOR, XNOR             6.8 %   1.4        2 ``xor2_1``
register                                 8 ``sdfrtp_1``
===================== ======= ========== ==========================================================

The registers are ``sdfrtp_1`` scan flip-flops, because half of the block's 14,328 registers have an asynchronous reset, and one whose reset is wired high serves as a plain flip-flop. The block has full scan, so a register that the change adds must join a chain of its domain, and a scan flip-flop lets the change wire its ``SCD`` and ``SCE`` into the nearest chain by metal. The spares are made after the scan stitch and join no chain while unused, and the floorplan check leaves them out of its chain rule by name. The inverter is ``inv_2``, which takes the area of an ``inv_1`` (3.75 um2) with twice its drive. There is no spare clock gate. A group of registers gets a gate only from 16 bits (section Scan and clock gating), so 8 new registers load through enable multiplexers or join the clock of a gated group that they extend. A spare ``sdlclkp`` would also have to take its test enable from ``scan_en``, as the floorplan check holds every clock gate to, and so load the ``scan_en`` tree for a cell that may never be used.

A group holds a quarter of the change: 2 ``sdfrtp_1``, 3 ``inv_2``, 2 ``mux2_1``, 2 ``a21oi_1`` and one each of ``xor2_1``, ``o21ai_1``, ``nand2_1`` and ``nor2_1``, with one ``conb_1`` whose low output ties every input of the group, the flip-flops' clock, reset and scan pins too. Outputs are left open. That is 14 cells and 131.4 um2, and four groups hold 8 registers and 44 gates: the change's count of each kind, and more inverters, multiplexers and AND-OR-invert gates, because the release 1.4 change by metal only needed 31 gates, with more of those kinds than four groups near one place then held. The flip-flops hold 0 and join no clock tree. Sign-off's audit takes a clock pin that a tie cell holds as idle rather than unclocked, and the flow's stage report does the same.

The rule is that every placed logic cell lies within 360 um of a spare group, counted along the axes from the cell's centre to the group's. At the slow corner, with 0.17 fF per um of wire, one load pin and the slew limit of 1.0 ns less the 10 % that repair keeps, a ``sdfrtp_1`` drives 390 um of wire, a ``mux2_1`` 365 um and a ``nand2_1`` 318 um, but an ``a21oi_1``, ``o21ai_1``, ``xor2_1`` or ``nor2_1`` only 139 to 164 um. The ``inv_2`` drives 724 um and adds about 0.09 ns per 100 um. A leg of the change from the nearest group to its loads is therefore driven by a flip-flop or a multiplexer, or by an ``inv_2`` behind a weaker gate.

The logic area, the core less the macros' halos and the channels' soft blockages, is cut into rectangles: the three bands, 2,951 um long and 94, 786 and 119 um tall between the halos, and the pieces of the side columns beside the macro rows. Each rectangle takes the rows and columns of groups that keep every point of it within 340 um of a group with the fewest groups, so that half the row spacing and half the column spacing together stay within 340 um. That leaves 20 um of the rule for the cells' own size and legalization. The middle band takes two rows of 11 groups, each outer band one row of 6 and each column piece one group. A channel between two macros holds register copies and repair buffers up to half a macro row (208 um) from its mouths, so each of the 12 mouths takes a group in the band beside it. That is 38 + 12 = 50 groups, 700 cells and 6,570 um2 of cell area, 1.0 % of the cells. On the placement of the release 1.3 floorplan every logic cell lies within 329 um of a group. The four groups of a whole change lie within about two pitches along a band, about 540 um, and the legs from the farther ones need an ``inv_2`` and cost up to about 0.6 ns at the slow corner.

The spares count in the cell area that sign-off holds to the goal of 722,000 um2.

``flow/lib/spare_cells.tcl`` makes the groups in placement, after the timing-driven global placement and before the reset trees and repair. The gates and tie cells are don't-touch, so that no repair sizes or removes them. The flip-flops are left free, because a don't-touch flip-flop stops the tree builder. A cell is named ``spare_<group>_<kind>``, with ``_1`` and ``_2`` for the two flip-flops, the tie cell ``spare_<group>_tie`` and its net ``spare_<group>_tie_low``, so that a change can name them, and sign-off's ``[frozen]`` check of the change release can leave out the spares it uses. The floorplan check counts each group against the mix and fails when a placed logic cell lies farther than the rule from every group.

Drive on the layout
~~~~~~~~~~~~~~~~~~~

The drive figures above come from a wire model and were not met on the release 1.3 layout. On sign-off's extraction at the slow corner a leg reaches the slew limit of 1.0 ns at about 560 um for an ``inv_2`` on one branch, 240 um for a ``sdfrtp_1``, 230 um for a ``mux2_1`` and 120 um for a ``nand2_1`` (trials of the release 1.4 change on the release 1.3 layout). An ``inv_2`` that drives two branches of about 260 um each reaches 1.13 ns. The weaker gates serve only inside their group, so every leg between groups is driven by an inverter on one branch. By the slow corner's Liberty tables, with 0.6 ns at the input, an ``inv_2`` reaches 1.0 ns of output slew at about 139 fF, a ``mux2_1`` at about 72 fF, a ``nand2_1`` at about 63 fF and the ``a21oi_1``, ``o21ai_1``, ``nor2_1`` and ``xor2_1`` at about 30 fF, all but the ``nand2_1`` bound by the rising edge. On that change's extracted legs without the clock trees' wide spacing the capacitance fits 0.172 fF per um of wire and 0.045 fF per um of another wire on the next track (release 1.4 record, section The slew miss), so an inverter leg between groups (about 134 fF for 1.0 ns on the trials, 5 fF of it pins) holds within the limit up to about 740 um of wire with no neighbours and about 490 um with neighbours on both sides all along, and a multiplexer leg about 350 and 230 um.

The sticky loss-of-sync bits of ``STATUS`` were added in release 1.4 by metal only, from four spare groups of the release 1.3 layout (release 1.4 record). From release 1.5 they are part of the RTL and synthesized with it. The change's scripts and patches stay in ``eco/`` and run at commit db5e9ad.

Sizes and margins
-----------------

The outline follows from the macros and the cells.

=================================== ================================================
item                                value
=================================== ================================================
egress macro, LEF                   479.78 x 397.5 um = 0.1907 mm2
jitter macro, LEF                   683.1 x 416.54 um = 0.2845 mm2
eight macros                        1.90 mm2
cells and taps (38,000 at ~12 um2)  0.45 mm2
core at 46 %                        (1.90 + 0.45) / 0.46 = 5.11 mm2
core at 1.6:1                       2,860 x 1,790 um
=================================== ================================================

The outline is fixed at RTL freeze from the measured cell area. The RTL was frozen at commit 526eee3. Its
synthesis with its aim of 15 % of each period gives 44,708 cells besides the 8 macros, of which 13,841 are registers, with 544,770 um2 of cell area.
With the macros' 1.901 mm2 at 46 % starting utilization and 1.6:1, the core is 2,951.4 x 1,846.9 um and the die is
2,971.6 x 1,868.6 um. The measured count replaces the planned 38,000 cells (see the queue depth record in the run
records). Later RTL changes need a reason from a report, a review or a failing test.

The change to the egress stream after the freeze (section Mapper and egress stream) adds 616 cells and 9,942 um2 of
cell area in synthesis, giving 45,324 cells and 554,712 um2 (``make synth`` at commit 3555ef0). That is 0.18 % of the
core area, and the outline stays as frozen. The later fixes to the egress stream, the peer views and the held data
remove 405 cells and 10,422 um2, giving 44,919 cells and 544,290 um2 with 14,112 registers (``make synth`` at commit
edc02dc). Most of the area comes from the registers that lost their reset. The peer views with a first flop that the port clears give 44,908 cells with 14,118 registers and 544,430 um2 of cell area (``make synth`` at commit a6b9c82), the netlist of the final layout.

The jitter buffer window over all eight data slots (section Memories and slot rules) is a late change for the delay variation, which at depth 4 measured 5.95 us against the 6.25 us then specified. Its queue entries, data slot flags and the release's returns give 45,606 cells with 14,328 registers and 552,759 um2 of cell area (``make synth`` at commit c1b6533), 698 cells, 210 registers and 8,329 um2 more than the netlist of the final layout. That is 0.15 % of the core area, and the outline stays as frozen. The demapper grows by 393 cells and the four releases by 283, and the rest moves with synthesis.

This specification is that of release 1.7, the release 1.6 layout with a ceiling on the clock trees' insertion as
well as their depth, under which the ECO stage sized up two clock buffers. Its first global route, held to the
tracks, still ends with some overflow, its clock trees miss the aim of section Clock trees and its SRAM address pins
miss their views' 0.04 ns, all listed with the correlation. Release 1.6, commit ce6a7b6, laid out the release 1.5
RTL anew at a placement density of 0.35, with the SRAM input class of the stage margins and ceilings on the first
global route and the clock trees' depth. Release 1.5, commit
860bcd1, laid out anew the RTL that holds the sticky loss-of-sync bits and the fixes of the faults of release 1.4
(Peacock-RoE design review, section Faults of release 1.4). Release 1.4, commit fb2e80c, added
the sticky loss-of-sync bits to the release 1.3 layout by metal only. Release 1.3, commit 91be615, has its logic
bands sized from the data flow, spare cells for a change by metal only and the clock tree builder working to
sign-off's slew limit. Release 1.2, commit 586c74c, passed the sign-off command under the release bars, met
its goals of power and area, and missed only the correlation of its wire estimates. Release 1.1, commit 6d240c9,
had 38 clock gates, resets buffered by the repairs, port registers placed by timing and one data margin for every
endpoint, and also passed the release bars. Release 1.0,
commit 3e6d3e5, had one queue entry per slot and four of the eight slots of each link in use, and was not signed off.

Logic bands
-----------

The bands are sized from what each unit connects to. ``make band-plan`` counts, on the floorplan database, each unit's nets to the macros' write ports of each row, to their read ports, to the ports of each edge and to the other units, with its synthesized cell area:

============================ ========= ======= ======= ====== ===== ===== ===== ===========================================
unit                         area um2  row A   row B   read   west  east  north most linked units (nets)
                                       write   write   ports
============================ ========= ======= ======= ====== ===== ===== ===== ===========================================
``g_link.u_release`` (4)     141,245   0       0       0      0     0     0     demapper 1,882, core registers 191
``u_mapper``                 118,400   84      84      164    1     133   0     rx front 373, core registers 267
``u_demapper``               60,474    0       0       0      1     1     0     releases 1,882, parser 316
``u_core_registers``         53,297    0       0       0      1     0     0     mapper 267, releases 191
``g_link.u_rx_front`` (4)    46,089    0       0       0      84    0     0     mapper 373, time base 63
``u_eth_registers``          26,116    0       0       0      0     1     0     mapper 108, register port 80
``u_time_base``              20,093    1       1       0      1     1     64    releases 136, rx front 63
``u_demapper.u_parser``      12,502    1       1       0      0     138   0     demapper 316, jitter buffer 140
``u_reg_port``               11,788    0       0       0      1     1     79    Ethernet registers 80, core registers 80
``g_link.u_tx_back`` (4)     10,067    0       0       0      148   0     0     releases 190, core registers 52
``u_jitter_buffer``          6,899     84      84      168    1     1     0     releases 157, parser 140
============================ ========= ======= ======= ====== ===== ===== ===== ===========================================

The write pins of each row are driven by the wrappers' registers (the egress wrapper is part of ``u_mapper``), and the north ports by the port registers of the time base and the register port. These registers must stand in the outer bands. Every other unit connects to the read ports, to an east or west edge, or mostly to other units (the releases and the demapper share 1,882 nets), so it belongs in the middle band or a column. In release 1.2 the outer bands were 305 and 302 um tall and held 4 % of their area in cells, while the middle band, 407 um tall, was 53 % full and overflowed in global routing.

The outer bands are therefore sized for their registers and their wiring. A row's write wiring is 2 x 42 nets of each macro pair, which enter the band through the channels and run along it to the pins. On met3 (0.68 um pitch, 80 % usable) and met1 (0.34 um pitch, about half usable beside the cells' pins) a band carries about 2.6 horizontal tracks per micrometre, so the 168 write nets of a row take about 65 um where they all run side by side, and the registers and their buffers (about 18,000 um2 per band) fill 6 % of a 100 um band. The south band is 100 um tall. The north band adds the 143 port registers and their nets, which run straight down through the channels, and is 120 um tall. The middle band takes the remaining 794 um, 2.34 mm2 for the 687,038 um2 of cells that stand there on the release 1.3 placement, 29 % full.

Across the core, the west and east columns are 130 um wide, the channel between the jitter macros 120 um, the channel between the egress macros 100 um and the gap between the jitter and egress halves the remaining 146 um. A channel holds the read address registers of the macro to its west and the write address registers of the one to its east, and carries the wiring between the middle band and the outer bands. The channels' mouths were the most congested places of the release 1.2 layout, at 60 um between the egress macros. The time port (64 pins) stands over the channel between the jitter macros, on the way to the releases, and the register port (81 pins) over the gap between the two halves, so that their wiring goes straight down a channel instead of running along the north band.

The placer spreads the cells at a target density of 0.35. At 0.6 it packed the demapper against the mouth of the jitter channel at up to 74 % and left 128 tracks of overflow there. At 0.45 the first global route held to the tracks ended from 22 to 180 tracks over on the layouts of release 1.3, 83 on release 1.5 and 760 on a trial of the release 1.5 netlist with another clock tree, and at 0.35 it ends 20 tracks over on the release 1.6 layout (5 to 12 on the release 1.3 trials), for about 4,600 um2 more cells at global route. The floorplan check holds the band heights to 7 um, every band to 35 % of its area in cells at placement, and every port register to 50 um from its pin.

================================= =========================================================
item                              value
================================= =========================================================
payload time                      128 pairs at 4 of 5 cycles = 160 core cycles = 2.083 us
hyperframe                        32 payloads = 4096 pairs = 66.7 us
jitter buffer rows                4 links x 8 data slots x 16 words = 512
egress buffer rows                4 links x 4 slots x 16 words = 256
delay variation absorbed          4 x 2.083 us less latencies and commit spread
packet rate                       4 links / 2.083 us = 1.92 million packets per second
egress stream load                1.92 M x 18 words x 128 bits = 4.42 Gb/s, 44 % of 10 Gb/s
egress stream occupancy           1.92 M x 20 cycles x 12.8 ns = 49 % of ``clk_eth`` cycles
================================= =========================================================

Each egress slot is written in one payload time and sent in 20 Ethernet cycles. With one slot being written and three full, a packet can wait three payload times (6.25 us) for the stream. Four links finishing together wait at most 80 cycles (1.02 us) for the last of their packets, with one more packet (0.26 us) when a packet is in progress. The remaining 4.8 us, after the flag crossings, covers the ready-low period given in the Peacock-RoE interface.

The SRAM read path gets half a cycle, because the macros give ``dout1`` after the falling edge of their clock. The Liberty is typical only (1.8 V, 25 C) and gives 0.38 to 0.53 ns from the falling edge, derated by 10 % to 0.58 ns. On ``clk_core`` that leaves 6.51 - 0.58 - 0.40 (uncertainty) - 0.3 (setup) - 0.1 (wire) = 5.1 ns, and on ``clk_eth`` 5.0 ns. The macros at the slow corner may be two to three times slower than the typical figure, which would still leave about 4 ns. This figure is an estimate because it rests on the typical-only model.

The known long paths are the 64-bit presentation-time add and compare, the 48-bit NCO accumulator, the paired 8b/10b encoders, the comma barrel shift and the egress header mux. Each is planned to fit one cycle at the slow corner with scan muxes, clock gates, 5 % OCV and uncertainty.

Stage margins
-------------

A stage margin is the slack that an endpoint must show at a stage of the flow so that it meets timing at sign-off. Setup margins are given for synthesis, placement and the clock tree, and hold margins for the clock tree at the slow and the fast corner. Each stage is timed at the slow corner (and the clock tree also at the fast one) with the constraints and its own model of clocks and wires.

============ =================================== ============ ============================
stage        netlist                             clocks       wires
============ =================================== ============ ============================
synthesis    synthesized netlist                 ideal        none, pin loads only
placement    placed database                     ideal        estimated from placement
clock tree   database after the tree's repair    propagated   estimated from placement
sign-off     routed layout                       propagated   extracted
============ =================================== ============ ============================

The loss of an endpoint is its worst slack at the stage less its worst slack at sign-off, in the same check. Endpoints are paired by pin name, which scan swap, repair and the clock tree keep. The scan data inputs and the scan outputs are added after the floorplan, so they are not timed at synthesis. Endpoints fall into nine classes, because their losses arise in different places. Each endpoint takes the first class of the table that fits it.

=========== ====================================================================================
class       endpoints
=========== ====================================================================================
reset       asynchronous reset and set inputs (recovery and removal)
clock gate  enable inputs of the clock gates
SRAM read   registers that take a macro's read data
SRAM write  registers that drive a macro input, straight or through buffers and hold delays
SRAM input  a macro's own input pins: address, select, write enable, mask and data
port        output ports, and inputs with an input port among their startpoints
crossing    inputs with a startpoint on the other side of the macro field
view        inputs with a peer view among their startpoints
data        all other register data, enable and scan inputs (local data)
=========== ====================================================================================

The startpoints of an endpoint are all the registers, macros and ports in its fan-in, and the side of each is that of its unit in the table below, which follows the floorplan (section Floorplan and clocking). Every register of a unit is on the unit's side, and cells at the top level, outside every unit, are on neither side. A class therefore follows from the netlist alone, and synthesis, every layout stage and the margin check give an endpoint the same class. A register that takes a single configuration bit from the east is a crossing endpoint although its other paths are local.

==== ==========================================================================================================
side units and ports
==== ==========================================================================================================
west ``rx_front``, ``tx_back``, ``release`` with its DPLL, ``link_control``, the link clock gates,
     ``jitter_reader``, the jitter buffer, the demapper without its parser, ``time_base``, the core registers, the
     core and register reset synchronizers, the views ``core_eth_up``, ``eth_core_up`` and ``reg_core_up``, the PHY
     ports, ``ptp_time`` and ``rst_core_n``
east the mapper with the egress stream and the egress buffer, the demapper's parser, the Ethernet registers,
     ``reg_port``, the Ethernet reset synchronizer, the views ``core_reg_up``, ``eth_reg_up`` and ``reg_eth_up``,
     the Ethernet and register ports, ``rst_eth_n`` and ``rst_reg_n``
==== ==========================================================================================================

The scan ports are on neither side. The sides follow the placement of the release 1.3 floorplan, split at the middle of the gap between the jitter and egress halves (x 1,700 um). There the releases, transmit back ends, demapper, time base, jitter buffer and reader lie wholly in the west half, the Ethernet registers wholly in the east and the mapper 97 % and the register port 91 % in the east. ``link_control`` (all its registers west), the core registers (63 % west) and the Ethernet reset synchronizer (east) changed sides from release 1.2. Three units are split by the placer: ``rx_front`` has 32 % of its registers in the east half beside the mapper, the core registers 37 % in the east, and the parser 52 % in the east, so some paths inside them cross the field while the rule counts them as local.

========== =========== =========== ============ ============== ==============
class      synthesis   placement   clock tree   clock tree     clock tree
           setup (ns)  setup (ns)  setup (ns)   hold, slow     hold, fast
                                                corner (ns)    corner (ns)
========== =========== =========== ============ ============== ==============
data       6.8         4.1         1.0          1.5            0.9
crossing   6.4         4.2         1.0          0.9            0.8
view       5.0         3.2         0.8          0.8            0.7
port       3.1         2.6         1.3          1.7            1.0
SRAM read  3.0         2.3         1.9          0.6            0.5
SRAM write 6.2         3.1         1.1          1.0            0.8
SRAM input 6.3         4.1         2.0          1.5            0.9
clock gate 5.3         5.3         0.8          0.7            0.7
reset      0.9         1.2         0.8          0.8            0.7
========== =========== =========== ============ ============== ==============

The margins are derived from three layouts of the release 1.3 floorplan, each timed by sign-off's slack check on its routed layout: the first (46 spare groups of the first mix, the release 1.2 margin sides), the second (the release mix and sides) and the first layout of the release commit built with margins from the first two, on which a crossing endpoint lost more than them. For each row the margin is the largest loss over the three layouts, rounded up to 0.1 ns, plus 0.4 ns and the class's sign-off reserve (``tests/margins/check_margins.py --propose`` against margins of zero). The rows that are only checked and never applied in optimization, the synthesis rows and every hold row, take the largest loss over a fourth layout as well, the first whole layout of the final flow, which lost 1.005 ns of hold at the slow corner on a data endpoint against 1.0 ns. The release run rebuilt that same layout. The placement row of the clock gates was raised from 4.7 to 5.3 ns by the same rule on the first layout of release 1.5, where link 3's gate lost 4.832 ns. The reset rows therefore come from the reset trees alone. The synthesis reset row is small because synthesis sees each reset net unbuffered and its slack there is far below that at sign-off.

A margin holds when no endpoint of its class loses more than the margin less the class's sign-off reserve. Every class but SRAM read has no reserve. The SRAM read registers must keep 1.0 ns of setup slack at sign-off, because the macros' Liberty is typical only. At the slow corner a read may take three times the typical 0.53 ns, which is 1.0 ns more than the derated 0.58 ns that timing uses.

Each margin is the largest loss of its row over the layouts at hand, rounded up to 0.1 ns, plus 0.4 ns of headroom and the class's reserve. The headroom is the median change of a row's largest loss between two layouts of the frozen RTL (0.34 ns), rounded up. The layouts at hand are the three named above the margins table, each measured by ``make check-margins``. Their largest losses in ns, the largest of the three in each cell, with the setup endpoints of the third:

========== ======== =========== =========== ============ ========== ==========
class      setup    synthesis   placement   clock tree   hold,      hold,
           ends     setup       setup       setup        slow       fast
========== ======== =========== =========== ============ ========== ==========
data       22,685   5.553       3.650       0.584        0.589      0.322
crossing   4,371    5.970       3.771       0.536        0.416      0.398
view       444      4.518       2.794       0.330        0.368      0.296
port       803      2.661       2.191       0.889        1.211      0.571
SRAM read  256      1.459       0.807       0.404        0.192      0.052
SRAM write 816      5.279       2.676       0.644        0.532      0.268
clock gate 143      4.761       4.289       0.374        0.237      0.200
reset      7,153    0.491       0.752       0.314        0.290      0.258
========== ======== =========== =========== ============ ========== ==========

The largest crossing loss, 5.97 ns at synthesis and 3.77 ns at placement, is on ``u_mapper.u_stream.slot_freed_toggle[12]`` in the third layout, where the first two lost at most 5.14 and 2.50 ns in that class, so a crossing margin from two layouts did not hold on the third. The largest data loss at placement (3.65 ns) is on the ``phy_tx_valid`` register of the transmit back end of link 1. After the tree most classes lose less than on the trial layouts of release 1.2 (data 0.58 against 0.93 ns, crossing 0.54 against 0.79 ns), and the port class more.

These margins hold only once a signed-off layout built with them passes ``make check-margins``, which the release run of release 1.3 gives.

The SRAM input class holds the macros' own input pins, which were data endpoints until release 1.5. Every stage repairs against the macros' 0.04 ns transition limit on the address pins (section Floorplan and clocking), and on the release 1.5 layout the repairs after the clock tree stage put five pairs of small buffers in front of the worst address pin, which no buffer brings under that limit. On the release 1.5 layout the read address pin ``addr1[4]`` of ``u_mapper.u_buffer.g_macro[1].u_macro`` lost 1.506 ns from the clock tree stage to sign-off, over the data class's 1.0 ns. The class takes the data class's margins of release 1.5 where its losses stayed under them (6.3 ns at synthesis, 4.1 ns at placement, 1.5 and 0.9 ns of hold, against losses of 2.058, 1.557, 0.226 and 0.073 ns on that layout) and 2.0 ns at the clock tree stage by the rule above, from the release 1.5 loss. On the release 1.6 layout its largest losses are 2.179, 1.976 and 1.378 ns of setup at synthesis, placement and the clock tree stage.

Release 1.6 places the cells at a density of 0.35, which spreads them and lengthens the wires that synthesis does not see. On its layout two synthesis rows were passed: a data endpoint (``u_demapper.u_parser.packet_fault``) lost 6.396 ns against 6.3 ns and an SRAM write endpoint (``u_mapper.u_buffer.g_macro[2].write_word[14]``) 5.790 ns against 5.7 ns. By the rule the data row rose to 6.8 ns and the SRAM write row to 6.2 ns. Synthesis aims at 15 % of each period and never at these rows, so the change leaves the netlist and the layout as they were. A macro input has no register clock pin, so the flow sets the class's margin on the macro port's own clock pin, ``clk0`` for the inputs of port 0 and ``clk1`` for those of port 1.

The losses of the first layout of the frozen RTL (commit c961a40), in ns, are made of three steps.

========== ========================= ======== ======== ======== ==================================================
class      step                      median   99 %     worst    what changes
========== ========================= ======== ======== ======== ==================================================
data       synthesis to placement    1.05     3.52     5.23     wires, scan flip-flops, placement repair
data       placement to clock tree   0.08     1.13     5.07     clock skew and insertion, hold delays
data       clock tree to sign-off    0.02     0.64     1.81     placement estimate to extraction, route repair
SRAM write synthesis to placement    1.93     4.82     5.51     wires across the macro field
clock gate placement to clock tree   2.18     4.51     4.51     clock insertion behind the gate
reset      placement to clock tree   0.73     4.74     6.31     reset buffering after the tree
========== ========================= ======== ======== ======== ==================================================

The synthesis margins are large because the synthesized netlist has neither wires nor clock trees. Most of the synthesis loss appears at placement on long nets across the macro field. The egress buffer's write data registers (``u_mapper.u_buffer.g_macro[*].write_word``) are placed beside their macros, far from the logic that feeds them, and lose up to 6.5 ns from synthesis. A clock gate takes its clock near the root of the tree, about 2 ns after the clock port at the slow corner, while the register that drives its enable is clocked from a leaf at up to 5.3 ns, so the enable check loses up to 4.5 ns when the tree is built. The reset of ``u_core_reset`` reaches the farthest registers through its scan-mode mux and 38 buffers after the clock tree stage, and their recovery slack falls by up to 6.3 ns. From the clock tree on, the loss comes from the placement wire estimate, which the first correlation record puts at a median 44 % from the extracted delay on nets over 100 um, and from repair on global routes. The scan flip-flops are not separated from the wires in the first step.

While placement and the clock tree stage optimize, each clock's setup uncertainty is raised by the stage's data margin. Each register whose endpoints include a class with a larger margin gets the largest such margin on its own clock pin, and so does each macro port's clock pin for the SRAM input class. The reset margin is not applied, because a recovery check shares the uncertainty of its register's clock pin with the data setup check, and an output port keeps the data margin, because it has no clock pin. On the release 1.1 layout 22,168 setup endpoints are optimized at 3.0 ns at placement and 10,224 endpoints on 9,563 registers at a larger margin. After the tree 23,700 endpoints take 1.5 ns and 8,692 on 8,116 registers more. These counts are those of the first margins of this release, 3.0 ns for local data at placement.

Synthesis aims at 15 % of each period (1.95 ns on ``clk_core``) rather than at its margin. Its netlist is timed without wires, and in the layouts B and C of the stage margins run record an aim of 5.5 and 6.1 ns put the clocks out of its reach and raised the largest synthesis loss with it, to 5.8 and 7.1 ns. Hold repair after the clock tree and on global routes mends the endpoints under 0.05 ns rather than aiming at the hold margins. An aim of 0.8 ns after the tree (layout D) added about 7,900 hold delays, and the setup losses from the tree to sign-off then passed the clock tree margins in force at the time on 1,325 reset inputs. The hold margins are therefore checked, not aimed at.

The flow and the margin check read the margins from ``flow/peacock/stage_margins.tsv`` and the sides from ``flow/peacock/unit_sides.tsv``. ``make check-margins`` compares every endpoint of a signed-off layout with its margin and writes the margins that would cover that layout, never lower than those in force. It also fails when an endpoint is classed apart at two stages, or when its worst sign-off path alone makes it a port or crossing endpoint and a stage classed it lower. The placement and global-route wire estimates are still to be calibrated to the extraction rules, which will change the losses, so the margins are remeasured on the final layout. A change of margins changes the layout, which must then be checked again.

Unit boundaries
---------------

Names in these tables are the contract between the units. A stage that is not listed as combinational is registered.

``rx_front`` (one per link, ``link_clk[n]``, ``core_rst_n``, hold ``link_run[n]``)

======================== ===== ===== ==================================================================
port                     dir   width meaning
======================== ===== ===== ==================================================================
``phy_rx_data``          in    20    the link's port slice, C0 register inside
``phy_rx_valid``         in    1     the link's valid bit
``core_time``            in    80    64.16 ns
``time_valid``           in    1     core time loaded
``rx_valid``             out   1     one pair this cycle
``rx_pair``              out   16    decoded bytes, first byte in 15:8
``rx_first``             out   1     pair holds bytes 0 and 1 of a payload
``rx_index``             out   5     payload index in the hyperframe, with ``rx_first``
``rx_stamp``             out   64    integer ns captured at C2, with ``rx_first``
``rx_stamp_valid``       out   1     ``time_valid`` at the capture
``rx_resync``            out   1     with ``rx_first``, first payload after acquisition
``rx_sync``              out   1     level, in hyperframe sync
``code_error``           out   1     pulse per pair with a line error
``sync_loss``            out   1     pulse per loss of sync
======================== ===== ===== ==================================================================

``mapper`` (``clk_core``, ``core_rst_n``, with ``egress_stream`` on ``clk_eth``, ``eth_rst_n``)

======================== ===== ========= ==============================================================
port                     dir   width     meaning
======================== ===== ========= ==============================================================
``rx_*`` x 4             in    as above  the four receive outputs
``link_run``             in    4         hold per link
``offset``               in    4 x 64    presentation offsets, committed whole
``core_eth_up``          in    1         Ethernet view in the core domain
``eth_core_up``          in    1         core view in the Ethernet domain
``dst_mac``, ``src_mac`` in    48 each   Ethernet configuration
``subtype``              in    8         Ethernet configuration
``eth_tx_ready``         in    1         port, used unregistered
``eth_tx_data``          out   128       port, registered
``eth_tx_valid``         out   1         port, registered
``eth_tx_sop``           out   1         port, registered
``eth_tx_eop``           out   1         port, registered
``tx_payload``           out   4         core pulse per payload written
``tx_packet``            out   1         Ethernet pulse per packet whose eop was accepted
======================== ===== ========= ==============================================================

``egress_buffer`` and ``jitter_buffer`` (wrappers, ROW is 8 and 9)

======================== ===== ===== ==================================================================
port                     dir   width meaning
======================== ===== ===== ==================================================================
``clk_write``            in    1     write clock
``write_enable``         in    1     registered at edge k+1, written during k+1 to k+2
``write_row``            in    ROW   row, as in the memories table
``write_data``           in    128   word, macro i holds bits 32i+31:32i
``clk_read``             in    1     read clock
``read_enable``          in    1     read request
``read_row``             in    ROW   row presented in cycle k
``read_data``            out   128   registered, valid after edge k+3
======================== ===== ===== ==================================================================

``demapper`` (``clk_eth``, ``eth_rst_n``)

======================== ===== ========= ==============================================================
port                     dir   width     meaning
======================== ===== ========= ==============================================================
``eth_rx_*``             in    as ports  input registers inside
``eth_core_up``          in    1         core view
``slot_freed_toggle``    in    4 x 8     from the releases, ``QUEUE_DEPTH`` used, synchronized inside
``data_freed_toggle``    in    4 x 8     from the releases, synchronized inside
``position``             in    4 x 35    {mode, generation, position} per link through a handshake
``eth_rx_ready``         out   1         register, high outside reset
jitter write port        out             ``write_enable``, ``write_row`` ({link, data slot, word}),
                                         ``write_data``
``slot_filled_toggle``   out   4 x 8     per entry
``data_filled_toggle``   out   4 x 8     per data slot, toggled with the entry's
``slot_meta``            out   4 x 8     ``slot_meta_t``, stable while the release owns the entry
``reacquire``            out   4         toggle per link
counter pulses           out             ``rx_packet``, ``drop_header``, ``rx_payload[4]``,
                                         ``drop_window[4]``, ``drop_slot[4]``
======================== ===== ========= ==============================================================

``release`` (one per link, ``link_clk[n]``, ``core_rst_n``, hold ``link_run[n]``) and ``jitter_reader`` (``clk_core``)

======================== ===== ===== ==================================================================
port                     dir   width meaning
======================== ===== ===== ==================================================================
``core_time``            in    80    core time
``time_valid``           in    1     core time loaded
``slot_filled_toggle``   in    8     synchronized inside with ``cdc_sync``
``data_filled_toggle``   in    8     synchronized inside, copied back while the link is held
``slot_meta``            in    8     qualified by the synchronized flag
``core_eth_up``          in    1     Ethernet view
``reacquire``            in    1     toggle, synchronized inside
``kp_shift``             in    5     proportional shift
``ki_shift``             in    5     integral shift
``loop_enable``          in    1     DPLL loop on
``slot_freed_toggle``    out   8     per entry, toggled at the commit
``data_freed_toggle``    out   8     per data slot, toggled after the last read
``position``             out   35    {mode, generation, position}, handshake source
``read_request``         out   1     to ``jitter_reader``
``read_row``             out   7     {data slot, word}, data 3 cycles later with the link id
``tx_strobe``            out   1     NCO carry
``tx_pair``              out   16    pair selected at T2
``tx_k``                 out   1     byte 0 of the pair is K28.5
``trim``                 out   16    trim word
counter pulses           out         fill, late, restart
``running``              out   1     status
``phase_error``          out   16    status, last phase error
======================== ===== ===== ==================================================================

``tx_back`` (one per link, ``link_clk[n]``)

======================== ===== ===== ==================================================================
port                     dir   width meaning
======================== ===== ===== ==================================================================
``tx_strobe``            in    1     word strobe
``tx_pair``              in    16    pair to encode
``tx_k``                 in    1     emit K28.5 for byte 0
``trim``                 in    16    trim word
``phy_tx_data``          out   20    T4 output register
``phy_tx_valid``         out   1     T4 output register
``phy_tx_trim``          out   16    output register
======================== ===== ===== ==================================================================

``time_base`` (``clk_eth`` and ``clk_core``)

======================== ===== ===== ==================================================================
port                     dir   width meaning
======================== ===== ===== ==================================================================
``ptp_time``             in    64    port, registered every Ethernet cycle
``core_eth_up``          in    1     Ethernet view
``core_time``            out   80    64.16 ns
``time_valid``           out   1     low until the first load
``time_load``            out   1     pulse per hard load
======================== ===== ===== ==================================================================

``reg_port`` (``clk_reg``), ``core_registers`` (``clk_core``) and ``eth_registers`` (``clk_eth``)

======================== ===== ===== ==================================================================
port                     dir   width meaning
======================== ===== ===== ==================================================================
``reg_*``                both  ports four-phase handshake, inputs registered
request                  out   43    {write, address[11:2], wdata} to the core or Ethernet block
response                 in    32    rdata back through a handshake
``reg_core_up``          in    1     core view, an access completes with 0 when low
``reg_eth_up``           in    1     Ethernet view, same rule
configuration            out         ``link_enable``, ``offset``, DPLL fields, MACs, subtype
counter pulses           in          from the units of the register's domain
======================== ===== ===== ==================================================================

``link_control`` (``clk_core``, not gated)

======================== ===== ===== ==================================================================
port                     dir   width meaning
======================== ===== ===== ==================================================================
``link_enable``          in    4     from ``LINK_ENABLE``
``link_clock_enable``    out   4     to ``clock_gate`` per link
``link_run``             out   4     synchronous hold, 1 runs
======================== ===== ===== ==================================================================
