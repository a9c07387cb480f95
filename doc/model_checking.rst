Model checking
==============

The ownership of jitter buffer queue entries and data slots between the
demapper (``clk_eth``) and each release (``clk_core``) is checked with two
Murphi models in ``model/murphi``. ``make model`` generates each verifier with rumur, compiles
it with ``gcc -O2 -mcx16`` and runs it with four threads, and fails on any
error trace. The target is not part of CI. ``make model-breaks`` turns off one
rule at a time and fails unless every such run gives an error trace, which
shows that each check can fail.

Both models hold one link with two data slots for each queue entry, as the
design has. The message model has two entries and four data slots, the
smallest size at which a packet, its successor and a late packet compete for
one entry and the window still reorders. The pipeline model has one entry and
two data slots, where a packet and its successor compete for the entry and a
duplicate of the payload being read competes for its data slot. Sequence
number s takes entry s mod ``DEPTH`` and data slot s mod ``DATA_SLOTS``. Idle
fields (an empty channel, the metadata of a free entry, an unused pipeline
register) are undefined, so that they do not multiply the states.

Message model
-------------

``slot_messages.m`` models the far end, the network, the demapper and the
release as messages. A tick is one payload time, in which the far end sends
the next sequence number and a running release plays one payload. The network
loses, duplicates and reorders packets and holds each for up to two ticks, so
packets also arrive late. A running release commits to one payload per tick
and reads it to its last word before the next tick. The far end may restart
its sequence numbers once at any value, and the release may stop once on a
phase error.

The model contains:

* the demapper's acceptance rule, its window of ``QUEUE_DEPTH`` sequence
  numbers from the release's position, and the checks that both the entry and
  the data slot are free;
* acquisition, in which the first valid packet sets the demapper's base and
  the first flag of the release's generation sets its position, which the
  release then reports in an acquire update;
* the release's walk in sequence order with a fill payload for an empty entry,
  the return of an entry at its commit and of its data slot after the last
  read, and the return of a late or old entry with its data slot as soon as
  its flag arrives;
* reacquisition after ``REACQUIRE_COUNT`` consecutive packets outside the
  window, each within ``DEPTH`` of the one before in either direction, with a
  repeat of the one before holding the count;
* the entry filled and freed toggles, the reacquire toggle and the position
  handshake as messages, each with a latency below one payload time. An entry
  returned without being played and its data slot travel as one message,
  because both toggles leave in the same cycle and a packet needs both. The
  data slot of a played payload goes back at the tick, ahead of the commit.
  The release returns it one cycle before the next commit, once the last
  word's read data is registered, so its freed toggle reaches the demapper
  a few cycles after that commit. It still arrives ahead of the position
  update that the commit sends, so no window move can let in the slot's next
  packet before the slot is back.

A message that a state does not expect is an error: a freed toggle for an
entry or data slot that was not given, a filled toggle for an entry that the
release owns, or a flag outside the window that is not late. The model leaves
out the word writes and reads, the synchronizer cycles, the time match,
resets, link disable and the other three links. Sequence numbers wrap at 8
instead of 2^32, the smallest multiple of the four data slots that leaves
numbers outside both the window and the late span.

With both the far end's restart and the release's stop the model ran for over
ten minutes, so ``make model`` runs it in two copies, one with the restart
alone and one with the stop alone. The interplay of the two is checked in the
liveness copy (below). A packet stays in the network for at most two ticks
after it is sent, and no release commits to it sooner, so a plain duplicate
never reaches the demapper after the commit to its payload. Only the restart,
which sends numbers again, gives such a packet. With the data slot check off,
the copy with the stop alone finds no error, and the copy with the restart
gives the trace.

Pipeline model
--------------

``slot_pipeline.m`` steps ``clk_eth`` and ``clk_core`` edges in any order.
The demapper presents one word per cycle to the jitter buffer wrapper, which
registers it and writes the macro at the next edge. The release asks for its
words in its read turn (one cycle in four), and the word is registered at the
macro, read at the next edge and registered again, as the wrapper does. The
entry filled and freed toggles and the data slot freed toggles pass two-flop
synchronizers, and the metadata of an entry is written at acceptance. The
release returns an entry when it commits to its payload and the data slot
after the last read. Each domain may be reset once, with the peer view falling
and rising through two flops of the far clock and the reset lasting three
edges of that clock (``PULSE_EDGES``). The shared read turn is the only stall,
because ``eth_rx_ready`` is never low outside reset and the release has no
other wait on this path.

The demapper keeps its own copy of the release's position, which it may take
at any Ethernet edge, and a commit waits until the copy has caught up, so the
window lags the release by up to one payload as the handshake lets it. The
model leaves out the handshake itself, the header words, the time match, link
disable and the other three links. A payload has four words instead of 16. The
hazards sit at the first and the last word, and the run with 16 words had not
finished after 20 minutes.

Properties
----------

Both models check the same four properties.

* Ownership: an entry is never written while the release owns it, a data
  slot is never written while the release may read it, and neither is read
  in the cycle in which the demapper writes it. A given data slot belongs to a
  given entry, is being read or is on its way back.
* Data: the release plays exactly the payload of the sequence number it
  commits to, from the data slot filled for it, or a fill payload.
* Order: the sequence numbers on the output increase by one per payload
  between two starts, so no payload is played twice between them.
* Deadlock: from every reachable state the link can again play a received
  payload (message model) and every entry and data slot can return to the
  demapper (pipeline model). Both are checked as liveness properties.

Cover properties make sure that the checks are not vacuous. A run fails unless
it plays a received payload, returns a late entry, and (message model) sends a
reacquire toggle, plays again after a far-end restart and accepts a packet
into the entry of the payload being read, or (pipeline model) has a write and
a read in flight together, has an entry free under the old window while its
data slot is read and owns an entry after a reset of each domain.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time
     - result
   * - messages, restart alone
     - 2 entries, 4 data slots, sequence modulo 8, 2 packets in the network,
       liveness left out
     - 32,687,472
     - 192,709,424
     - 324 s
     - no error
   * - messages, stop alone
     - as above
     - 8,049,440
     - 42,639,552
     - 75 s
     - no error
   * - messages, liveness copy
     - 1 entry, 2 data slots, sequence modulo 6, 2 packets in the network,
       restart and stop
     - 2,876,904
     - 14,789,952
     - 55 s
     - no error
   * - pipeline
     - 1 entry, 2 data slots, 4 words, sequence modulo 4
     - 2,421,940
     - 14,302,093
     - 29 s
     - no error
   * - pipeline
     - 2 entries, 4 data slots, 4 words, sequence modulo 4
     - about 58 million
     -
     - over 20 min
     - stopped in the liveness proof (two threads), with 52 million states
       still to prove

Run times are wall time of ``make model`` with four threads (8 min 30 s in
all, builds included, on a machine that was also running a layout), liveness and
cover properties included, with the reacquire rule of release 1.5. With the
restart and the stop in one run, the message model of commit a8a6da8 had
102,537,888 states and took 623 s on four threads. The message model at its
full size would need hours for its liveness proof, which proves about 10,000
states a second, so ``CHECK_LIVENESS`` is off in ``slot_messages.m`` and
``make model`` runs a copy with one entry, two data slots, sequence numbers
modulo 6 and the liveness property on. One entry alone is not enough: with the
generation check off that copy found no error, while two entries give the
trace below. ``make model-breaks`` gives an error trace for each of its eleven
breaks (58 s with four threads), each on the copy where it shows.

Before the queue entries and the data slots were separated, the message model
at two slots and sequence numbers modulo 6 had 11,770,152 states (168 s) and
the pipeline model at two slots 3,694,583 states (63 s).

Counterexamples and rules
-------------------------

Each counterexample below was seen while the models were written or with one
rule turned off by ``make model-breaks``. Each gives a rule that the demapper
or the release must follow, and a testbench case. The last column gives the
state of the RTL and the unit-bench case (``demapper_tb``, ``release_link_tb``)
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - counterexample
     - rule
     - testbench case
     - RTL
   * - The release sent its position while still acquiring. The demapper
       dropped the base that it had taken from the first packet and took a
       second one from a later packet.
     - The demapper keeps the base of its first accepted packet for the whole
       acquisition of one generation. An acquire update of that generation
       only moves the window to the release's position, and only an update of
       a new generation drops the base.
     - Reacquire with the first two packets of the new stream swapped.
     - Holds by another mechanism. The RTL release reports its position while
       it acquires, because its discards must move the window. The demapper
       takes a base only from a packet of the current generation and drops it
       only on a new generation. ``demapper_tb``: swapped pair, acquire report
       of the same generation keeps the base.
   * - A phase-error stop between two turns let a filled flag stay in flight
       across two stops, so a one-bit generation matched again and an old
       sequence number became the position.
     - The phase error is taken only at a payload turn. Every filled, freed
       and reacquire toggle and every position update must arrive within one
       payload time (160 cycles), which the synchronizers give by a wide
       margin.
     - Phase error forced on the first payload after a start.
     - Holds by another mechanism. The stop is taken only while playing, four
       cycles after the first pair of a payload, so a stop needs a start, and
       the start needs a flag of the new generation, which the demapper
       completes after every flag of the old one. An Ethernet reset also stops
       the release, in any state, but it clears every flag in flight. ``release_link_tb``: time
       step, then a step on the first payload after the next start, both
       stops at the same point of the payload.
   * - A reacquire toggle that was sent before a phase-error stop arrived after
       the next start and stopped the link again with a flag in flight.
     - The reacquire toggle also arrives within one payload time. The
       demapper sends one reacquire toggle and no other until it has seen the
       release's acquire mode, and the release ignores a reacquire toggle
       while it acquires.
     - Far-end restart coinciding with a phase error.
     - Changed in the RTL. Running updates cleared the pending reacquire, and
       the release stopped on a reacquire while acquiring. ``demapper_tb``:
       second restart; ``release_link_tb``: reacquire while acquiring.
   * - With reacquisition off, a far end that restarted its sequence numbers
       was never played again, because every packet fell outside the window.
     - While running, ``REACQUIRE_COUNT`` consecutive packets outside the
       window whose sequence numbers follow one another toggle ``reacquire``.
       The model uses two, the design uses four.
     - Far end restarts from 0 while the receiver is at 1,000,000.
     - Changed in the RTL. ``demapper_link`` counts four misses in running
       mode whose numbers follow one another, but every position update reset
       the count, and the release sends one per payload. Now only an acquire
       update or a packet inside the window resets it. ``demapper_tb``: far
       end restarted, second restart with a running report after each miss.
   * - With late return off, a packet whose flag arrived after its turn kept
       its slot, and a later turn found the slot holding another sequence
       number.
     - When a flag arrives for a sequence number behind the position, the
       release returns the slot at once and counts it as late. At its turn the
       release also compares the slot's sequence number with its position.
     - A packet delayed so that its last word is written at its turn.
     - Holds. The sweep returns a flag behind the position within
       2 x ``QUEUE_DEPTH`` cycles and counts it late, and the head is played only if its
       metadata holds the position. ``release_link_tb``: held-back payload.
   * - With the generation check off, a flag for a packet accepted just before
       a stop arrived while acquiring and set the position from the old
       stream, and the new stream's flags then fell outside the window.
     - The release toggles a generation bit at every stop and sends it with
       its mode. The demapper writes its current generation into the slot
       metadata, and the release returns every flag of another generation at
       once. ``slot_meta_t`` needs this bit.
     - Link stop while a packet is being written.
     - Changed in the RTL. The bit is in ``slot_meta_t`` and in the position
       update. ``demapper_tb``: stop during a write, new generation takes a
       new base; ``release_link_tb``: old generation payload.
   * - With the slot counted free as soon as its last word was presented, a
       duplicate packet was accepted into the slot whose last word was still
       in the wrapper register.
     - A slot is busy from acceptance until its filled toggle flips.
     - Back-to-back duplicate packets.
     - Holds, now with an explicit busy check for the slot whose toggle is
       one cycle away. ``demapper_tb``: back-to-back duplicate.
   * - With the filled toggle flipped when the last word was presented, the
       release owned the slot while the word was still in the wrapper
       register.
     - The filled toggle flips no earlier than the edge at which the macro
       writes the last word.
     - Release starting on a packet that completes in the same cycle.
     - Changed in the RTL. The toggle flipped at the edge that registered the
       last word in the wrapper and now flips one cycle later.
       ``demapper_tb``: every filled toggle checked against its last word.
   * - With the freed toggle flipped when the last read was requested, the
       demapper wrote the slot in the cycle in which the macro read it.
     - The freed toggle flips only after the read data of the last word is
       registered (three cycles after the request).
     - Packet into a slot that was just played, with no gap on the stream.
     - Holds at the end of a payload. Changed for a discard with a read
       request pending and for a link disable with a read in flight.
       ``release_link_tb``: every return checked against the last read of its
       slot; ``demapper_tb``: slot returned with no gap.
   * - With a core reset shorter than one ``clk_eth`` cycle, the release
       synchronized the demapper's old filled toggle after its reset and owned
       a slot whose metadata had been cleared.
     - Every port reset must be held low long enough that the far side has
       gone idle before the near side leaves reset. With views that fall at once this
       took one cycle of each other clock (80 ns). With the two-flop views
       it takes three edges of the far clock (120 ns), and a reset of two
       edges gives the trace again (``PULSE_EDGES`` 2: the release owns a
       slot being written).
     - Core and Ethernet resets of minimum width after a register write
       (``+test=resets``).
     - Not applicable to the RTL. It is a rule for the port resets, stated in
       the specification.
   * - With the two-flop views, an Ethernet reset cleared the metadata of a
       slot that the release still owned for two more core cycles.
     - The slot metadata has no reset, so it stays valid as long as the
       release can own the slot.
     - Ethernet reset in mid-traffic (``+test=resets``).
     - Changed: the metadata bank of each jitter slot has no reset.
   * - With the data slot check off, a duplicate of the payload just
       committed arrived after the entry's freed toggle and before the
       position update, found the entry free and was written into the data
       slot that the release was reading (``RULE_DATA_SLOT_FREE``, both
       models).
     - The demapper accepts a packet only when its entry and its data slot are
       both free, and the release keeps the data slot until the last read.
     - A duplicate of the payload being played, sent right after its commit.
     - Changed with the data slots. ``demapper_tb``: duplicate under the old
       window while its data slot is read, then the entry reused by the
       payload four on while the data slot is still held.
   * - With an entry returned alone when it was not played, a late or
       old-generation entry went back without its data slot, which stayed
       given for good (``RULE_DATA_WITH_ENTRY``, message model).
     - An entry that is discarded, late, of another generation or held at a
       stop takes its data slot along.
     - Old-generation payload after a stop, and a held-back payload.
     - Changed with the data slots. ``release_link_tb``: every entry and data
       slot returned after the old-generation payload, at each stop and at
       each disable.
   * - With the entry kept to the last read, no packet was ever accepted into
       the entry of the payload being read, and the cover for it was not hit
       (``RULE_ENTRY_AT_COMMIT``, message model).
     - The release returns the entry at its commit, once the header is in its
       own registers. This is the rule that gains the payload time.
     - The depth run, whose early edge moves by about 2 us.
     - Changed with the data slots. ``release_link_tb``: entries returned a
       payload ahead of their data slots, deliveries that wait for an entry;
       ``demapper_tb``: entry reused while its last payload is read.
   * - Not from a model: the first RTL of the data slots returned them by
       toggle while a link was held. The ``link_enable`` run reset the
       Ethernet domain while three links were disabled and their clocks
       stopped. The demapper's flags were cleared unseen, the releases
       toggled the data slots of their stale entries again at the enable, and
       the three links never ran again.
     - While a link is held the release copies the filled flags of every
       entry and data slot into its freed flags, so the data slots' filled
       toggles cross to the release.
     - Ethernet reset while links are disabled (``+test=link_enable``).
     - Changed. ``release_link_tb``: toggles cleared while held, and every
       freed flag must follow them to 0.

Decisions
---------

* ``QUEUE_DEPTH`` is 4. With 5, 6 or 7 the entry ``seq % QUEUE_DEPTH``
  repeats across the wrap of the 32-bit sequence number (seq 2^32-1 and seq 0
  both use entry 0 at depth 5). At depth 8 the entry and the data slot of a
  sequence number coincide, and the window falls below the delay variation
  per entry (Peacock-RoE specification, section Memories and slot rules).
  This follows from the arithmetic and was not run in the models.
* The release returns an entry at its commit, having taken the header into its
  own registers, and the data slot after the last read. The demapper accepts
  a packet only when its entry and its data slot are both free.
* An entry that is returned without being played (late, old generation,
  discard, stop) takes its data slot along. While the link is held the release
  copies every filled flag, of entries and data slots, into its freed flags.
* The position update carries ``{mode, generation, position}``. Mode 1
  (acquire) is sent at the stop and whenever the acquiring release takes or
  advances its position. Mode 2 (running) is sent at the start and after each
  turn.
* In acquisition the release takes its position from the first flag of its
  own generation. Flags behind that position are returned as late.
* A late flag is one whose sequence number is up to ``QUEUE_DEPTH`` behind the
  position. No other flag outside the window can arrive when the rules above
  hold, and ``release_link`` carries an assertion for it.
* The demapper's window uses the last position that it received. The release
  is at most one payload ahead of it, so a packet can become late after
  acceptance but can never land beyond the release's window. In the cycles in
  which the demapper has the entry of the payload just committed back but not
  yet the position after it, a duplicate of that payload is stopped by its
  data slot.

Reference model
---------------

``model/peacock_model.py`` (standard library only) holds the 8b/10b code
tables with running disparity and K28.5, the comma search, the packet header,
the payload cut, the acceptance and release rules above and the DPLL
arithmetic. ``tests/test_model.py`` checks it against code groups of the 8b/10b
standard (D0.0, D10.2, D17.7, D11.7, D21.5, D28.7 and K28.5 at both
disparities) and for consistency. A wrong table entry was seen to make the
tests fail. The model takes these decisions:

* Multi-byte header fields are sent most significant byte first.
* The DPLL scales the phase error (ns) by 2^32, shifts it right by the
  proportional and integral shift fields, and adds both terms to the nominal
  word. The trim word is the offset from nominal shifted right by 16 and
  saturated to 16 bits.
* The phase error subtracts a release latency of 52 ns (4 cycles, rounded).
* A fill payload is 256 zero bytes, with K28.5 on byte 0 when its index is 0.
