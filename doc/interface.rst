Peacock-RoE interface
=====================

Peacock-RoE connects four CPRI option 2 PHYs on its west edge to a 10GbE MAC on its east edge. Each received link is cut into 256-byte payloads, which leave on the Ethernet transmit stream as Radio-over-Ethernet packets. Packets from the Ethernet receive stream are held in a jitter buffer and sent to the PHY transmit ports at their presentation time. A PTP time count and a register port enter on the north edge.

The block has three mutually asynchronous clock domains. Every port belongs to one of them and is registered at the block edge.

Ports
-----

Budgets are the external input or output delay against the port's clock. Each input is driven by ``sky130_fd_sc_hd__buf_4`` (clocks by ``sky130_fd_sc_hd__clkbuf_8``) and each output drives 20 fF.

=================== ===== ====== ======= ===== =======
port                width dir    clock   edge  budget
=================== ===== ====== ======= ===== =======
``clk_core``        1     in     \       west  \
``rst_core_n``      1     in     async   west  \
``phy_rx_data``     80    in     core    west  5.2 ns
``phy_rx_valid``    4     in     core    west  5.2 ns
``phy_tx_data``     80    out    core    west  5.2 ns
``phy_tx_valid``    4     out    core    west  5.2 ns
``phy_tx_trim``     64    out    core    west  5.2 ns
``clk_eth``         1     in     \       east  \
``rst_eth_n``       1     in     async   east  \
``eth_tx_data``     128   out    eth     east  6.4 ns
``eth_tx_valid``    1     out    eth     east  6.4 ns
``eth_tx_sop``      1     out    eth     east  6.4 ns
``eth_tx_eop``      1     out    eth     east  6.4 ns
``eth_tx_ready``    1     in     eth     east  6.4 ns
``eth_rx_data``     128   in     eth     east  6.4 ns
``eth_rx_valid``    1     in     eth     east  6.4 ns
``eth_rx_sop``      1     in     eth     east  6.4 ns
``eth_rx_eop``      1     in     eth     east  6.4 ns
``eth_rx_empty``    4     in     eth     east  6.4 ns
``eth_rx_error``    1     in     eth     east  6.4 ns
``eth_rx_ready``    1     out    eth     east  6.4 ns
``ptp_time``        64    in     eth     north 5.9 ns
``clk_reg``         1     in     \       north \
``rst_reg_n``       1     in     async   north \
``reg_req``         1     in     reg     north 18 ns
``reg_write``       1     in     reg     north 18 ns
``reg_addr``        12    in     reg     north 18 ns
``reg_wdata``       32    in     reg     north 18 ns
``reg_rdata``       32    out    reg     north 18 ns
``reg_ack``         1     out    reg     north 18 ns
``scan_en``         1     in     shift   south 10 ns
``scan_mode``       1     in     static  south \
``scan_in``         8     in     shift   south 10 ns
``scan_out``        8     out    shift   south 10 ns
=================== ===== ====== ======= ===== =======

The clocks run at 76.8 MHz (``clk_core``), 78.125 MHz (``clk_eth``) and 25 MHz (``clk_reg``). The scan ports are timed in the shift mode only, where all three clock ports run at 25 MHz. ``scan_mode`` is held constant in each mode. Scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

``eth_tx_ready`` is the one input that is used before it is registered. It enables the output register and the output FIFO of the transmit stream in the same cycle, which leaves about 6 ns of the 12.8 ns period for that path.

Clocks and resets
-----------------

=========== ================ ============================================
domain      reset port       logic behind the ports
=========== ================ ============================================
core        ``rst_core_n``   PHY ports, payload assembly, release and DPLL
eth         ``rst_eth_n``    Ethernet ports, ``ptp_time``, packet parser
reg         ``rst_reg_n``    register port, ``ID`` and ``SCRATCH``
=========== ================ ============================================

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, so the domain leaves reset at the second rising edge of its clock after the port rises. Scan mode passes the synchronizers (section Scan mode). Any domain can be reset alone while the others run. While a domain is in reset, no port behind it accepts or offers a transfer. The table gives the port behaviour and the effect on the other domains.

=========== ============================================== =============================================================
reset       ports of the domain while in reset             effect on the running domains
=========== ============================================== =============================================================
core        ``phy_tx_valid`` low, ``phy_tx_data`` and      The transmit stream finishes the packet that it has started
            ``phy_tx_trim`` zero, ``phy_rx_*`` ignored     to read and sends no further packet. Received packets are
                                                           dropped and counted in ``DROP_SLOT``. Core registers read 0.
eth         ``eth_tx_valid`` low, ``eth_rx_ready`` low,    Payloads are discarded while their sequence numbers advance.
            ``ptp_time`` ignored                           Every release that holds a position stops and acquires again
                                                           once the Ethernet domain is back, and a release that was
                                                           running counts a restart. Ethernet registers read 0.
reg         ``reg_ack`` low, ``reg_rdata`` zero            Traffic continues unchanged. An access in progress is lost,
                                                           though a write that reached its domain has taken effect.
=========== ============================================== =============================================================

The running domains see a reset port through a flop that the port clears and two more flops of their own clock. The effects in the table therefore begin two or three of their cycles after the port falls and end three or four of their cycles after it rises. The transmit stream can still start a packet in the cycles after ``rst_core_n`` falls and before its effects begin. Each reset must be held low for at least 120 ns.

A reset clears the registers and counters of its own domain. After a core reset, ``LINK_ENABLE`` is 0, so every link is disabled until it is written again. A core reset restarts every link's sequence numbers at 0.

Register port
-------------

The register port uses a four-phase handshake on ``clk_reg``.

1. The master sets ``reg_addr``, ``reg_write`` and, for a write, ``reg_wdata``, then raises ``reg_req``. These inputs must stay stable while ``reg_req`` is high.
2. The block raises ``reg_ack`` when the access is done. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. For a write it is 0. ``reg_rdata`` may carry the read data from one ``clk_reg`` cycle before ``reg_ack`` rises, and is 0 at every other time that ``reg_ack`` is low.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack`` and sets ``reg_rdata`` to 0. The next request may be raised after ``reg_ack`` is seen low.

An access to a register of the reg domain completes within 4 ``clk_reg`` cycles. An access to the core or Ethernet domain is carried across by a handshake and completes within 16 ``clk_reg`` cycles while the target domain is out of reset. Both are counted from the first ``clk_reg`` edge that samples ``reg_req`` high to the edge at which ``reg_ack`` rises. Every access is acknowledged, including an unmapped one.

Register map
------------

Registers are 32 bits wide at byte addresses. Address bits 1:0 are ignored. An unmapped address reads 0 and ignores a write. Bits not listed read 0 and ignore writes, and a write to a read-only register is ignored. Counters are 32 bits wide, count up by one per event, wrap at 2^32 and are cleared only by the reset of their domain.

=========== =================== ====== ====== =========== ===============================================
address     name                domain access reset       fields
=========== =================== ====== ====== =========== ===============================================
0x000       ``ID``              reg    RO     0x5052_4F45 31:0 block identifier
0x004       ``SCRATCH``         reg    RW     0           31:0 free for software
0x008       ``LINK_ENABLE``     core   RW     0           3:0 link n enabled when bit n is 1
0x00C       ``STATUS``          core   RO,    0           3:0 hyperframe sync per link, 7:4 release
                                       W1C                running per link, 8 core time valid,
                                                          15:12 sync lost per link
0x010       ``DST_MAC_HI``      eth    RW     0           15:0 destination MAC bytes 0 and 1
0x014       ``DST_MAC_LO``      eth    RW     0           31:0 destination MAC bytes 2 to 5
0x018       ``SRC_MAC_HI``      eth    RW     0           15:0 source MAC bytes 0 and 1
0x01C       ``SRC_MAC_LO``      eth    RW     0           31:0 source MAC bytes 2 to 5
0x020       ``ROE_SUBTYPE``     eth    RW     0x02        7:0 RoE subtype sent and expected
0x024       ``ETH_TX_PACKETS``  eth    RO     0           counter of packets whose eop was accepted
0x028       ``ETH_RX_PACKETS``  eth    RO     0           counter of received packets that end with eop
0x02C       ``ETH_DROP_HEADER`` eth    RO     0           counter of packets dropped for their header,
                                                          length, framing or error flag
0x030       ``TIME_LOADS``      core   RO     0           counter of hard loads of the core time
=========== =================== ====== ====== =========== ===============================================

In the MAC registers byte 0 is the first byte on the wire. ``DST_MAC_HI`` holds byte 0 in bits 15:8 and byte 1 in bits 7:0. ``DST_MAC_LO`` holds bytes 2 to 5 from bits 31:24 down to bits 7:0. The source address registers are arranged the same way.

Each link n (0 to 3) has a block of registers at 0x100 + 0x40 x n. The offsets below are relative to that base.

====== =================== ====== ====== =========== ===================================================
offset name                domain access reset       fields
====== =================== ====== ====== =========== ===================================================
0x00   ``OFFSET_LO``       core   RW     0           31:0 low half of the presentation offset, staged
0x04   ``OFFSET_HI``       core   RW     0           31:0 high half, a write commits both halves
0x08   ``DPLL_CONTROL``    core   RW     0x0000_1208 4:0 proportional shift, 12:8 integral shift,
                                                     16 loop enable
0x0C   ``DPLL_STATUS``     core   RO     0           15:0 trim word, 31:16 last phase error in 1/16 ns
0x10   ``RX_CODE_ERRORS``  core   RO     0           counter of received pairs with a line error
0x14   ``RX_SYNC_LOSSES``  core   RO     0           counter of losses of hyperframe sync
0x18   ``TX_PAYLOADS``     core   RO     0           counter of payloads written to the egress buffer
0x1C   ``FILL_PAYLOADS``   core   RO     0           counter of fill payloads played
0x20   ``LATE_PAYLOADS``   core   RO     0           counter of payloads returned as late
0x24   ``RESTARTS``        core   RO     0           counter of stops of a running release
0x28   ``RX_PAYLOADS``     eth    RO     0           counter of packets accepted into the jitter buffer
0x2C   ``DROP_WINDOW``     eth    RO     0           counter of packets outside the acceptance window
0x30   ``DROP_SLOT``       eth    RO     0           counter of packets for a busy entry or data slot, or a
                                                     disabled link
====== =================== ====== ====== =========== ===================================================

``STATUS`` bits 15:12 (``SYNC_LOST``) keep a loss of hyperframe sync until software has seen it, so that a loss that recovered between two polls of bits 3:0 is not missed. Bit 12 + n is set by every loss of hyperframe sync on link n, the event that the link's ``RX_SYNC_LOSSES`` counts. A loss in a core cycle is returned by every read whose request reaches the core domain in a later cycle. A write to ``STATUS`` clears each of bits 15:12 that it writes as 1 and leaves each bit written as 0 unchanged (write one to clear). Bits 8:0 are read-only and ignore the write, and bits 11:9 and 31:16 read 0. The core reset clears bits 15:12, so they read 0 in the first access after it. A reset of the Ethernet or reg domain alone leaves them. These bits were added in release 1.4, and release 1.3 reads them as 0.

The presentation offset is a 64-bit unsigned count of nanoseconds. A write to ``OFFSET_LO`` only loads a staging register of the link. A write to ``OFFSET_HI`` loads the offset with the written high half and the staged low half in one core cycle. Both addresses read the committed offset, and the staging register can't be read. The staging register is cleared by the core reset.

``DPLL_CONTROL`` resets to a proportional shift of 8, an integral shift of 18 and the loop disabled. Both fields of ``DPLL_STATUS`` are signed two's complement. The phase error is saturated at -32,768 and +32,767 (about ±2,048 ns), and both fields are defined in the Peacock-RoE specification, section DPLL. ``DPLL_STATUS`` reads 0 while the link is disabled.

Transmit stream
---------------

The transmit stream (``eth_tx_*``) carries one 128-bit word per transfer. A word is transferred at a rising edge of ``clk_eth`` at which ``eth_tx_valid`` and ``eth_tx_ready`` are both high. The rules are those of a normal valid/ready stream with no ready latency:

- Once ``eth_tx_valid`` is high, it stays high and ``eth_tx_data``, ``eth_tx_sop`` and ``eth_tx_eop`` stay unchanged until the word is transferred.
- The block does not wait for ``eth_tx_ready`` before raising valid. The MAC may change ready in any cycle, and a low ready at an edge means the word was not taken.
- ``eth_tx_sop`` marks word 0 and ``eth_tx_eop`` marks word 17 of a packet. Every packet has 18 words.
- Once valid is high with sop, it stays high in every cycle until the word with eop is transferred, whatever ready does. There is no gap inside a frame.
- Inside a packet, one word is transferred in every cycle in which ready is high, and a packet under full ready takes 18 cycles. Valid may be low between packets. With ready held high and packets waiting, it is low for two cycles between packets, and a packet occupies 20 cycles. After a period of ready low, a sop may follow an eop in the next cycle.

The gap-free frame is a change after the RTL freeze. The block first sent three words in every five cycles and let valid fall inside a frame. A MAC client port of 128 bits at 78.125 MHz runs exactly at the 10 Gb/s line rate, and a transmit MAC commonly takes such a gap as an underrun and aborts the frame.

Packets of one link leave in sequence number order. The order between packets of different links is free. When no slot is free at the end of a payload, that payload is discarded and its sequence number is still consumed, so the far end fills it. A single period of ready low of up to 3.0 us, starting from full four-link traffic, loses no payload.

Receive stream
--------------

A word of the receive stream (``eth_rx_*``) is transferred at a rising edge of ``clk_eth`` at which ``eth_rx_valid`` and ``eth_rx_ready`` are both high. ``eth_rx_ready`` is high in every cycle outside the Ethernet reset, so the block takes a word in every cycle in which the MAC offers one. ``eth_rx_sop`` marks the first word of a packet and ``eth_rx_eop`` the last. ``eth_rx_empty`` (the number of unused bytes at the end of the last word) is read with ``eth_rx_eop``, and ``eth_rx_error`` with every word. Valid may be low inside a packet.

Each packet that ends with eop is counted in ``ETH_RX_PACKETS``. A word that arrives outside a packet (no sop seen since the last eop) is ignored. A sop inside an open packet ends the open packet, which is dropped and counted in ``ETH_DROP_HEADER``, and starts a new one.

A received packet is checked in the order below. It is counted by the first rule that it meets, and it is counted exactly once.

===== ================================================================= ====================================
order rule                                                              outcome
===== ================================================================= ====================================
1     EtherType other than 0xFC3D, subtype other than ``ROE_SUBTYPE``,  dropped, ``ETH_DROP_HEADER``
      flow ID of 4 or above, length field other than 256, payload
      index of 32 or above, eop not on word 17, ``eth_rx_empty`` not 0
      on word 17, or ``eth_rx_error`` on any word
2     link n (the flow ID) disabled, or its core domain in reset        dropped, ``DROP_SLOT`` of link n
3     window set and (sequence - position) mod 2^32 >= ``QUEUE_DEPTH``  dropped, ``DROP_WINDOW`` of link n
4     entry (sequence mod ``QUEUE_DEPTH``) or data slot (sequence mod   dropped, ``DROP_SLOT`` of link n
      8) not free
5     otherwise                                                         accepted, ``RX_PAYLOADS`` of link n
===== ================================================================= ====================================

The MAC addresses of a received packet are not checked. The position is the next sequence number that the link's release will commit to, so after its commit to p it is p + 1. The window is set while the link runs. While the link acquires, the window is set by the first packet accepted, and the window check of rule 3 uses that packet's sequence number until the release reports its own position. A packet's queue entry holds its header until the release commits to it, and its data slot holds the payload until the release has read it. A duplicate of a packet inside the window whose entry the release has not yet committed to fails rule 4. A duplicate of the packet just committed to fails rule 4 (its entry, then its data slot) until the window moves past it, and rule 3 after that, as does a duplicate of a packet already played.

A packet whose words arrive in consecutive cycles is played when its last word is transferred inside the window below. The edges are leads on the packet's presentation time, for a payload played at that time, and a phase error (``DPLL_STATUS``) moves them with it. Within each range the place follows the link's turn at the jitter buffer's read port and the phase of its transmit strobe. The edges and the width of the window are derived in the Peacock-RoE specification, section Memories and slot rules. They hold from the fifth payload after a start.

====== ========================================= ===============================
edge   case                                      lead on the presentation time
====== ========================================= ===============================
late   payload before it played                  220.7 to 285.8 ns
late   payload before it a fill                  311.8 to 337.9 ns
early  payload five before it played             8,142.7 to 8,233.8 ns
early  payload five before it a fill             8,233.8 to 8,285.9 ns
====== ========================================= ===============================

The last word must come later than the early edge and earlier than the late edge. A packet whose last word arrives more than 337.9 ns and at most 8,142.7 ns ahead of its presentation time meets both edges in every case.

While a link runs, its release stops and acquires again when four packets of that link fail rule 3 in a row, each with a sequence number 1 to ``QUEUE_DEPTH`` from that of the one before it, in either direction and modulo 256. A packet that repeats the number before it is left out of the row without breaking it, and a packet that passes rule 3 ends the row. That stop is counted in ``RESTARTS``.

Packet format
-------------

A packet is 18 words of 128 bits, 32 header bytes in words 0 and 1 followed by 256 payload bytes in words 2 to 17. Byte 0 of a word is in bits 127:120 and byte 15 in bits 7:0. Multi-byte fields are sent most significant byte first.

====== ============ ================================================================
bytes  field        value on the transmit stream
====== ============ ================================================================
0-5    destination  ``DST_MAC_HI`` and ``DST_MAC_LO``
6-11   source       ``SRC_MAC_HI`` and ``SRC_MAC_LO``
12-13  EtherType    0xFC3D
14     subtype      ``ROE_SUBTYPE``
15     flow ID      link number, 0 to 3
16-17  length       256
18-21  sequence     32-bit sequence number of the payload
22-29  time         64-bit presentation time in integer ns
30     index        payload index within the hyperframe, 0 to 31
31     flags        bit 0 fill, bit 1 first payload after sync was acquired, others 0
32-287 payload      payload bytes 0 to 255
====== ============ ================================================================

Payload byte 2k is the first byte of the k-th pair received on the link and byte 2k+1 its second. Payload index 0 starts with the byte of the hyperframe's K28.5 (0xBC). The fill flag is always 0 on the transmit stream. On the receive stream the flags are carried with the payload and do not change how it is played.

The sequence number of a link starts at 0 after a core reset and after the link is enabled. It advances by one for each payload received in hyperframe sync, whether or not a packet is sent for it. Out of sync the number advances every 160 core cycles, counted from the loss or the enable, and a partial payload discarded at a loss keeps the number it took. No packets are sent while the link is out of hyperframe sync, while the Ethernet domain is in reset, or for a payload that finds no free egress slot.

The presentation time is the core time (integer ns) captured with the payload's first pair plus the link's presentation offset, modulo 2^64. A payload whose first pair arrives while the core time is not yet valid is not sent.

PHY ports
---------

Link n uses bits 20n+19:20n of ``phy_rx_data`` and ``phy_tx_data``, bit n of ``phy_rx_valid`` and ``phy_tx_valid``, and bits 16n+15:16n of ``phy_tx_trim``. A 20-bit field holds two 8b/10b symbols. The first symbol in line order is in the low 10 bits, and bit 0 of each symbol is the first bit on the line. The bit stream of a link is the concatenation of its valid fields in order, so a comma may start at any of the 20 bit positions and span two fields.

The PHY raises ``phy_rx_valid`` in about four of five cycles (1228.8 Mb/s at 76.8 MHz). The block does not depend on where the idle cycle falls. The first symbol of a field decodes to the first byte of a pair.

``phy_tx_valid`` is the word strobe of the link's NCO. It is high in four of five cycles at nominal rate, so a payload of 128 pairs takes 160 cycles, and it is low while the link's release is stopped or acquiring and while the link is disabled. ``phy_tx_trim`` is the frequency correction for the link's PHY synthesizer as a signed two's complement word. One step is 2^20 / (0.8 x 2^48) of the nominal rate, about 0.0047 ppm, so +100 ppm reads about +21,475. The trim word saturates at -32,768 and +32,767 (about ±152 ppm).

The time stamp of a received K28.5 is the integer part of the core time of the cycle that ends at the second rising edge after the K28.5 is loaded into the ``phy_rx_data`` input register. Every other payload is stamped in the same way from the word that holds the last bit of its first symbol. When a link starts, the K28.5 of its first payload is loaded into the ``phy_tx_data`` output register at the fourth rising edge after the end of the first cycle in which the core time is at or above the payload's presentation time (T >= p x 2^16 in the units of section PTP time), and stands on the port from the cycle after. For a link looped back through the Ethernet streams, the output register is therefore loaded 6 core cycles plus the presentation offset, to within one core cycle, after the input register. While the link runs, the difference from that time is the phase error reported in ``DPLL_STATUS``.

PTP time
--------

``ptp_time`` is a 64-bit count of integer nanoseconds from the MAC, sampled at every rising edge of ``clk_eth``. The core time T follows it. T has 80 bits in 64.16 fixed point, so its unit is 2^-16 ns, and its value in a core cycle stands for the time at the rising edge that ends the cycle. After the first load, the integer part of the core time stays within 30 ns of ``ptp_time`` while the count advances at its nominal rate. A step of more than 100 ns in ``ptp_time`` is followed within 128 core cycles by a hard load, which is counted in ``TIME_LOADS``. ``STATUS`` bit 8 is low from a core reset until the first load.

In every core cycle n the core time advances by the period step P = 853,333 (13.0208 ns) and the slew s(n), modulo 2^80, so T(n+1) = T(n) + P + s(n). A core reset sets T and s to 0, and T then counts up by P until its first load. Snapshots of ``ptp_time`` correct it by the steps below.

========= ================================================================================================
step      rule
========= ================================================================================================
request   The core domain requests a snapshot at every 64th ``clk_core`` edge at which it acts with its view
          of the Ethernet domain up. The count restarts at 0 whenever either is lost.
take      The Ethernet domain takes the snapshot S at the third ``clk_eth`` edge after the request edge,
          from ``ptp_time`` as sampled at the second. The request is lost if the domain does not act at
          one of these edges, and no snapshot is taken while its view of the core domain is down.
arrival   S arrives in the core cycle a that ends at the fourth ``clk_core`` edge after the edge that took
          it. It is used only if the core domain's view of the Ethernet domain was up at the eight core
          edges up to and including the third of these.
compare   In cycle a+1 the error is e = S x 2^16 + 59 x 2^16 + P - T(a+1), the snapshot with the hand-off
          delay of 59 ns, carried on by one period, less the core time.
load      If S is the first snapshot used after a core reset or after the core domain's view of the
          Ethernet domain was down, or if e > 100 x 2^16 or e < -100 x 2^16, then T(a+3) =
          S x 2^16 + 59 x 2^16 + 3P and s(n) = 0 from n = a+3 on. The load is counted in ``TIME_LOADS`` and
          the core time is valid from cycle a+3. If the view falls between the third edge after the take
          and cycle a+2, S may be dropped, loaded or slewed.
slew      Otherwise s(n) = floor(e / 256) from n = a+3 on, which removes about a quarter of e before the
          next snapshot. The slew holds until the next snapshot replaces it, also through an Ethernet
          reset.
========= ================================================================================================

The edges are counted as in a zero-delay simulation, where each synchronizer stage takes a change at the first edge of its clock after it. In the block a stage may take it one edge later. A domain acts at an edge of its clock while its reset port is high from the third edge after the port rises, or from the first in scan mode. A view of another domain is up at an edge from the fourth edge after that domain's reset port rises to the second edge after it falls.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one address or resource.

================================== ===========================================================================
case                               outcome
================================== ===========================================================================
offset written in halves while     Every payload uses either the whole old or the whole new 64-bit offset,
traffic runs                       never a mix. Payloads whose first pair entered ``phy_rx_data`` at least
                                   8 core cycles before ``reg_req`` of the ``OFFSET_HI`` write rose use the
                                   old value. Payloads whose first pair entered after its ``reg_ack`` rose
                                   use the new one. Between the two, either value may be used.
counter read while it counts       The read returns the count at one core or Ethernet cycle between the rise
                                   of ``reg_req`` and the rise of ``reg_ack``. No event is lost or counted
                                   twice. An event in the snapshot cycle appears in the next read.
loss of sync and a write that      The bit stays set. A loss in the core cycle in which the write to
clears its ``SYNC_LOST`` bit in    ``STATUS`` takes effect, or in any later cycle, is returned by the next
one core cycle                     read, so no loss goes unseen between two polls. A write and a loss on
                                   different links act independently.
write to ``STATUS`` and an access  The register port carries one access at a time, since ``reg_req`` is
to the Ethernet domain             raised only after ``reg_ack`` of the previous access has fallen. A write
                                   to ``STATUS`` therefore never overlaps an Ethernet-domain access, and
                                   each is served in the order of the requests.
two links finish a payload in one  Both payloads are written and both packets are sent. The order between
cycle                              them on the transmit stream is free.
register access in the first       The reg domain serves a request raised in any cycle after ``rst_reg_n``
cycle after each reset             rises, once it has left reset. A request to the core or Ethernet domain
                                   that is first sampled at the first, second or third rising ``clk_reg``
                                   edge after that domain's reset port rises is either executed or completed
                                   with rdata 0 and no write. From the fourth edge on it is executed.
access to a domain in reset        The access completes with ``reg_rdata`` 0 and the write is discarded. If
                                   the target enters reset during the access, the access completes the same
                                   way, though a write that already reached the target may have been
                                   executed before the reset cleared it.
reads and writes racing in the     An entry or data slot is owned by the writing or the reading side, never
entry and data slot flags          both. One that is returned is seen free only after its flag has
                                   crossed, so a packet that arrives meanwhile for it is dropped
                                   (``DROP_SLOT``). A packet finished after its turn has passed is returned
                                   at once and counted in ``LATE_PAYLOADS``.
packets of a link around the       The demapper takes the link as enabled for every packet whose sop is
``LINK_ENABLE`` write that enables transferred at or after the second ``clk_eth`` edge after the tenth
it                                 ``clk_core`` edge after the second ``clk_reg`` edge that samples ``reg_req``
                                   high for the write, and as disabled (rule 2) for every earlier packet.
                                   That edge follows the sampling by 170 to 196 ns at the specified clocks.
                                   Every entry and data slot that the link held when it was disabled by an
                                   earlier write is free from that edge on, so a later packet is dropped for
                                   want of an entry or data slot only if it holds a packet accepted after the
                                   enable. Edges are
                                   counted as in section PTP time, and a late synchronizer stage can add one
                                   ``clk_core`` edge and one ``clk_eth`` edge.
================================== ===========================================================================

Scan mode
---------

With ``scan_mode`` high and ``scan_en`` low the block works as in functional mode, except that each reset synchronizer passes its reset port straight through, so that the tester controls reset. A domain then leaves reset as its port rises, and the first rising edge of its clock after the rise is the first at which it acts. Assertion is asynchronous in both modes and does not change. The peer views are not passed, so the effects of a reset on the other domains, the first register access after a reset (section Concurrent requests) and the views in section PTP time are as in functional mode.

The table gives what the ports show in scan mode and, for comparison, the edge at which the same is seen in functional mode. Edges are counted from the change of the port, and an output is seen from its clock-to-output delay after the edge.

============== ============================================ ============================================ ============
reset port     when the port falls                          when the port rises                          functional
============== ============================================ ============================================ ============
``rst_core_n`` ``phy_tx_valid`` low, ``phy_tx_data`` and    The core domain acts from the first          third edge
               ``phy_tx_trim`` zero at once                 ``clk_core`` edge. The first snapshot is
                                                            requested at the 64th edge counted from
                                                            it, and the time stamps follow section PTP
                                                            time with that count.
``rst_eth_n``  ``eth_tx_valid`` and ``eth_rx_ready`` low    ``eth_rx_ready`` high from the first         third edge
               at once                                      ``clk_eth`` edge
``rst_reg_n``  ``reg_ack`` low and ``reg_rdata`` zero at    A read of ``ID`` whose ``reg_req`` is        fifth edge
               once                                         first sampled at the first ``clk_reg``
                                                            edge is acknowledged at the third.
============== ============================================ ============================================ ============

Because a domain leaves reset as its port rises, the far side of every crossing must be idle by then. In scan mode each reset must therefore be held low for longer than three cycles of the slowest other clock, more than 120 ns at the specified clocks.
