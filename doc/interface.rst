Interface of raton-rp3
======================

raton-rp3 receives OBSAI RP3 messages on four SerDes links and on a local AXI4-Stream port, looks up each message's address in a route table, holds the message in a 512-entry store and sends it on its output link in the slot given by its arrival slot plus a programmed delay. This document gives what you see at the ports and registers. It is complete enough to verify the block from, and every rule that a testbench checks is stated here once.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - core_clk
     - in
     - 1
     - Core clock, 92.16 MHz (10.8507 ns)
   * - txref_r4
     - in
     - 1
     - TX word reference for R4, 76.8 MHz (13.0208 ns), asynchronous to core_clk
   * - txref_r2
     - in
     - 1
     - TX word reference for R2, 38.4 MHz (26.0417 ns), asynchronous to core_clk
   * - rx_clk
     - in
     - 4
     - Recovered word clock of link N, 76.8 MHz at R4 or 38.4 MHz at R2, asynchronous to every other clock
   * - scan_clk
     - in
     - 1
     - Scan shift clock, 25 MHz, used only while test_mode is 1
   * - rst_n
     - in
     - 1
     - Block reset, active low, asynchronous assertion
   * - rx_rst_n
     - in
     - 4
     - Link N RX reset from the PCS, low while link N has no RX lock, asynchronous
   * - test_mode
     - in
     - 1
     - 1 selects scan_clk at every clock root and bypasses the reset synchronizers. 0 in functional use. Lower it only while rst_n is low, and keep rst_n low for its minimum length after, because shifting leaves arbitrary data in every register
   * - scan_en
     - in
     - 1
     - Scan shift enable. 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - Scan chain ends. scan_out is 0 in functional use

SerDes links (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - rxN_data, rxN_k (N = 0 to 3)
     - in
     - 32, 4
     - Comma-aligned word of link N, sampled on the rising edge of rx_clk[N]
   * - txN_data, txN_k
     - out
     - 32, 4
     - TX word of link N, launched on the rising edge of tx_clk[N]
   * - tx_clk
     - out
     - 4
     - TX word clock of link N, txref_r4 or txref_r2 through a glitch-free mux

Byte lane b of a word is data[8b+7:8b], and k[b] is 1 when that lane holds a K character. Lane 0 is first on the wire.

Local AXI4-Stream (west edge, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - s_axis_tvalid, s_axis_tready
     - in, out
     - 1, 1
     - One message per transfer
   * - s_axis_tdata
     - in
     - 128
     - Payload. Payload byte k is tdata[8k+7:8k]
   * - s_axis_tuser
     - in
     - 32
     - Header {address[12:0], type[4:0], timestamp[5:0]} in bits 23:0. Bits 31:24 are ignored
   * - m_axis_tvalid, m_axis_tready
     - out, in
     - 1, 1
     - One message per transfer
   * - m_axis_tdata
     - out
     - 128
     - Payload, as s_axis_tdata
   * - m_axis_tuser
     - out
     - 32
     - Header in bits 23:0, source in bits 26:24 (0 to 3 for link N, 4 for the local port), bits 31:27 are 0

AXI4-Lite control and status (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave runs on aclk, which is core_clk divided by two (21.7014 ns) and is driven out on port aclk for the master. Every s_axil_* signal is timed against aclk. The address is a byte address with 13 bits, and only aligned 32-bit accesses are decoded (bits 1:0 are ignored). Write strobes are ignored: every write is a whole word. AWPROT and ARPROT are not provided.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - aclk
     - out
     - 1
   * - s_axil_awaddr, s_axil_araddr
     - in
     - 13
   * - s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_bvalid, s_axil_bready, s_axil_arvalid, s_axil_arready, s_axil_rvalid, s_axil_rready
     - per AXI4-Lite
     - 1
   * - s_axil_wdata, s_axil_wstrb, s_axil_rdata
     - per AXI4-Lite
     - 32, 4, 32
   * - s_axil_bresp, s_axil_rresp
     - out
     - 2
   * - irq
     - out
     - 1
   * - rp1_fcb
     - in
     - 1

The slave takes one access at a time. A write needs both AWVALID and WVALID. AWREADY and WREADY are asserted together for one cycle, in the cycle after the slave is idle and sees both valids, and ARREADY likewise. The readies come from flops, so no path runs through the block from a valid to a ready. When a read and a write are both presented in one cycle, the write is taken first. An access to an address that is not in the register map completes with SLVERR (2'b10) and reads 0. irq is a level, high while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

Link format
-----------

A message is 19 bytes: three header bytes and a 16-byte payload. Seen as a 152-bit vector with byte 0 in bits 151:144, the address is bits 151:139, the type bits 138:134, the timestamp bits 133:128, and payload byte k is bits 127-8k:120-8k. Payload byte 0 is header byte 3 on the wire.

A message group is 21 messages followed by one idle byte, 400 bytes or exactly 100 words. The idle byte is K28.5 (8'hBC with K set), except in the last message group of a frame, where it is K28.7 (8'hFC with K set). K28.7 therefore marks the end of a frame. A frame is FRAME_GROUPS message groups at R4 (7,680 after reset, which is 10 ms) and FRAME_GROUPS / 2 at R2, rounded down (3,840, also 10 ms).

A message whose type is 5'b01111 is an empty message. The block fills unused TX slots with empty messages (address 0, type 5'b01111, timestamp 0, payload 0) and discards every empty message that it receives, on the links and on s_axis alike. Empty messages are discarded before routing and are not counted.

TX words are group aligned: the idle byte is lane 3 of the 100th word of each group. On RX the idle byte may be in any lane, and the framer aligns the bytes itself.

RX lock
~~~~~~~

The RX framer of link N finds the idle byte (K28.5 or K28.7 with K set) and acquires group lock after three idle bytes in a row, each 400 bytes after the one before. Messages are cut from the message group that follows the third idle byte onwards. In lock, the byte 400 bytes after the last idle byte must be K28.5 or K28.7. A group where it is not counts as a miss, and four misses in a row lose group lock (LOCK_LOSS counts each loss and IRQ_STATUS records it). After a loss the framer hunts afresh. Every message cut while in lock is forwarded, including those of a group whose idle byte later misses. K characters at other byte positions are taken as data.

Frame lock is acquired at the first K28.7 after the idle byte that completes group lock. In frame lock, a K28.7 is expected every FRAME_GROUPS groups at R4 (FRAME_GROUPS / 2 at R2, rounded down), and a K28.7 that is missing where expected loses frame lock until the next K28.7. A K28.7 where none is expected loses frame lock, and the next K28.7 acquires it again. Frame lock is status only and does not affect messages.

While rx_rst_n[N] is low, link N forwards nothing, its lock status is 0, and its RX words are ignored. An RX reset clears the lock status without counting a loss.

Routing and delay
-----------------

Each message, from a link or from s_axis, is looked up in the route table at index address[12:3]. A route entry is 8 bits, {destination[2:0], delay_select[4:0]}:

.. list-table::
   :header-rows: 1

   * - Destination
     - Meaning
   * - 0 to 3
     - TX link 0 to 3, delayed by DELAY[delay_select] slots
   * - 4
     - m_axis, in arrival order, with no delay
   * - 5 to 7
     - Discard (counted in ROUTE_DISCARD)

The route table is not reset. It holds arbitrary values after power-up, so nothing is forwarded until you set CTRL.FORWARD_ENABLE. While FORWARD_ENABLE is 0 every message is discarded and counted in ROUTE_DISCARD, whatever its route entry says. The start-up order is: write the route table and the delay registers, then set FORWARD_ENABLE.

A slot is the 19-byte time of one message on a TX link (4.75 words, 61.85 ns at R4). Each TX link has a calendar of 256 slots that repeats. A message for link L gets a target slot t = A + DELAY[delay_select] (mod 256), where A, its arrival slot, is two slots after the slot that link L's TX engine was handling when the message entered the block's ingress register. It is sent in the first slot from t to t + 7 (the search window W = 8) that no earlier message holds. When all 8 are held, the message is dropped and counted in WINDOW_FULL. Messages for one link leave in the order of the slots that they were given, so two messages with the same target slot leave in arrival order, in consecutive free slots.

A delay register holds 0 to 108 slots (116 − W). A larger write saturates to 108. With this cap the store can run out of pointers only when every link's slots are full up to its largest window and the local queue is full at the same time. A link message is then dropped and counted in RX_DROP, and a local message waits at the ingress.

The fixed part of the latency from a message's first byte at rxN_data to its first byte at txM_data, with delay 0 and no other traffic for link M, is given in word periods by THROUGH_DELAY_R4 and THROUGH_DELAY_R2. The value is the largest such latency, so every measured latency at delay 0 is at most the register value and at least the register value minus 13 words (the arrival phase within a slot, the framer's word phase, the FIFO crossings and the arbiter wait). Each slot of delay adds 19 bytes (4.75 words), and each idle byte that the delay passes adds one more byte, so 21 slots add 100 words. The bounds hold from the first microsecond after a TX link restart on. When you clear TX_RESET[N], the TX engine of link N starts at slot 0 at once, so a message for the link takes arrival slot 1 at the earliest, and the link starts sending once its TX word FIFO has filled. A message taken in the first microsecond after the clear can leave up to 12 words after THROUGH_DELAY_R4 at R4 and up to 4 words after THROUGH_DELAY_R2 at R2.

Local messages
~~~~~~~~~~~~~~

A transfer on s_axis is one message, routed as a link message, so a message for a TX link never waits for m_axis. Messages routed to destination 4 enter a queue of 32 pointers and leave on m_axis in the order in which they were routed. Beside the queue, the m_axis side holds up to six messages already read from the store (the output register and five spare entries). When the queue is full, a message for it is discarded and counted in LOCAL_QUEUE_FULL. The block lowers s_axis_tready in every cycle in which the queue holds 28 pointers or more. At most four messages taken on s_axis are then still on their way to the queue, so a steady local stream is throttled and not dropped, as long as no link message is routed to destination 4 meanwhile. While no store pointer is free or a route table write waits (below), a local message waits at the ingress, and s_axis_tready falls once two messages wait there. s_axis_tready is also low while the block is in reset.

Throughput
~~~~~~~~~~

The store takes and issues one message per core cycle (92.16 M messages/s). Four R4 links at line rate deliver 64.512 M messages/s. The local port takes every ingress cycle that the links leave free, so with four R4 links at line rate and a local stream routed to m_axis, store writes and store reads both run at one per core cycle.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
   * - rst_n low
     - The whole block. Every register and counter returns to its reset value. The route table keeps its contents
     - 8 cycles of the slowest running clock among core_clk, txref_r2 and rx_clk (208 ns when a link runs at R2)
   * - rx_rst_n[N] low
     - RX word domain and RX framer of link N, and the RX side of link N's round-trip measurement. Messages already in the store are sent
     - 8 cycles of rx_clk[N] and 8 cycles of core_clk. rx_clk[N] may stop while rx_rst_n[N] is low, if it runs for the first and the last 8 cycles of the reset
   * - TX_RESET bit N set
     - TX framer, TX engine and TX word domain of link N. Messages for link N are discarded and counted in TX_RESET_DISCARD, and every store pointer held for link N is released
     - Until STATUS.TX_RESET_DONE[N] reads 1, at most 1,300 core cycles (14.1 us) after the bit is set

rst_n is asserted asynchronously and released through a reset synchronizer in each clock domain. s_axis_tready is 0 while rst_n is low and until the third rising edge of core_clk after it rises, and s_axil_awready, s_axil_wready and s_axil_arready until the third rising edge of aclk, so the first transfer can be taken at the fourth edge. m_axis_tvalid, s_axil_bvalid, s_axil_rvalid, irq, txN_data and txN_k are 0 for at least as long.

While rst_n is low, aclk and tx_clk[N] are held low. Each clock finishes the high phase in progress when rst_n falls, and can give at most one more whole high phase, so no pulse is shortened. tx_clk[N] stops within one period of its reference and aclk within three core_clk periods. Both start again after rst_n rises, aclk after about four core_clk periods and tx_clk[N] after a few cycles of its reference. Each clock stops on its own edge, so core_clk, txref_r4 and txref_r2 must run while rst_n is low.

A transfer is accepted in the first cycle after the ports' readies rise. An access in the first aclk cycle after the aclk reset ends is accepted normally.

After rx_rst_n[N] rises, link N reacquires lock as after rst_n. Nothing on the other links changes, and no message of another link is lost.

While TX_RESET[N] is set, txN_data and txN_k are 0 and tx_clk[N] keeps running. txN_data and txN_k clear when the bit is set, without waiting for an edge of tx_clk[N]. When you clear the bit, link N starts again from slot 0 with an empty calendar and frames from group 0. Traffic for link N is accepted from the first cycle after the bit is cleared.

Clock rate switch
-----------------

LINK_RATE[N] selects the TX word clock of link N: 1 for txref_r4 (R4), 0 for txref_r2 (R2). When you change it, the mux stops tx_clk[N] for a few cycles of both references and then starts it at the new rate. No pulse on tx_clk[N] is shorter than half a 76.8 MHz period (6.51 ns). Messages that link N is sending while the rate changes can be lost. The other links are not affected and lose no message. The RX side of a link follows its rx_clk, and LINK_RATE[N] sets only the frame length that its framers expect.

Frame timing
------------

rp1_fcb carries the RP1 frame-clock burst and is asynchronous. The line is low when idle. A burst is the 8-bit pattern 1011_0101, first bit first, each bit held for 16 core_clk periods (173.6 ns). The decoder samples each bit in its middle and accepts a burst when all eight bits match. It then ignores the line for 8 bit times after the burst's last bit. A partial or different pattern is ignored.

Each accepted burst is a frame boundary. Every TX framer ends its current message group with K28.7 and starts a new frame with group 0. Until the first burst, and between bursts, frames run freely at FRAME_GROUPS groups. STATUS.BURST_SEEN is set by the first accepted burst and IRQ_STATUS records each one.

Round trip
~~~~~~~~~~

For each link the block measures the round trip from a K28.7 word leaving txN_data to the next K28.7 word arriving on rxN_data, in TX word periods at the link's rate. The figure excludes the block's own latency, so on a loopback with a delay of D words it reads D to within one word period. When the RX side of the link runs at the other rate, the figure is within two TX word periods. Any K28.7 with its K flag on rxN_data ends the measurement, whatever the framer's lock. A measurement is valid only when both markers were seen with both the RX and the TX side out of reset and with no rate change in between. A rate change, rx_rst_n[N] or TX_RESET[N] during a measurement clears RTT[N].VALID until the next complete measurement. VALID reads 0 within 1 us of the LINK_RATE write, the fall of rx_rst_n[N] or the TX_RESET write, because the event must cross into the TX word domain, which a rate change also stops for a few cycles, and back. The round trip must be at least three TX word periods and shorter than a frame by at least two TX word periods. A valid figure lies between 1 and the frame length in TX word periods, and is never 0.

Registers
---------

Addresses are byte offsets. Reset values are in hexadecimal. Writes to read-only registers are ignored and complete with OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 52503301
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] FORWARD_ENABLE
   * - 0x008
     - LINK_RATE
     - RW
     - F
     - [3:0] 1 for R4, 0 for R2, bit N for link N
   * - 0x00C
     - TX_RESET
     - RW
     - 0
     - [3:0] TX path reset of link N
   * - 0x010
     - STATUS
     - RO
     - 0
     - [3:0] TX_RESET_DONE, [7:4] GROUP_LOCK, [11:8] FRAME_LOCK, [12] BURST_SEEN. TX_RESET_DONE[N] is 0 while TX_RESET[N] is 0
   * - 0x014
     - FRAME_GROUPS
     - RW
     - 1E00
     - [12:0] message groups per frame at R4 (FRAME_GROUPS / 2 at R2, rounded down). Writes below 2 read back 2. A new value takes effect at the next group end. A frame that is already longer ends there
   * - 0x018
     - IRQ_STATUS
     - RW1C
     - 0
     - [3:0] group lock lost on link N, [7:4] new round-trip figure on link N, [8] burst accepted
   * - 0x01C
     - IRQ_ENABLE
     - RW
     - 0
     - as IRQ_STATUS
   * - 0x020
     - WINDOW
     - RO
     - 8
     - Search window W in slots
   * - 0x024
     - THROUGH_DELAY_R4
     - RO
     - design constant
     - [15:0] fixed through-delay in R4 word periods
   * - 0x028
     - THROUGH_DELAY_R2
     - RO
     - design constant
     - [15:0] fixed through-delay in R2 word periods
   * - 0x02C
     - FREE_POINTERS
     - RO
     - 200
     - [9:0] store pointers not held by any message (512 when the block is empty)
   * - 0x080 + 4i
     - DELAY[i], i = 0 to 31
     - RW
     - 0
     - [6:0] delay in slots, saturating at 108
   * - 0x100 + 4N
     - RTT[N]
     - RO
     - 0
     - [31] VALID, [19:0] round trip in TX word periods
   * - 0x200 + 4N
     - RX_MESSAGES[N]
     - RO
     - 0
     - Non-empty messages cut by RX framer N
   * - 0x210 + 4N
     - RX_DROP[N]
     - RO
     - 0
     - Link N messages dropped for want of a store pointer
   * - 0x220 + 4N
     - TX_MESSAGES[N]
     - RO
     - 0
     - Non-empty messages written toward the TX word FIFO of link N, including those that a TX reset or a rate switch then cuts
   * - 0x230 + 4N
     - LOCK_LOSS[N]
     - RO
     - 0
     - Group lock losses on link N
   * - 0x240
     - LOCAL_IN
     - RO
     - 0
     - Transfers taken on s_axis
   * - 0x244
     - LOCAL_OUT
     - RO
     - 0
     - Transfers sent on m_axis
   * - 0x248
     - ROUTE_DISCARD
     - RO
     - 0
     - Messages discarded by destination 5 to 7 or by FORWARD_ENABLE = 0
   * - 0x24C
     - WINDOW_FULL
     - RO
     - 0
     - Messages dropped because their search window was full
   * - 0x250
     - TX_RESET_DISCARD
     - RO
     - 0
     - Messages routed to link N while TX_RESET[N] is set. Messages that the walk releases are not counted
   * - 0x254
     - LOCAL_QUEUE_FULL
     - RO
     - 0
     - Local messages discarded because the queue was full
   * - 0x1000 + 4i
     - ROUTE[i], i = 0 to 1023
     - RW
     - not reset
     - [7:0] route entry for address[12:3] = i

Counters are 32 bits, count on core_clk and wrap. Each counts its event one core_clk cycle after the event, from a register of the event. A read returns the value of one core_clk edge within the access, so all 32 bits are consistent. Counting goes on during the read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Meeting requests
     - Outcome
   * - Route table row
     - A register write and a message lookup of the same index in one cycle
     - The write waits until a cycle with no lookup of that index. While it waits, local messages are held back, so the wait ends within six core cycles. The lookup sees the old entry, and later lookups the new one. A register read and a lookup of one row are both served
   * - Calendar row
     - A slot being written for one link and read for the other link of the same calendar
     - The read waits one cycle. No order is visible at the ports
   * - Store pointer
     - Allocation, and releases from a discard, a window-full drop, a completed read and a TX reset walk, in one cycle
     - Two releases are taken per cycle. The walk has the lowest priority and waits for a free cycle, so no pointer is lost
   * - Store read port
     - Four TX engines and the local queue
     - TX engines first, in round robin. The local queue takes the cycles that are left
   * - Ingress register
     - Four links and s_axis
     - Links first, in round robin. s_axis takes the cycles that are left
   * - Counter
     - An event and a register read in one cycle
     - The read returns the value before or after the event. Which one is free
   * - IRQ_STATUS bit
     - A new event and a write of 1 to clear in one cycle
     - The event wins, and the bit stays set
