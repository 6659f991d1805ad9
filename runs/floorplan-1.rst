Run floorplan-1: two macro arrangements at global route
=======================================================

The calendar island of the first floorplan blocked every signal layer in the middle of the band, and on the global routes of grt-8 wires between an RX framer's halves ran about 3.5 mm for 1.4 mm of distance. This run judges two arrangements without an island, each scripted in ``flow/floorplan.tcl`` of commit 582879b (``FLOORPLAN_ARRANGEMENT=rows`` and ``column``), with the designed core_clk tree of the same commit, from one synthesis of the RTL at that commit.

- fp-rows: north row S0, S1, S2 and calendar 0 (MX) across the core, south row S3, S4, the route table and calendar 1 (R0) from the west edge.
- fp-column: the route table, calendar 1 and calendar 0 in a column at the west end of the south row, S3 and S4 east of it, and the north row S0 to S2 moved east to start beside the column.

Both ran through placement, the clock tree, scan clock balance, the hold stages and global routing with repair, on 4 threads each (the flow pins 8 and 10), side by side. The outline is the same (2,815.20 x 2,018.24 um die).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fp-rows
     - fp-column
   * - core_clk setup at placement, ideal clocks
     - +0.53 ns
     - +0.56 ns
   * - Overflow in the placement report's estimate (5 rounds, clock nets left out)
     - 23
     - 237
   * - core_clk tree at ss, placement parasitics (min, mean, max)
     - 2.99, 3.47, 4.85 ns
     - 3.06, 3.56, 5.24 ns
   * - core_clk setup after the tree stage's repair
     - -1.07 ns, 2,838 endpoints
     - -0.42 ns, 286 endpoints
   * - Congested routing cells after global routing
     - 0
     - 0
   * - core_clk setup after repair on the global routes
     - -0.77 ns, 386 endpoints, -57.2 ns
     - -0.06 ns, 11 endpoints, -0.40 ns
   * - Hold at the fast corner on the global routes
     - +0.05 ns
     - +0.05 ns
   * - Routing usage met1 to met4
     - 44.7, 45.3, 38.1, 17.0%
     - 47.4, 47.4, 36.1, 20.4%

The global route stage also printed, for the worst 20 paths, the wire of the global routes on the paths' nets against the distance between their ends. Those figures are left out here: the stage counted one gcell for each guide, while a guide is a run of gcells, so it read too little wire, and it sums each net's whole route, so on high-fanout nets it is no measure of a detour. The stage now counts each run's length (commit after 582879b); the paths' figures below are quoted for their slack only.

The worst paths of both start at the AXI4-Lite registers (``u_regs.tx_reset``), because the tree of commit 582879b clocked the aclk divider far from the aclk registers and aclk arrived about 1.2 ns after core_clk. That was fixed in the tree afterwards (commit 0494d47) and does not favour either arrangement. From the global route stage's log of fp-column::

    grt: path -0.063 ns, 1049 um of wire for 660 um, g_link[3].u_rx_framer.message_valid$_DFFE_PN0P_ to u_ingress_arbiter.i0_message[129]$_DFF_P_
    grt: path -0.041 ns, 1138 um of wire for 1123 um, u_regs.tx_reset[0]$_DFFE_PN0P_ to g_link[0].u_tx_framer.entry_data[70]$_DFFE_PP_
    grt: 0 congested gcells (limit 100), worst setup slack -0.063 ns (limit -0.54 ns)

and of fp-rows::

    grt: path -0.770 ns, 697 um of wire for 298 um, u_regs.tx_reset[3]$_DFFE_PN0P_ to u_local_egress.queue_count[4]$_DFF_PN0_
    grt: 0 congested gcells (limit 100), worst setup slack -0.770 ns (limit -0.54 ns)

Unit spread
-----------

The pictures show the placed cells by unit (``flow/layout_image.py`` on each trial's placed database). In fp-column the units keep together: the scheduler sits beside the calendars' write pins, the local egress and ingress in the north-west corner, the RX framers in the middle between their ports and the arbiter, and the TX framers toward the east. In fp-rows the RX framers sit at the west end, 1.5 to 2 mm from their ports, and each TX framer spreads from x = 900 to 2,600 um round the scheduler. Spans of the middle 80% of each unit's registers, from ``runs/floorplan-trials.tcl``:

.. list-table::
   :header-rows: 1

   * - Unit
     - fp-rows, x (um)
     - fp-column, x (um)
   * - g_link[0].u_rx_framer
     - 309 to 548
     - 1,092 to 1,675
   * - g_link[0].u_rx_port
     - 2,474 to 2,762
     - 2,328 to 2,761
   * - g_link[1].u_tx_framer
     - 908 to 2,625
     - 1,720 to 2,573
   * - u_local_egress
     - 68 to 2,343
     - 88 to 754
   * - u_scheduler
     - 1,276 to 2,242
     - 581 to 1,463

.. image:: floorplan-1-column.png
   :alt: fp-column placed, cells coloured by unit

.. image:: floorplan-1-rows.png
   :alt: fp-rows placed, cells coloured by unit

Choice
------

The column is the floorplan: it routes without congestion, it leaves 0.06 ns of setup on 11 endpoints at global route against 0.77 ns on 386, and it keeps the units together. The floorplan script now holds the column alone, and the specification's floorplan section and the floorplan check follow it.

Not checked here: detailed routing, the ECO passes and sign-off on either trial; both trials ran on 4 threads, so their figures differ in detail from a build on the flow's pinned thread counts. The placement report's overflow estimate ranked the two the other way round from the real global route.
