Electrical ECO pass on route-5: run eco-el-1
============================================

signoff-5 found 570 pins over the 0.5 ns slew limit at ss, although route-5's functional ECO pass had repaired slew and capacitance to 20% inside the limits on the sign-off's parasitics. The damage came after the repair. The sign-off's parasitics of the functional pass's own database (``5_3_eco.odb``) already showed 573 pins over, and net35941 shows how: its driver ``place35941`` (``buf_16``) and its four loads did not change, but the pass routed the net again round the wires that stayed, and its capacitance at ss rose from 193 fF to 453 fF, its slew at ``_78410_/A`` from 0.44 ns to 1.10 ns. The pass routed 16,524 nets again, most of them because the legalizer had moved unchanged neighbours of the 3,500 new and resized cells. In the same way the pass removed the repeater ``wire58217`` from ``net58212`` and left ``wire58218`` (``buf_16``) driving ``place53731`` 2.6 mm away (1.87 ns of slew at ss), because the setup repair runs after the slew repair.

Commit c03ffd2 adds a third ECO pass, ``eco_electrical``, after the scan pass: ``repair_design`` with the same margins on the sign-off's parasitics of the scan pass's database, and a delay cell (``dlygate4sd3_1``) at the register of every port path with less than 0.1 ns of hold at the fast or the typical corner. Each of those corners is judged in a child session with that corner alone (``port_hold.tcl``), because with both corners loaded the AXI4-Lite inputs, timed against aclk_out into aclk, read -1.30 ns of hold at ff on ``u_regs.address[9]``, a miss that neither corner has. Every pass now holds the cells that it did not change in place while it legalizes.

eco-el-1 ran that pass (``eco.tcl`` of c03ffd2, 4 threads) on route-5's scan pass database, with the sign-off's parasitics of that database, in a scratch folder. ``signoff run --only electrical,slack -D odb=...`` judged the database before and after the pass. Neither database has the finish stage's antenna diodes and fill, so the figures are not those of a final layout::

   [INFO RSZ-0034] Found 844 slew violations.
   [INFO RSZ-0036] Found 12 capacitance violations.
   [INFO RSZ-0039] Resized 482 instances.
   [INFO RSZ-0038] Inserted 156 buffers in 438 nets.
   eco: u_regs.address[9]$_DFFE_PN0P_/D, hold slack -0.008176 ns from a port, delay cell added
   ...
   eco: 6 delay cells on port paths
   eco: detailed placement with 96066 cells held
   eco: eco_electrical, 2913 nets to route again

The detailed router ended at 0 markers with no net shorted into a macro.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-5's scan pass database
     - after eco-el-1
   * - slew at ss, pins over 0.5 ns
     - 570 (worst 1.87 ns, ``place53731/A``)
     - 256 (worst 0.99 ns, on a clock net of ``u_regs``)
   * - slew at tt and ff, pins over
     - 55 and 5
     - 32 and 0
   * - capacitance at ss, pins over
     - 1 (``u_calendar1`` ``dout1[8]``, 28.58 fF)
     - 1 (``u_slice4`` ``dout1[11]``, 29.82 fF)
   * - hold, worst in every mode
     - -0.008 ns at tt, -0.002 ns at ff (``s_axil_araddr[9]``)
     - +0.021 ns, met
   * - setup at ss, func_r4 and func_r2
     - -0.998 ns, 929 endpoints, -173.5 ns
     - -1.032 ns, 947 endpoints, -189.6 ns

The port-hold children's lists agreed with the sign-off: ``u_regs.address[9]`` at -0.008 ns (tt) and -0.002 ns (ff), as above. Of the pins still over the slew limit, about half are on clock nets (the leaf nets of the ``u_regs`` counters and address registers, the store's capture and distribution clocks, the TX clock mux outputs and the scan clock branches), which ``repair_design`` does not touch; they belong to the clock-pin slew item. The rest, 97 pins at ss, lie on about 50 signal nets, which were not examined one by one. Setup lost 0.034 ns.

The first build with the pass (route-6) stopped in the functional pass: with every unchanged cell held, seven tie cells failed the padding check after legalization (``DPL-0033``). Commit 78d83f3 leaves the tie cells free and places every cell again if the held placement fails its check.
