Specification of raton-rp3
==========================

raton-rp3 is the OBSAI RP3 message router and delay engine of a remote radio unit's interface chip. It takes messages from four SerDes links and from a local AXI4-Stream port, looks up each message's address in a route table, keeps the message in a 512-entry store and sends it on its output link in the slot given by its arrival slot plus a programmed delay. The chip has one such block. It is one flat hardened level, ``raton_rp3``, in sky130hd at 92.16 MHz (ss, 1.60 V, 100 C), with eight SRAM macros. About 38,000 cells were planned, and the first synthesis gave about 61,000 (see the cell count below).

What you see at the ports and registers is specified in the interface specification (:doc:`interface`). This document gives the structure behind it: clocks and modes, resets, units and pipeline, memories, floorplan, scan, and the budgets that size them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period (ns)
     - Reaches
   * - core_clk
     - port core_clk
     - 10.8507
     - core logic, all eight SRAMs, the aclk divider
   * - aclk
     - divider register, behind the root mux of the divider
     - 21.7014
     - AXI4-Lite slave and register file
   * - aclk_out
     - forwarded on port aclk
     - 21.7014
     - the AXI4-Lite master outside
   * - txref_r4, txref_r2
     - ports
     - 13.0208, 26.0417
     - the enable registers of the four TX clock muxes
   * - tx_clk0 to tx_clk3
     - generated at each TX clock mux output, and tx_clkN_out on port tx_clk[N]
     - rate of the mode
     - TX word domain of link N and the PCS
   * - rx_clk0 to rx_clk3
     - ports rx_clk[N]
     - rate of the mode
     - RX word domain of link N
   * - scan_clk
     - port scan_clk
     - 40
     - every register, in scan shift

The three modes share one routed database.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - func_r4 (main)
     - test_mode = 0, scan_en = 0, every TX clock mux on txref_r4
     - functional clocks, word clocks at 13.0208 ns
   * - func_r2
     - test_mode = 0, scan_en = 0, every TX clock mux on txref_r2
     - functional clocks, word clocks at 26.0417 ns
   * - scan_shift
     - test_mode = 1, scan_en = 1, rst_n = 1, rx_rst_n = 1
     - scan_clk at 40 ns at every clock root

Mixed link rates need no mode of their own, because every link domain is asynchronous to the core and to the other links. In scan_shift the reset synchronizers pass rst_n and rx_rst_n straight to the registers, so the tester must hold both released while it shifts, or the chains are cleared. Every clock root has a test mux (``rp3_clock_root``) that selects scan_clk when test_mode is 1.

In scan_shift all twelve clock roots (core_clk, txref_r4, txref_r2, the aclk divider, four TX word clock muxes and four RX word clocks) carry scan_clk, so their trees must end together in that mode, although the functional clocks are asynchronous to each other. The layout gives each root a buffered branch of scan_clk from the port and delays the branches of the earlier roots ahead of their test muxes until the mean register arrival of every root meets the latest one at the slow corner (flow stage ``scan_balance``). This touches no functional clock path, since scan_clk is held at 0 outside scan_shift.

Each TX word clock comes from a glitch-free mux of txref_r4 and txref_r2 (``rp3_clock_mux``). The select, LINK_RATE[N], is synchronized into both reference domains. Each side's enable changes on the falling edge of its own clock and only after the other side's enable is seen low, so the output stops for a few cycles and never carries a pulse shorter than the shorter half period of the two references (6.51 ns). A test mux to scan_clk follows the mux, and one clock tree after it serves both rates. The targets for each TX and RX word clock, muxes included, are 4.0 ns insertion and 0.5 ns skew at both rates. core_clk is held to 3.5 ns and 0.5 ns.

aclk is core_clk divided by two. The toggle register is clocked from a node of the core_clk tree, and the aclk clock is defined on the output of its root mux, after the register. aclk and core_clk sinks form one skew group with leaves within 0.5 ns, because the two domains exchange data on every aclk cycle. The SRAM clock pins are balanced with the core registers. The clock trees are described below, after the floorplan.

Resets
------

rst_n is asserted asynchronously and released through a two-stage reset synchronizer in each clock domain (``rp3_reset_sync``). In test mode the synchronizer passes rst_n alone, so that no register bit can reset a scan flop during shift.

rx_rst_n[N] resets the RX word domain of link N asynchronously, through its own reset synchronizer. It is also synchronized into core_clk on both edges, and that copy resets the RX framer and the read side of the RX word FIFO synchronously. A link losing lock therefore never changes a core register between clock edges, and the arbiter and the other links are not disturbed.

TX_RESET[N] resets the TX path of link N. The TX framer and TX engine take it as a synchronous reset in core_clk, and the TX word domain through its own reset synchronizer. While it is set, I2 discards and counts every message routed to link N. Once I2 to I4 hold no message for link N, the TX engine walks the 256 slots of its link and releases every pointer whose occupancy bit is still set. A bit is cleared only when its pointer is released, never when the calendar is read, so a pointer between its calendar read and its store read is still found by the walk. A store read that completes for link N while its reset bit is set releases nothing, and the walk releases it. The walk has the lowest release priority and waits for a free release port. STATUS.TX_RESET_DONE[N] reads 1 when the walk has ended.

The minimum reset lengths are given in the interface specification. They are eight cycles of the slowest clock that the reset must clear, which covers the two-stage synchronizers, the glitch-free mux handshake and one FIFO pointer crossing.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - rp3_rx_port (x4)
     - rx_clk[N]
     - input registers, frame-marker detect, write side of the RX word FIFO (16 x 36 bits)
   * - rp3_rx_framer (x4)
     - core_clk
     - byte alignment, group and frame lock, 19-byte message cut, message register and a spare message register
   * - rp3_local_ingress
     - core_clk
     - AXI4-Stream slave skid buffer
   * - rp3_ingress_arbiter
     - core_clk
     - one message per cycle from five sources, links in round robin, local on free cycles, I0 register
   * - rp3_router
     - core_clk
     - route table lookup (port 1), register access (port 0), delay table, I1 and I2
   * - rp3_scheduler
     - core_clk
     - occupancy bitmaps (256 slots per link), window search and update, calendars
   * - rp3_store
     - core_clk
     - five store slices, free list, write port, read arbiter, release ports
   * - rp3_tx_engine (x4)
     - core_clk
     - slot pacing, calendar read, store read request, TX reset walk
   * - rp3_local_egress
     - core_clk
     - queue of 32 pointers in arrival order, AXI4-Stream master
   * - rp3_tx_framer (x4)
     - core_clk
     - message groups, empty messages, K28.5 and K28.7, write side of the TX word FIFO
   * - rp3_tx_port (x4)
     - tx_clk[N]
     - read side of the TX word FIFO, output registers, frame-marker detect
   * - rp3_timing
     - core_clk and word clocks
     - RP1 burst decode, round trip per link, through-delay
   * - rp3_regs
     - aclk and core_clk
     - AXI4-Lite slave, configuration, status, counters, interrupt

The framers run at core_clk behind word FIFOs, so the word domains hold only registers, FIFO halves and marker detectors. SRAMs, clock gates, synchronizers, FIFOs, clock muxes and the divider sit behind wrappers.

Ingress
~~~~~~~

The ingress pipeline takes one message per core cycle. Its stages count from the ingress register I0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - The arbiter's register holds the message. A store pointer is allocated, the route table address is presented, and the slot count of every TX engine is sampled.
   * - I1
     - The 160-bit entry (152 message bits, 3 source bits, 5 spare) is written into the five store slices. The route entry arrives after the falling edge and is captured at the macro pins.
   * - I2
     - Destination and delay are decoded, the target slot is computed and the search window is predecoded. Discards are decided here.
   * - I3
     - The search and update loop for the destination link. Discards and window-full drops release their pointer on release port A.
   * - I4
     - The calendar write. The entry is in the calendar at the end of I4, five cycles after I0, against a limit of six.

The arrival slot of a message is A = e + 2, where e is the slot count of the destination link's TX engine sampled at I0, and its target is t = A + delay (mod 256). A TX engine enters a new slot at most every four cycles, so slot e + 2 is checked no earlier than five cycles after I0, in the cycle after I3 sets its bit, and its calendar row is read no earlier than seven cycles after I0, after the I4 write. A delay-zero message therefore always makes the second slot after its arrival, and the search never lands on a slot that has been checked.

The search loop reads the window occupancy[L][t .. t + W - 1] (wrapping at 256), takes the first free slot and sets its bit in the same cycle, so back-to-back messages for one link are placed in consecutive cycles. It is a hand-built datapath: the window's groups and mask are predecoded in I2 and registered, and I3 selects the groups with AND-OR selects, finds the first free bit and writes the set back through one-hot decodes. The bitmap is clock gated in groups of 16 slots. Each gate's enable is decoded from the registered target and link and from the releases, never from the search result.

The search window W is 8 slots. The delay registers saturate at 116 - W slots (108 at W = 8). The slots of a link that can hold a pointer ahead of its engine are then e + 1 to e + 117, and the engine holds up to three more: the slot that it has entered, the previous slot while its store read waits for the grant, and the slot before that while its read data is captured. Four links at 120 pointers, the local queue of 32, I0 to I3 and the local reads in flight can exceed the 512 store entries by a few. That needs every link's slots full up to its largest window and the local queue full at the same time, when a new message for any link already finds its window full. The free-list-empty case is handled: a link message is dropped and counted in RX_DROP, and a local message waits at the ingress.

Egress
~~~~~~

Each TX engine enters a slot when its TX framer ends the slot four places before it, because the framer's queue holds four slots. Per slot it checks the occupancy bit, reads the calendar on port 1 and requests the store read port. It enters the next slot as soon as the calendar answer is in, and holds the store read request, with its pointer and slot, until the round robin grants it, at most three cycles later and so no later than the cycle in which the next answer can arrive. The store takes the held pointer in the grant cycle, and the engine's own assertion checks that the next answer never finds a read still waiting. The message then reaches the framer through the store's distribution register. The pointer is released, and the bit cleared, once the read data has been captured. Store read data is captured next to the macros after the falling edge and distributed in the following cycle to the four TX framers and the local egress. Each TX framer registers its own link's read data once more, in the cycle after, before its queue takes it: without that register the placer spread each framer's queue along the five slices and its control paths crossed 1 to 2 mm (global routes of runs grt-5 and grt-6). The four-slot queue leaves at least 16 core cycles at R4 between an entry and the framer's need of the slot's first bytes, against a fetch of 11 cycles and waits of up to 5 at the calendar port and the store read port together, so the framer does not wait for message data while the engine enters each slot at the framer's word. An entry can wait for the previous slot's calendar answer, up to two cycles when that read lost a meeting with the other link of its calendar and was then held for a write of its row. Meetings alternate (section Where requests meet), so a link never waits two cycles on two slots in a row, and the next slots of five words absorb the wait. Two-cycle waits on several slots in a row at R4, which alternation rules out, would make the framer wait and drain its TX word FIFO (design review, row E1). The margin rests on a cycle model of one engine and its framer and on the sustained runs, not on a proof over every word phase. At R2 the framer's word comes at least nine cycles after the previous entry, so the entry never waits. Four R4 links need 0.70 store reads per cycle, so the local egress gets at least 0.30 per cycle.

Through-delay
~~~~~~~~~~~~~

The through-delay of a message is counted from the rx_clk[N] edge that samples the word holding its first byte at rxN_data to the tx_clk[M] edge that launches the word holding its first byte at txM_data, with links N and M at the same rate. The testbench measures it there. With a delay of d slots and no other traffic for link M it is a fixed part plus 19d bytes and one byte for each idle byte that the delay passes (4.75 words a slot, and 100 words for 21 slots). Below, T is the word period (13.0208 ns at R4, 26.0417 ns at R2) and C the core period (10.8507 ns, which is 0.8333 T at R4 and 0.4167 T at R2).

The fixed part is the sum of the steps below.

.. list-table::
   :header-rows: 1

   * - Step
     - Least
     - Most
   * - the word with the message's last byte is sampled (word 4 when the first byte is in lane 0 or 1, word 5 otherwise)
     - 4 T
     - 5 T
   * - input register to the RX word FIFO write
     - 1 T
     - 1 T
   * - write pointer through the two-stage synchronizer, then the empty flag
     - 2 C
     - 3 C
   * - RX framer's raw word register and message register
     - 2 C
     - 2 C
   * - arbiter and I0 register, with up to three links ahead in the round robin
     - 1 C
     - 4 C
   * - TX framer's words from the end of slot e - 3 (least) or e - 4 (most) to the word with the first byte of slot e + 2
     - 19 T
     - 25 T
   * - I0 ahead of the framer's write of the word at that slot end
     - C
     - 0
   * - TX word FIFO, from a word's write to its launch
     - 16 T - 4 C
     - 16 T - 3 C
   * - fixed part
     - 40 T + 2 C
     - 47 T + 6 C

The RX side holds no queue, because the framer pops a word in every cycle in which the FIFO shows one, and the core cycle is shorter than the word period at both rates. The ingress pipeline from I1 to I4 adds nothing of its own, because the slot of a message is set by the slot count e that I0 samples, and the engine checks slot e + 2 no earlier than five cycles after I0.

The TX side rests on the four-slot framer queue. A TX engine enters slot e in the cycle in which the framer writes the word that ends slot e - 4, and the framer then holds slots e - 3 to e. The slot count is registered into I1, so an entry at the I0 edge counts, and the message's arrival slot is e + 2. At the latest, I0 falls on the edge at which the engine entered slot e, and the first byte of slot e + 2 lies 96 or 97 bytes after the end of slot e - 4, at most 25 words on. At the earliest, I0 falls one cycle before the engine enters slot e + 1 at the word that ends slot e - 3, and slot e + 2 starts 19 or 20 words after that word. A slot of 19 bytes ends 4 or 5 words after the one before. The engine enters a slot at most every four core cycles, while a slot of four words lasts 4.8 core cycles at R4, so with no other traffic for the link it enters at the framer's word at both rates. Under load an entry can wait for the previous slot's calendar answer, which lowers the latency by the wait.

The framer writes into a full TX word FIFO, so the port paces its writes. The port's read pointer reaches core_clk through two synchronizer stages and the full flag, so each word is written 3 to 4 core cycles after the read that freed its entry, and it is launched 16 word periods after that read.

.. list-table::
   :header-rows: 1

   * - Fixed part
     - R4 (words)
     - R4 (ns)
     - R2 (words)
     - R2 (ns)
   * - least, derived (40 T + 2 C)
     - 41.67
     - 542.5
     - 40.83
     - 1,063.3
   * - most, derived (47 T + 6 C)
     - 52.00
     - 677.1
     - 49.50
     - 1,289.1
   * - THROUGH_DELAY_R4 and THROUGH_DELAY_R2
     - 53
     - 690.1
     - 51
     - 1,328.1
   * - least that the interface specification allows (register value less 13 words)
     - 40
     - 520.8
     - 38
     - 989.6
   * - range that the testbench accepts at delay 0
     - 39 to 54
     - 507.8 to 703.1
     - 37 to 52
     - 963.5 to 1,354.2
   * - measured, run workload (four R4 links at line rate)
     - 43.52 to 49.06
     - 566.7 to 638.8
     - 
     - 

THROUGH_DELAY_R4 and THROUGH_DELAY_R2 are constants of ``rp3_timing``. They count the same steps from one word period earlier, the edge at which the PCS launches the word with the first byte, which gives 48 T + 6 C (53.0 words at R4, 50.5 words at R2, rounded up to 51). Against the testbench's reference the registers therefore read one word above the derived most at R4 and 1.5 words above at R2, and they are the upper bound that a hop budget should take. The interface specification bounds every latency at delay 0 by the register value above and by the register value less 13 words below (section Routing and delay), and the derived range lies within both bounds at both rates, with 1.67 words to spare below at R4 and 2.83 words at R2. The least assumes that the engine enters each slot at the framer's word. At R4 an entry that waits two cycles for the previous slot's calendar answer (section Egress) takes the least to 40.00 words, the interface's bound. Because meetings at the calendar port alternate, such waits do not follow one another (design review, row E2). At R2 the entry never waits. The testbench reads both registers after reset and checks every link message between the register value less 14 words plus 4.75d and the register value plus 1 word plus 4.75(d + W - 1), where the window term applies only to messages that can meet other traffic for their link. The word on each side is its allowance for measuring at the ports.

The derived figures come from the RTL as described above. The measured row comes from the testbench's workload run at commit 6c90e8a, built with Verilator 5.046, in which all twelve runs passed. The testbench prints one range for a run over both rates, so no run gives an R2 figure alone. Over all twelve runs the latency less the delay's share lay between 11.12 words below the register value (run resets) and 29.53 words above it (run slots), where the testbench allows messages that can meet other traffic for their link up to W - 1 slots more. The sustained runs, which are not among the twelve and fill every slot of every link, ranged from 11.75 words below the register value to 31.76 words above it over ten runs of 4 or 20 ms at five rate settings (run sustain-1). On the RTL of route-20, the layout judged by signoff-17, ``make signoff``'s two sustained runs of 8 ms gave 11.54 words below to 30.99 words above at LINK_RATE 9 (links 0 and 3 at R4, 1 and 2 at R2) and 11.75 words below to 29.90 words above with every link at R4.

Where requests meet
~~~~~~~~~~~~~~~~~~~

The free list takes one allocation and two releases per cycle. Port A carries the ingress releases, one per cycle at I3. Port B carries the one store read that can complete per cycle. A walk release is granted only in a cycle in which port A or port B is unused, and only one walk release is granted in a cycle, whichever links are in TX reset. The Murphi message model showed that two walks each taking the same free port, in a cycle where I3 also releases, give the free list three releases. The walk of a link starts when its engine is idle and no message for the link is past I2, because I2 discards every later one.

The two links of a calendar share its port 1. When both request in one cycle, the link that lost the last such meeting wins, and the other is granted in the next cycle, so no link loses two meetings in a row. A calendar port 1 read is held for one cycle when its row equals the row that port 0 writes in that cycle, whichever half is written, because the macro does not define a read and a write of one row at one edge. A route table write from the registers is performed only in a cycle in which port 1 does not look up its index. While it waits, local messages are held back, so the wait ends within six cycles. The ingress arbiter compares the index of the message that enters I0 with the write's index and registers the result beside I0, so that the router's wait and the local hold start from registers near the router and not from the AXI4-Lite unit's address register across the die. The registered compare equals the compare of the I0 index, because the registers keep the index still from one aclk cycle before the request until the write is done; an RTL assertion in the router checks the two against each other in every cycle in which an access is pending.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Ports
     - Contents
   * - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 1
     - 0: register access, 1: lookup
     - route table
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - 0: scheduler write (byte mask by half), 1: TX engine read
     - calendar, cal0 for links 0 and 1, cal1 for links 2 and 3, 16 bits per entry
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 5
     - 0: write, 1: read
     - store slices 0 to 4, slice k holds entry bits 32k + 31 to 32k

The SRAMs have Liberty only at the typical corner (25 C, 1.8 V), so timing at ss and ff derates their delays by 10% (1.10 on late and 0.90 on early values) and their setup checks by 1.10. Their hold checks keep the Liberty's value (-0.056 ns). Because that value is negative, an early factor of 0.90 would raise the requirement by 6 ps, but the sign-off's constraint check counts every early check derate below 1 as optimistic, so none is applied. The 10% is a margin taken for the corner difference, not a characterized figure, so every setup and hold figure of a path that starts or ends at a macro is an estimate. Read data is valid after the falling edge, so every read port feeds a register placed at its pins, with no logic between. The global placement stage moves each such register beside its data pin, just outside the macro edge, because the macros drive at most 0.0276 pF and leave no room for a long wire.

Floorplan
---------

The outline is fixed at the RTL freeze. 48% of 2.678 mm2 of cells and macros at 1.4:1 gives a core of 5.58 mm2, which on whole sites and rows is 2,794.96 x 1,996.48 um. A margin of 10.12 um at the sides and 10.88 um at the top and bottom, for the pins, gives a die of 2,815.20 x 2,018.24 um (5.68 mm2). A later synthesis moves the utilization, not the outline.

The SRAMs block met1 to met4, which are all the signal layers, so no macro stands inside the standard-cell field between the macro rows. The band between the rows is one field from the local ports to the link pins, and no unit has cells on both sides of a macro. Every macro has pins on all four sides (port 0's address, csb0, web0 and clk0 on the west side, port 1's address and csb1 on the east side, port 0's data on the bottom edge, port 1's data out and clk1 on the top edge), so no two macros touch and every macro has a 60 um channel on each side that faces another macro.

.. list-table::
   :header-rows: 1

   * - Region
     - Place (um)
     - Contents
   * - column (R0)
     - x 52.9 to 532.7, standing on the south write channel
     - the route table, with calendar 1 and calendar 0 above it, 60 um apart. Their write ports face down into the channels between them, their read ports up, and their port 1 address pins east toward the band
   * - south row (R0)
     - slices 3 and 4 from x = 592.9, on the south write channel
     - read ports facing north into the band, write ports facing the 60 um channel along the south edge
   * - north row (MX)
     - slices 0, 1 and 2 from x = 592.9, up to 60 um below the north edge
     - read ports facing south into the band, write ports facing the 60 um channel along the north edge
   * - band
     - from the top of the south row (y = 490.7, 518.3 at the route table) to 1,530.1, the full width east of the column, and the north-west corner above the column
     - the local ingress and egress in the north-west corner, the scheduler beside the calendars' write pins, the ingress arbiter, router and RX framers in the middle, the TX framers toward the east, the store read capture along the rows, and each link's word ports and FIFOs at the east end
   * - south-east
     - east of slice 4 (x 2,019 to 2,805), below the band
     - link 3's word ports and FIFOs

The first floorplan put both calendars in an island in the middle of the band. The island cut the band in two: on the global routes of the first layouts a wire between an RX framer's halves ran about 3.5 mm for 1.4 mm of distance, and setup paths that met at placement missed by 1.5 to 2.8 ns on global routes. Two arrangements without such an island were judged on their global routes, with the clock tree below (run floorplan-1). One put the calendars in the rows (north row S0, S1, S2 and calendar 0, south row S3, S4, the route table and calendar 1), the other is the column. Both routed without a congested routing cell. After repair on the global routes, the rows left core_clk 0.77 ns short on 386 endpoints and the column 0.06 ns short on 11. The column also keeps each unit together (the RX framers between their ports and the arbiter), where the rows split the TX framers on both sides of the scheduler. The column is therefore the floorplan.

Each macro's top edge lies 0.8 um above a multiple of 6.9 um, which routed well on sky130hd, and every macro lies on the site grid. The column's height is 446.46 + 60 + 397.5 + 60 + 397.5 um above the 60 um south channel, so calendar 0 ends at y = 1,442.9 um, below the north row's bottom edge at 1,530.1 um, and the north row starts east of the column, which leaves the north-west corner open to the band. Soft placement blockages keep the placer out of the channels between neighbouring macros, so that their pins stay reachable. Rows are cut 10 um around every macro, and taps are placed every 14 um.

The SerDes words are on the east edge in link order, between y = 20 um and the north row's bottom edge (the north row leaves only a 43 um channel at the east edge), each link's RX and TX pins together with its rx_clk and tx_clk. The local AXI4-Stream ports are on the west edge above the column, toward the digital front end, s_axis_* below m_axis_*. AXI4-Lite, the frame-clock burst, the clocks and the test ports are on the south edge, and scan_in[0] beside the word clock pins. No pins are on the north edge.

The power grid uses met1 rails, met4 vertical straps and met5 horizontal straps. The met5 straps are the block's supply pins, which the chip's straps meet. Each SRAM's vccd1 and vssd1 join the met4 and met5 straps through a macro grid. Signals stay on met1 to met4.

Clock trees
-----------

The core_clk tree is built by the flow's own script, not by the tree builder, whose stock tree gave 6.2 to 6.7 ns of insertion and about 1 ns of skew at ss. At ss a clkinv_16 stage costs about 0.66 ns per pF of load and a clkbuf_16 stage about 1.03 ns per pF, while 1 mm of met3 or met4 adds only about 17 ps of its own RC, so the delay of a stage is set by the load that its driver sees, and the slew that it passes on sets much of the next stage's delay.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Place
     - Path through the slowest node, at ss on route-12
     - Earliest path, at ss on route-12
   * - root mux
     - the mux2_8 of ``rp3_clock_root``
     - beside the core_clk pin
     - 0.41 ns with the port
     - 0.41 ns
   * - trunk
     - one clkinv_16
     - beside the root mux
     - 0.28 ns
     - 0.28 ns
   * - tree levels 1 to 4
     - 1, 2, 4 and 8 clkinv_16, doubled where their loads spread
     - each node midway between its children
     - 0.44, 0.45, 0.61 and 0.44 ns
     - 0.44, 0.41, 0.40 and 0.37 ns
   * - taps
     - 32 clkinv_16, four to each level 4 node, doubled where their cells spread (40 on route-12's placement)
     - at the centroid of the tap's branch cells
     - 0.32 ns
     - 0.32 ns
   * - branch
     - each clock gate or gate clone (sdlclkp_4), or a clkbuf_8 for up to three ungated leaves within 400 um
     - the gate or clone at its leaf, the buffer at the centroid of its leaves
     - 0.52 ns (clkbuf_8)
     - 0.38 ns (clkbuf_8)
   * - leaf
     - a clkbuf_16 for at most 24 clock pins within 350 um (half perimeter)
     - at the centroid of its pins
     - 0.40 ns
     - 0.33 ns
   * - total
     -
     -
     - 3.87 ns
     - 3.34 ns

The two paths in the table are the late clock arrivals at ``u_scheduler.read_row[0]`` and ``g_link[0].u_tx_framer.delivery_data[57]``, read from the sign-off's parasitics of route-12 at ss. The first passes the level 3 node ``core_tree_1275``, which drives four level 4 inverters over 1,292 um (half perimeter) and 0.70 pF, with 0.67 ns of slew. That node costs 0.61 ns where its siblings cost about 0.40 ns, and its slew slows the next level too. The SRAM clock pin ``u_scheduler.u_calendar0.u_macro/clk1`` hangs below the same node, and with a level 4 inverter at 0.71 ns it is the latest pin of the clock report (4.21 ns). The earliest clock pins are the registers under leaves that drive a few pins, such as ``g_link[0].u_tx_framer.entry_data[361]`` at 2.88 ns.

The ungated registers and the SRAM clock pins are grouped into leaves by halving them by count, each time across the longer side of their bounding box, until each group has at most 24 pins within 350 um. Every three ungated leaves hang on a clkbuf_8 in a gate's place, so that gated and ungated registers see the same stages. Each clock gate is swapped to sdlclkp_4 and moved to its first leaf, and a gate with more leaves is cloned, one sdlclkp_4 with the same enable and test enable at each further leaf, because a gate is slower than a clock buffer into several leaves (0.95 ns into three at ss). The branch cells are halved by count four times, and each half of the last level once more, which gives 32 groups. A group whose cells spread over more than 900 um gets two taps or more, and a last-level node with more than four taps, or with taps over more than 1,200 um, is doubled in the same way, each copy driving the half of the loads around it. The doubling keeps the inverter count and holds the slew of those nets near the 0.5 ns limit at ss, where the sparse corners of the core had taps at 0.57 ns and last-level nodes at 0.60 ns (run cts-6). A doubled cell drives less than its siblings, so its registers arrive early, and on route-12's placement the tree stage reads core_clk 2.94 to 3.66 ns at ss against 3.12 to 3.65 ns without doubling. With the trunk, the path from the root mux to a branch cell passes six inverters, an even count.

The plan's budget by stages was about 3.3 ns at ss. On route-10, whose tree had a mux2_4 root, 16 taps and clkbuf_4 branch buffers, the taps drove up to 0.87 pF of wire and passed slews of up to 0.84 ns, which made both the tap and the branch stage slow, and the clock report on its global routes read core_clk 3.23 to 4.11 ns at ss. The mux2_8, the four taps to a node and the clkbuf_8 were chosen from those figures, and on the same placement they give 3.13 to 3.96 ns on the global routes (run cts-5, trial cts-5c). On route-12 the earliest path is near that budget, and the path through the slowest node is 0.5 ns over it, mostly at that node and the level below it. Both miss the 3.5 ns and 0.5 ns targets.

The aclk divider is clocked from the root mux's net, ahead of the trunk, through a clkbuf_2 that keeps its clock pin within the 150 ps limit at tt. Its register (sdfrtp_4), its feedback inverter and its root mux (mux2_8) stand beside the core_clk root mux. The aclk registers hang on leaves of at most 24 pins within 350 um, the leaves on two levels of clkbuf_16 branches (at most four leaves within 500 um, then at most three branches within 1,000 um), and a clkbuf_16 at the centroid of those branches and the aclk port's buffer drives them. One clkbuf_16 into ten leaves over 1,208 um had passed 0.62 ns of slew at ss. The clock tree stage adds delay cells after the aclk mux one at a time while aclk leads core_clk's mean by more than 0.1 ns. Each step is measured in a session with the slow corner alone, because with both corners loaded OpenSTA mixes them in a generated clock's latency: on route-9's tree the two-corner table put aclk near core_clk while one corner alone put it 1.7 ns late. On route-12's placement, measured that way, aclk arrives 0.34 ns after core_clk's mean, inside core_clk's range, and needs no delay cell (run cts-6). Clocked from the top node with two branch levels it arrived 0.61 ns after the mean.

Each TX word clock is built the same way below its test mux, with leaves and two levels of branches, and a clkbuf_16 beside the mux drives the branches and the tx_clk port's buffer. With the leaves on that buffer alone, it passed 0.70 ns of slew at ss into 15 leaves over 1,302 um. The TX reference roots get no tree, but a clkbuf_16 leaf at the TX clock muxes on each root's buffer, since the buffer beside each root's pin drove the 24 loads of the four muxes at 301 ps of clock-pin slew at tt in route-10's sign-off run. The tree builder builds only the RX word clock trees, below their root muxes, each root mux placed beside its pin and driving its tree through a clkbuf_16. On route-9's placement the TX word clocks then arrived at 3.37 to 3.58 ns at ss, against 4.18 to 4.88 ns with the tree builder's trees, with spreads of 0.47 to 0.56 ns whose latest pins are scan lockup latches (run cts-4). With the branch levels and the reference leaves, the tree stage's table reads 2.68 to 3.36 ns on route-12's placement (run cts-6). Clock nets are routed on met3 and met4 with the default rule. Double spacing is not used, because with a non-default rule on a clock net the global router dropped the rule under congestion and started 30 more rounds of overflow removal one net at a time, and the antenna repair stopped on such nets (GRT-0183).

Useful skew is added after routing only within the tree's own spread: the ECO stage delays a clock gate whose registers miss setup, but never past the latest core_clk register.

Scan and clock gating
---------------------

Every register is on one of eight scan chains of about equal length. Chains are ordered by placement within each clock domain, with a lockup latch where a chain crosses from one clock tree to another, and no chain ends on the first stage of a synchronizer. Clock gates are sky130_fd_sc_hd__sdlclkp behind a wrapper, with the test enable on scan_en. They are instantiated in the RTL for the bitmap groups, the holding registers of the store and the calendar, and the counters.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at ss, 10.85 ns
   * - SRAM read
     - the falling edge at 5.43 ns, then about 0.55 ns clock to data with derate, which leaves about 4 ns for the wire to the capture register
   * - search loop
     - about 6.8 ns of logic at W = 16 (less at W = 8), plus 0.87 ns clock to output of a scan flop, 0.5 ns of OCV, setup and 0.33 ns of uncertainty
   * - uncertainty and scan
     - 0.33 ns setup uncertainty, 0.18 ns for the scan mux, 5% OCV
   * - ingress to calendar
     - 5 cycles, limit 6

The word rates follow from the link format. At R4 a link carries 307.2 MB/s, so 76.8 M words/s, 768,000 words or 7,680 message groups per 10 ms frame, and 21 x 7,680 x 100 = 16.128 M messages/s. Four links give 64.512 M messages/s, 0.70 of the core cycles. A slot is 4.75 words, 5.7 core cycles at R4, and the 256-slot calendar turns in 15.9 us.

Cell count and search window
----------------------------

The search window was to be set within 8 to 32 slots after the first synthesis, to come nearest the planned 38,000 cells with timing met. The window moves the count very little, because the bitmap is the same size at every window and only the selects grow:

.. list-table::
   :header-rows: 1

   * - Window W
     - Cells after synthesis
     - Cell area (um2)
   * - 8
     - 61,064
     - 2,635,320
   * - 16
     - 61,183
     - 2,636,020
   * - 32
     - 62,553
     - 2,642,106

W = 8 comes nearest, so the window is 8 slots and the delay cap 108 slots. The counts come from the ORFS synthesis of the run recorded in the runs folder (window trial). Synthesis maps for delay at the slow corner, which gives more and smaller cells than an area mapping. Of the count, 14,407 are flip-flops, 4,608 of them in the eight word FIFOs.

RTL freeze
----------

The RTL and the testbench are frozen at commit e259c13, the last change to rtl/ (the RX framer's stall is registered off the type compare, from the placed timing of run place-3). At that commit the testbench covers 99.8% of the RTL's lines and 99.1% of its branches in the sign-off's coverage check, with no exclusion, and CI runs that check from then on. Every later change to the RTL must give its reason from a report, a review or a failing test, in the commit and in the run record that found it.

Changes to the RTL after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Each TX framer registers its link's store read data before its queue (``delivery_data``, ``delivery_valid``), loaded only by its own link's reads
     - The global routes of runs grt-5 and grt-6 missed setup by 2.7 to 4 ns on the TX framers' control paths, whose entry registers the placement spread towards the five store slices (record grt-5, section "What limits the global routes")
   * - Each RX framer holds a cut that completes while its message register is still offered in a spare message register, and stalls only when the spare is full, so that its stall depends on its own registers and not on the arbiter's answer
     - The global route of run grt-7 missed setup by 2.11 ns (1.42 ns after repair) on the RX framers' paths from the framer through the arbiter, 1.5 mm west, and back to every framer enable (record place-8)
