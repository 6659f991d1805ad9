Run route-10: the column floorplan and the designed clock tree, routed and finished
====================================================================================

route-10 is the first layout of the column floorplan (run floorplan-1) and the designed core_clk tree with the TX word clocks built by leaves (runs cts-4 and tx-leaves-1) to reach GDS and a sign-off run. It was built by ``make gds`` at pinned thread counts. Synthesis to detailed placement is route-9's (their scripts did not change), the clock tree stage to detailed routing ran at commit 75b6085, and the ECO passes, finish and GDS at commit 9d8fb83, which differs from 75b6085 only in the functional ECO pass (run route-9-eco: it no longer splits clock nets). A clean checkout of 9d8fb83 builds the same layout.

Global and detailed routing
---------------------------

::

   grt: 0 congested gcells (limit 100), worst setup slack 0.008 ns (limit -0.54 ns)
   grt: core_clk            0.010      0.000        0       0.05
   route: 0 markers after the first route
   route: antenna round 3, 0 markers
   route: 0 markers in the routed database

The global routes met setup and hold in every clock after repair, with no congested routing cell, so detailed routing went ahead. Antenna repair took three rounds (1,699, 191 and 55 violations found before each) and detailed routing took 92 minutes in all. The clock report on the global routes read core_clk 3.23 to 4.11 ns at ss, the latest pin ``u_store.u_slice0.u_macro/clk0`` (run cts-5 analyses the stages).

ECO passes
----------

Each pass times the routed block on the sign-off's parasitics of its input and reports the flow's own extraction of its output.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (sign-off parasitics)
     - After (flow's extraction)
     - What it did
   * - functional
     - core_clk -0.460 ns on 75 endpoints (-13.90 ns), hold -0.06 ns
     - core_clk +0.050 ns, hold 0.00 ns
     - three clock gates delayed by one clkbuf_1 each (0.31 ns), setup and hold repair, 11,794 nets routed again
   * - scan
     - scan_clk hold -0.76 ns
     - scan_clk hold -0.17 ns
     - 15 hold buffers in the last round of its repair
   * - electrical
     - core_clk -0.210 ns on 16 endpoints (-1.52 ns), hold +0.04 ns
     - core_clk +0.160 ns, hold +0.04 ns
     - 383 cells resized and 85 buffers for slew and capacitance, two delay cells for hold, 2,294 nets routed again

The finish stage routed again one net that the electrical pass had left shorted into a macro, repaired the antennas and filled the rows.

Not yet judged
--------------

The sign-off run on route-10's final layout, the project's own checks on it, and its hand-off views and model check were started after the GDS and had not ended when this record was written.
