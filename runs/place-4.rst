Placement runs place-4
======================

Run grt-1 overflowed in the egress band, so four placements were tried side by side with the scripts of commit d8eb7d9 on the synthesis of the RX framer stall fix, each on 5 threads with the placement density of 0.45. All of them placed for routability as well as timing (global_placement -routability_driven), which the earlier runs did not. Two trials also moved the calendar island south, one held the TX framers' registers in a region east of the island, and the last kept the island where the floorplan centres it. The trial settings were passed to the scripts as variables for these runs only and are not kept.

The congestion estimate is the placement report's global route, stopped after five rounds of overflow removal, with the layer adjustments of the routing stage. Its total counts every overflowing routing cell, including those over macros, where a net that the short estimate drew straight across a macro counts once per cell. The band figures count only cells with capacity, between the macro rows and the island.

.. list-table::
   :header-rows: 1

   * - Run
     - Island
     - Other change
     - core_clk WNS (ns)
     - Estimate overflow
     - Egress band
     - Ingress band
   * - place-3 (earlier)
     - centred
     - timing-driven only
     - -0.43
     - 3,617
     - 874
     - 190
   * - place-4a
     - 41.4 um south
     -
     - -0.01
     - 3,282
     - 295
     - 796
   * - place-4b
     - 41.4 um south
     - TX framer registers in a region east of the island
     - -4.95 at global placement
     - not reached
     -
     -
   * - place-4c
     - 20.7 um south
     -
     - +0.16
     - 2,725
     - 447
     - 658
   * - place-4 (kept)
     - centred
     -
     - +0.59
     - 523
     - 154
     - 160

Placing for routability cut the estimate by a factor of seven with the island centred. Moving the island south emptied the egress band but squeezed the scheduler's occupancy bitmaps into the ingress band under cal0, whose group state nets (u_scheduler.g_link[*].g_group[*].group_state) then overflowed. The region of place-4b held the framers' 4,291 registers east of the island while their logic stayed free, which stretched every queue path across the band: global placement ended at -4.95 ns, and the run was stopped in repair. place-4a was also taken into global route, which was still removing overflow after 22 extra rounds and was stopped.

Remaining overflow in place-4 lies where it was, in the egress band under store slice 0 (the TX framers' entry_data and read_data) and under cal0 (group state), at a tenth of its earlier size::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            518909        233411           44.98%             2 /  0 / 161
   met2            588456        269369           45.78%             0 /  4 / 127
   met3            628070        241903           38.52%             2 /  0 / 221
   met4            398946         83562           20.95%             0 /  2 / 14
   Total          2134381        828245           38.80%             4 /  6 / 523

place-4 after detailed placement: core_clk setup +0.59 ns and hold +0.06 ns with placement parasitics and ideal clocks, cell area 3,021,546 um2 with the macros (55% of the core), east strip density 30.4%. The project's floorplan check passes on it. Global placement took 1,062 s.

.. image:: place-4.png
