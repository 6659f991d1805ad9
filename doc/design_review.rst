Design review
=============

The plan was reviewed before design work against the requirements, by reviewers who had no part in it, working concrete cases through it. A second set of cases was later read against the plan. Each row below is a fault that was shown with a failing case, the fix that went into the plan, and the test or run that covers it. Where the cover is still to be built or run, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The TX engine checked slots two ahead of the framer and the target was the slot count plus the delay. A delay-zero message entering one cycle after the engine moved on was placed in a slot already checked and left one calendar turn (15.9 us at R4) late. A set and a clear could also meet on one bit.
     - critical
     - Slots are counted at the calendar reader. The arrival slot is A = e + 2, with e sampled at I0 and carried down the pipeline. The engine enters a slot at most every 4 cycles, so slot e + 2 is checked after the I3 set and its calendar row is read after the I4 write. The gap was 5 cycles until the engine stopped waiting for its store read grant, which a sustained full load needs.
     - Testbench run slots (delay 0 and 1 at every arrival phase, idle and loaded link) and the sustained run. Cycle-level Murphi model, whose engine follows the RTL (4-cycle gap, entry on the calendar answer, held store read with its own pointer register, the store's read round robin), with port-1 ties left free, so it covers the alternating meetings too; every configuration gives its expected result, with TX resets and liveness checked at 2 pointers only (model README). RTL assertion against a set and a clear of one bit in one cycle.
   * - R2
     - Delay registers up to 239 slots let four R4 links at delay 200 hold about 804 pointers against 512, so links lost messages because of other links.
     - high
     - Delay registers saturate at 116 - W (100 at W = 16, 108 at the W = 8 chosen after synthesis). Four links, the local queue and the pipelines then need at most 509 pointers.
     - Testbench run slots (four R4 links at the largest delay, sustained, no drop) and the register check that a larger write reads back the cap.
   * - R3
     - A calendar row read on port 1 for one link while port 0 writes the other link's half of the same row. The macro does not define a read and a write of one row at one edge. The route table has the same case for a register write against a lookup.
     - medium
     - A port 1 calendar read is held one cycle when its row equals the port 0 row of that cycle. A route table write waits for a cycle without a lookup of its index.
     - RTL assertions on both macros, a hold count for the calendar, and mixed-rate traffic in the testbench that makes such meetings happen.
   * - R4
     - A throughput figure counted store writes only, so it read about 92 per us while a framer dropped messages.
     - medium
     - Three figures: messages sent on the TX ports (at least 64.5 per us), store writes and store reads (at least 90 per us each). The workload fails if a drop counter moves in the window.
     - Testbench run workload and the sign-off goals on the three figures.
   * - R5
     - A TX reset between an engine's calendar read and its store read lost that pointer, and messages routed to the link during the walk survived it.
     - medium-high
     - Bits are cleared only at pointer release. While the reset bit is set, I2 discards and counts messages for the link. The walk starts once I2 to I4 hold none for it, and the bit reads back done after the walk.
     - Testbench run resets (TX reset at every phase of a slot, then full traffic with no drop). Message-level and cycle-level Murphi models.
   * - R6
     - rx_rst_n in mid-count made the round-trip toggle look like an edge, or lost the returned marker. A rate switch in mid-count mixed word periods.
     - medium
     - The TX-side synchronizer and counter are cleared by a synchronized rx_rst_n and by the TX reset. A figure is valid only with both markers seen out of reset at one rate.
     - Testbench run loopback at R4 and R2, with rx_rst_n and a rate switch during a measurement.
   * - R7
     - A 250 um east strip held about 18,000 cells at 60% before buffers while the rest of the core averaged 17%.
     - serious
     - East strip widened to about 360 um. The framers' message registers may sit at the east end of the central band. The floorplan check holds a local density limit there.
     - Placement run with density by region in runs/, and the project's floorplan check.
   * - R8
     - Bitmap clock-gate enables from the search result needed 11.2 ns at W = 32. A rotate, add and decode loop took about 10.5 ns at any W.
     - serious
     - The loop is a predecoded datapath with a window registered in I2. Gate enables come from the registered target and link and from releases, never from the search result.
     - Placed timing of the loop at the slow corner in runs/, and trial synthesis at W = 8, 16 and 32.
   * - R9
     - Port 1 address pins lie on the bottom edge and east side of the macros, not on the top, so read addresses would detour 400 to 800 um.
     - moderate
     - Pin sides are read from the LEFs per pin group. Read-address registers are placed at those pins with tracks kept free in the east gaps.
     - Floorplan script and the project's floorplan check, and the placement run.
   * - R10
     - The aclk divider as an ordinary core_clk sink put aclk leaves about 2.5 ns after core_clk leaves, which costs hold buffers on every core-to-aclk bit.
     - moderate
     - The divider is clocked from the core_clk root, and aclk and core_clk sinks form one skew group with leaves within 0.5 ns.
     - Clock tree run with the project's insertion and skew report for core_clk and aclk together, and the hold buffer count.
   * - R11
     - The unit table summed wrongly and the free list needs about 4,400 cells, not 2,800.
     - low
     - Store planned at 4,700 cells, about 39,700 in total before scan and buffers. The window is set after the first synthesis.
     - First synthesis cell count by unit in runs/.
   * - S1
     - A TX reset walk release, a discard release and a store read release meet in one cycle, but the free list takes two. About 14 pointers leak per reset, and after eight resets the store runs out.
     - high
     - The walk has the lowest release priority and holds its pointer and bit until port A or port B is free.
     - Message-level and cycle-level Murphi models with all three releases together. Testbench run resets (eight TX resets under full load, then full traffic with no drop). RTL assertion that at most two releases happen in a cycle.
   * - S2
     - rx_rst_n reset the core_clk framer asynchronously, so a link's valid could fall inside the arbiter's setup window, mixing two links' messages in I0 and leaking a pointer.
     - high
     - Only the rx_clk registers are reset asynchronously. rx_rst_n is synchronized into core_clk on both edges and resets the framer and the FIFO read side synchronously.
     - Testbench run resets (rx_rst_n edges swept across a core cycle under traffic on every link, no message lost on other links) and the crossing check.
   * - S3
     - A route table write that waits only one cycle can meet the next lookup of the same index. Comparing every cycle can starve the write while s_axis sends one address every cycle.
     - medium
     - The write is compared with the lookup in every cycle, and local grants are held back while it waits, so a free cycle comes within six cycles.
     - Testbench run route (a write against a same-index lookup, and against a steady local stream of one address). RTL assertion on the route table.
   * - S4
     - The route table holds random contents after power-up, and rst_n cannot clear it, so link traffic was forwarded on arbitrary links before software had filled the table.
     - high
     - CTRL.FORWARD_ENABLE resets to 0. Until it is set, every message is discarded and counted. The interface specification states the start-up order.
     - Testbench run route (random table, traffic before the enable, nothing forwarded), and gate-level runs from random start states.
   * - P1
     - The plan gave the delay cap as 115 - W and as 100 slots at W = 16. The formula gives 99, while the count of 117 pointers per link, and so the 509 of 512 store entries, rests on 100.
     - low
     - The cap is 116 - W, which is 100 at W = 16 and keeps the pointer count of the plan. With the window set to 8 after synthesis, the cap is 108.
     - Testbench run slots (a write above the cap reads back the cap, and four R4 links at the cap drop nothing).
   * - P2
     - The least latency at delay 0 was derived as 37.7 words at R4 (the register value of 48 minus 10.3), but the testbench saw 35.53 words after a block reset. The derivation left out about 1.2 words of the FIFO crossings and the TX FIFO's level after its first fill.
     - low
     - The interface specification bounds the latency from below at the register value minus 13 words. The upper bound, which the hop budget uses, is unchanged.
     - Testbench runs resets and slots, which check every message's latency against both bounds. On the RTL of commit 71d030b the run resets read 35.88 words at the least, and the specification's section on the through-delay derives 35.83 words.

Floorplan and clock tree revision
---------------------------------

The first layouts showed wires detouring round the calendar island and a stock clock tree at 6.5 ns of insertion, so the floorplan and the clock tree were revised, and the revision was read against the requirements by one reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A trunk and H-tree of clkbuf_16 with a gate in place of one level adds up to about 3.85 ns at ss, and 4.1 to 4.3 ns with the leaf driver of C2, against 3.5 ns. Wider wire does not help, since 1 mm of met3 or met4 has about 17 ps of its own RC and the driver's resistance into the load sets the delay.
     - critical
     - The trunk and the tree to the taps are clkinv_16 stages in an even count, with a stage budget written down and checked against a tree run.
     - Trials fp-rows and fp-column (run floorplan-1) and the clock tree run cts-4, with the clock report at ss and ff and the measured stages against the budget.
   * - C2
     - A clock gate driving its registers directly misses the 150 ps clock-pin slew limit at tt: sdlclkp_4 reaches it at about 0.047 pF, and a 16-register group is about 0.054 pF.
     - serious
     - A leaf driver (clkbuf_16) after each gate for every 24 registers, and a buffer in the gate's place on ungated branches.
     - The sign-off's clocks check and the clock report on the routed layout. Not yet run on a routed layout of the revised tree.
   * - C3
     - A column of both calendars and the route table does not fit between two rows of store slices, and at the west edge it leaves the local ports about 210 um of edge for 326 wires that need about 222 um of met3.
     - serious
     - The column stands at the west end of the south row, the north row moves east to start beside it, and the local pins sit on the west edge above the column, where about 555 um of edge is free.
     - Trial fp-column (run floorplan-1): no congested routing cell at the west end or elsewhere after global routing.
   * - C4
     - Both calendars hung below the middle north slice either overhang it by about 148 um on each side or fill about 76% of the band's height.
     - serious
     - Arrangement dropped.
     - None needed.
   * - C5
     - Port 0's address, csb0, web0 and clk0 lie on each macro's west side, so every macro has pins on all four sides and no two macros can touch.
     - low
     - A 60 um channel on each side of a macro that faces another macro, kept free by soft blockages.
     - The floorplan script and the project's floorplan check (60 um spacing, with its bad case).


Review of the floorplan and clock tree as scripted
--------------------------------------------------

The chosen floorplan and core_clk tree, as the floorplan and clock tree scripts build them, were then reviewed by one reviewer with only the requirements, the specification and those scripts. The rows below are the faults shown, with the state of each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A clock gate with more than one leaf drives them through a clkbuf_16 beside it, so its registers see one stage more than the ungated ones: about 0.85 ns for gate and buffer against 0.48 to 0.53 ns for a clkbuf_4 branch, which puts them 0.3 to 0.5 ns late and over 3.5 ns.
     - serious
     - A clone of the gate (sdlclkp_4, same enable and test enable) for every leaf, placed at the leaf and hung on a tap like any other branch cell, in place of the buffer. The sign-off's equivalence check proves clock gates as enables, so the clones need no setting there.
     - Run cts-4 (with the clones, core_clk 3.19 to 3.92 ns and 0.73 ns of skew at ss on placement parasitics, from 1.07 ns), and the sign-off's clocks check and the clock report on the routed layout, not yet run.
   * - D2
     - SRAM clock pins with no register within 400 um become one-pin leaves under a one-leaf branch buffer and arrive 0.2 to 0.35 ns early, and the level-2 node that takes the spread gates and the aclk divider's register slows its whole quarter by about 0.07 ns. With D1 the spread is 0.5 to 0.7 ns before wire spread and OCV.
     - serious
     - D1's clones remove the spread gates from the level-2 nodes. The early SRAM pins are to be given a branch of matched delay.
     - Run cts-4 and the sign-off's skew on the routed layout. The SRAM pins' branch is not yet changed. On route-9's global routes the clock report found the SRAM clock pins late rather than early: slice 0's clk0 is core_clk's latest pin at ss (4.11 ns, the latest register 3.95 ns).
   * - D3
     - The region buffers of a spread gate stand beside the gate and drive the whole run to their regions, 0.38 ns at 0.3 mm and 0.94 ns at 2.8 mm, so the spread gate's regions arrive from 0.3 ns early to 0.5 ns late.
     - moderate
     - D1's clones, one for each leaf, placed at the leaf, replace the region buffers and the hanging two levels higher.
     - Run cts-4 (version 3).
   * - D4
     - aclk comes out late (toggle clock to output 0.69 ns, root mux into all aclk leaves, then the leaf), about 0.1 to 0.5 ns after core_clk, while the balance step of the clock tree stage only delays aclk when it leads, measures 16 registers, and sizes its delay cells on the first cell's load.
     - serious
     - The divider is clocked from the top node, a clkbuf_16 beside its root mux drives the aclk leaves and port buffer (the mux2_4 took 1.70 ns into them), and delay cells after the root mux are added one at a time while aclk leads, each step measured on all aclk registers in a session with the slow corner alone, since with both corners loaded a generated clock's latency mixes them. A node one level higher than before, as proposed, is not usable, because its output is the inverted clock.
     - Run cts-4: measured with one corner, aclk went from about 1.7 ns late (the tree as built for route-9) to 0.05 ns after core_clk's mean on route-9's placement. The clock report's aclk and core_clk group on a routed layout of the current flow is not yet run.
   * - D5
     - The route table's and calendar 1's read data pins open into soft-blocked channels of the column, 138 to 345 um from the nearest placeable rows, so 39 of their 40 read capture registers are too far for the macros' 0.0276 pF output limit, and the rule of a register at the pins cannot hold.
     - moderate
     - The global placement stage places every SRAM read capture register beside its data pin, outside the macro edge, in the channel rows where the column's channels are (198 registers, 5 of them with a buffer between that moves along). Not yet built into a routed layout.
     - The sign-off's electrical check (capacitance at every SRAM output) on a routed layout of the current flow, not yet run.
   * - D6
     - A clock gate on aclk, or a gate behind another gate, would get no tree, since the script hangs only register clock pins under the aclk leaves and the tree builder is not given the aclk net.
     - low
     - The design has no such gate: the clock tree stage counts 99 gates, all on core_clk's root, and the aclk net's loads are register clock pins. The tree script stops with an error if one appears.
     - The clock tree stage's log (gate count) and the script's error, which stopped the tree on route-9's placement once a register file clock gate had been moved onto aclk by hand, in a scratch session.
   * - D7
     - At ss the TX clock mux path's rise and fall differ by 0.2 ns (mux2_4 A0 to X 0.40 ns rise, 0.61 ns fall), and the trees add 0.3 to 0.5 ns of duty-cycle distortion, so the low phase at a register may be about 6.0 to 6.2 ns, under the 6.51 ns that the rate switch promises at the mux output.
     - low
     - The promise stands at the mux output, where the testbench's rate-switch run checks it on the RTL and the gate-level netlist. The sign-off's pulse-width check covers the registers' clock pins.
     - Testbench run rate_switch, and the sign-off's slack check (pulse width).

Review of clock tree v5
-----------------------

Clock tree v5 (run cts-6) changed the tree's structure for the slew limits: doubled taps and last-level nodes, two levels of branch buffers in the TX word and aclk trees, a leaf at the TX clock muxes on each TX reference root, and the aclk divider clocked from the root mux through a clkbuf_2. One reviewer with only the requirements and the specification worked cases through it. Covers marked route-12 refer to its sign-off run signoff-12 and the project's checks on its layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - core_clk misses both targets at the tree stage already (2.94 to 3.66 ns at ss, 0.72 ns of spread, against 3.12 to 3.65 ns without doubling): a doubled copy drives half the load, so its registers arrive early, and only the early end moved.
     - critical
     - Size each doubled copy to its load, or split groups by load, so that copies match their siblings within about 0.1 ns. Not done; the core_clk targets stand missed after three attempts (cts-4, cts-5, cts-7).
     - Clock report on route-12: core_clk 2.88 to 4.21 ns at ss, missed, in ``signoff/pending``.
   * - V2
     - The aclk and core_clk group is balanced on means, not checked on its earliest and latest leaf; aclk trails core_clk's mean by 0.34 ns, and a second branch level with one child only adds delay. Hold from core_clk into aclk then needs about 1 ns.
     - serious
     - Take out a branch level with one child, and balance aclk in both directions. Not done.
     - The clock report's aclk and core_clk group (earliest and latest leaf) on route-12: 1.33 ns at ss, missed. Hold met in every mode and corner in signoff-12.
   * - V3
     - The divider register is clocked about 2.5 ns ahead of the core_clk leaves and sits in a scan chain among core_clk registers, so its successor's shift path is short of hold by 1 to 2 ns unless delay is added.
     - moderate
     - Its scan successor hangs on a buffered branch of its own, on which hold repair adds delay, and the sign-off holds the register apart by a written offset.
     - scan_shift hold met at every corner in signoff-12 (least +0.024 ns); scan shift simulation through every chain on route-12.
   * - V4
     - Doubling is decided by spread and count, not by load, so the 0.5 ns slew limit at ss is not shown to be met: a clkinv_16 reaches 0.5 ns near 0.52 pF however its loads are spread.
     - moderate
     - Decide doubling by the estimated load. Not done.
     - signoff-12's electrical check: 5 tree cell inputs over 0.5 ns at ss (0.821 ns on one last-level node's net), open.
   * - V5
     - The TX word clocks' spread is not shown per clock or per rate, and the scan lockup latches were the latest pins before.
     - moderate
     - Report each TX word clock at both rates. The chain order is unchanged.
     - Clock report on route-12 per clock in func_r4 and func_r2: spreads 0.68 to 0.89 ns at ss, latest 4.03 ns, missed.
   * - V6
     - With both corners loaded, OpenSTA mixes a generated clock's latency between corners, by more than the skew target.
     - moderate
     - The clock report and the sign-off time one corner per session; the tree stage measures aclk with the slow corner alone.
     - Clock report and signoff-12 (one corner per session).
   * - V7
     - The specification's stage table still gives route-10's cells and the lowest figure of each stage, which sum to 3.29 ns, while the highest sum to about 4.2 ns.
     - low
     - The table is restated per stage from route-12's sign-off parasitics at ss, on the path through the slowest node (3.87 ns) and on the earliest path (3.34 ns).
     - Specification, section Clock trees (signoff-12's parasitics of route-12).

Review of the egress and local ingress repairs
----------------------------------------------

After release 1.0 the egress changed: the TX framer queue holds four slots, a TX engine enters its next slot on the previous slot's calendar answer at most every four cycles and holds that slot's store read until it is granted, and THROUGH_DELAY_R4 and THROUGH_DELAY_R2 were derived again (53 and 51 words). s_axis_tready now follows the local queue's level for the next cycle, and local messages are no longer held at the arbiter for the queue. One reviewer with only the requirements and the specification worked cases through the change, and read the RTL of the TX engine, the TX framer, the local ingress and egress and the ingress arbiter only to confirm a case. Row E1 changed the scheduler's calendar arbitration, and the other rows changed documents only. Row E6 came from reading the top level and the local ingress against an item that the reviewer had left unchecked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The 16 cycles of lead at R4 count from the framer's word, but an entry also waits for the previous slot's calendar answer. Group slots 10 to 13 of one R4 link each wait two cycles at the calendar port (a lost meeting, then a row hold), and slot 13's store read waits three: its data is usable one cycle after the TX word FIFO could take the word, so the framer waits and the FIFO drops a word. With two-cycle waits on every slot the engine takes six cycles a slot against 5.7 and falls further behind.
     - moderate
     - The arbitration gave a meeting to the link not granted last, and the loser is granted next, so one link could lose every meeting. A meeting now goes to the link that lost the last one (commit 53f086d), so no link waits two cycles on two slots in a row, and the reviewer's cycle model of one engine and its framer found no sequence without two such waits in a row that makes the framer wait. A row hold needs the other link to place a message in the row being read, in that same cycle, and no link places a message in a slot that its own engine has checked. Two links at one rate whose slot counts agree, as after a common reset, therefore meet at every slot but are never held. After a TX reset of one of them the counts can differ, and then a hold is possible. The specification's Egress and Where requests meet sections state the rule.
     - Sustained runs at LINK_RATE 1111, 0000, 1001, 0110 and 0011 before and after the change (runs sustain-1 and sustain-2, 4 and 20 ms, TX reset walks on link 1): no group broken, no latency out of bounds. ``make ci`` and ``make signoff`` run the sustained run at 1001 and at 1111. No test constructs the sequence, so none fails on the commit before the change, and the margin rests on the cycle model, not on a proof.
   * - E2
     - The least through-delay, 40 T + 2 C (41.67 words at R4), assumes the entry at the framer's word. One two-cycle entry wait at R4 takes a delay-zero message to 40.00 words, the interface's bound, and five in a row to 39.17 words. The testbench's bound of the register value less 14 words passes that.
     - moderate
     - With meetings alternating (row E1), two-cycle waits do not follow one another. The specification's Through-delay section states the wait and the 40.00 words. The interface's bound stays at the register value less 13 words, so a latency under it would be a fault of the block.
     - Runs sustain-1 and sustain-2: least 11.75 words below THROUGH_DELAY_R4 (41.25 words), 1.25 words above the interface's bound, 0.42 words under the derived least, for a cause that the bench does not show.
   * - E3
     - The pointer count of 117 a link leaves out the engine's own pointers: the slot it has entered, the previous slot while its read is held, and the one before while its data is captured. Four links at 119 or 120, the local queue of 32 and I0 to I3 need 512 or more, so the statement that the store cannot fill does not hold.
     - moderate
     - The specification and the interface state the count and the condition under which the store can run out (every link's slots full up to its largest window and the local queue full at once), and what then happens (a link message dropped and counted in RX_DROP, a local message waiting at the ingress). The reviewer's fix, a delay cap of 113 - W, would change the DELAY range, and was not taken.
     - None built: no test fills every link's slots and the local queue at once. Open.
   * - E4
     - A link message routed to destination 4 can enter the local queue ahead of four local messages already on their way, so the fifth local transfer, taken while the queue held 27, finds the queue full and is discarded.
     - low
     - The interface's Local messages paragraph says that a steady local stream is not dropped as long as no link message is routed to destination 4 meanwhile. No threshold can cover link traffic, which is not flow controlled.
     - Registers run, local cases (s_axis alone into a stalled m_axis, no drop). The mixed case has no test.
   * - E5
     - The Through-delay section gave the range over the twelve runs and a sustained run's range outside it, without saying that the sustained run is not one of the twelve.
     - low
     - The section says so, and gives the sustained runs of run sustain-1.
     - Specification, section Through-delay.
   * - E6
     - The interface said that s_axis_tready is low while no store pointer is free or a route table write waits. The RTL holds local grants then, and s_axis_tready falls only once the two-entry buffer of the local ingress is full, so two more transfers can be taken. They wait and are not lost.
     - low
     - The interface says what the RTL does.
     - No test exhausts the free list or checks s_axis_tready during a route table write wait.
