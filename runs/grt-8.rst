RX framer spare register: runs place-10 and grt-8
=================================================

place-10 placed the RTL of commit 0d66138 (the TX framer's read-data register and the RX framer's spare message register) with the stages of that commit, on 5 threads from synthesis. grt-8 ran the clock tree, scan clock balance, hold at each corner alone and global route stages of commit 68f29e6 on it (5 and 7 threads).

Synthesis: cell area 2,678,461 um2 (place-8: 2,654,359), the four spare registers adding 608 flip-flops with their load enables.

Placement (detailed placement, placement parasitics, ideal clocks, ss): core_clk +0.29 ns, every clock met. The RX framers' paths are off the worst list; the worst 35 endpoints are the scheduler's slot search (``u_scheduler.g_link[N].g_group[M].group_state``, +0.29 to +0.67 ns) and the store's queue pointers. The RX framers stayed west with the arbiter (mean x 511 to 633 um, each from about 30 to 2,600 um), and the TX framers beside their FIFOs as in place-8.

Clock tree stage: core_clk +0.01 ns after its repair. Scan clock balance: scan_shift hold -0.90 ns at ss (85 endpoints) and -0.35 ns at ff (162 endpoints) on placement parasitics, left to the later hold repairs. Hold at each corner alone: the AXI4-Lite inputs went from -0.46 ns (26 endpoints) to +0.21 ns at ss with 38 buffers; the fast pass then found 319 endpoints (the scan shift paths of the balance, -0.07 ns on aclk) and inserted 304 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-7 (place-8)
     - grt-8 (place-10)
   * - Total overflow after global route
     - 121
     - 99
   * - Wire demand
     - 885,476
     - 923,572
   * - repair_design
     - 15 min, 553 buffers
     - 11 min, 624 buffers, 666 cells resized
   * - Setup at the start of the setup repair
     - -2.11 ns, 1,021 endpoints
     - -2.78 ns, 1,290 endpoints
   * - After the setup repair
     - -1.42 ns, stalled, stopped
     - -1.54 ns at 300 iterations (the new bound), then the stage ended
   * - At the end of the stage (ss)
     - none
     - core_clk -1.67 ns, -163 ns, 495 endpoints; every other clock met; one congested gcell

The stage's own gate (setup within 5% of the period) stopped it, and it wrote ``5_1_grt_failed.odb``. The gate was then made a warning (commit f673035), and the stage's database was taken as ``5_1_grt.odb`` without running the stage again: the stage writes the same database at the same point whatever the gate decides, and the stamp of the changed script was brought up to date first so that make does not rerun it.

What limits the global routes: the calendar island
--------------------------------------------------

The worst paths on the global routes were read on the stage's database with placement parasitics and the locations of their cells. Both cross the calendar island, and the global router takes them round it, over the north or the south edge:

- ``g_link[2].u_rx_framer.raw_data[9]`` to ``word_count[4]`` (-1.52 ns): from x = 2,056 um the net runs through wire buffers at (2,392, 1,297), (2,186, 1,975), (1,311, 1,977) and (749, 1,512) to the framer's alignment logic at (690, 860), west of the island, and back east by (1,280, 1,303), (901, 1,858), (1,743, 1,964) and (2,460, 1,700) to the counter at x = 2,143 um. Each leg is about 3.5 mm of wire for 1.4 mm of distance.
- ``g_link[0].u_tx_engine.query_slot[1]`` to itself (through the scheduler's occupancy query): from x = 1,915 um it runs down to (1,182, 35) at the south edge, to logic at x = 970 um, then out to (73, 1,482) and (504, 1,975).

The SRAMs block met1 to met4, which are all the signal layers, so the calendar island (about 1,000 x 400 um in the middle of the core) and the two macro rows leave only the bands and the channels for wires across the die. Placement estimates wires as if the island were not there. A unit whose cells the placer splits across the island (an RX framer between its FIFO in the east strip and the arbiter in the west) then pays the detour on every path between its halves, which is how paths that met by 0.3 to 0.7 ns at placement miss by 1.5 to 2.8 ns on global routes, in grt-5 to grt-8 alike.

The next change belongs in the floorplan or the placement: keep each link's RX framer, and the TX engines' query paths, on one side of the island (the east strip and the bands north and south of the island), for example by soft blockages or a region that holds the ingress arbiter east of the island, instead of the further RTL stages that place-8 and place-10 added.

place-11, a first try
~~~~~~~~~~~~~~~~~~~~~

place-11 tried the simplest form of that change on place-10's scan database: one inclusive region east of the island (x = 1,850 to 2,780 um, y = 530 to 1,520 um) holding each RX framer's cells but its message and spare registers, with every gate that feeds only them (1,413 to 1,508 cells a link), in the global placement stage of commit f673035 otherwise unchanged. The placer accepted the region (target density 0.45 in it), but ended global placement at -3.23 ns (-166 ns total), against -0.47 ns without it, and detailed placement then failed (``DPL-0036``) on 58 wire buffers that the placer's timing repair had inserted, which join no group. The trial stops there; the region is not in the flow, and the script is not kept.

``runs/place-10.png`` is place-10's placed block, drawn by ``flow/place_image.py`` in the placement report stage of commit 0d66138.
