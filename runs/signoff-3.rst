Sign-off run signoff-3
======================

Run signoff-3 judged route-3 (place-10's detailed route, RTL of commit 0d66138) finished without the ECO passes: the finish stage of commit 705afdf ran on a copy of ``5_2_route.odb`` under the finish stage's input name (``make -o 5_4_eco_scan.odb gds`` in a checkout of 705afdf), then the GDS and its picture. It ran ``signoff run signoff/raton_rp3.toml --record -j 7`` with the configuration and pending list of 705afdf, in 62 minutes::

   SIGNOFF FAIL raton_rp3 (not signed off): 21 passed; failed: gatesim, crossings, antenna, power, ir;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The five failed checks pass every item of their own and fail only because their pending rows name nothing that fails (``nothing fails under the pending row raton_rp3:gatesim: remove the row``); those rows are removed. This is the first layout with place-5's scan stitching, a tie cell for every constant pin, the scan clock balance and the hold stage at one corner, and the first in which the gate-level bench, the crossings, the power and the IR drop pass.

Finish stage
------------

The stage's first attempt stopped on ``DRT-1231`` (``u_scheduler.g_link[2].g_group[8].group_state[5]/RESET_B``, the pin of route-3's earlier attempts) after repairing 4 antenna nets with 59 diodes. The Makefile ran the stage again in a new session (commit 705afdf), which took the wires off that cell's six signal nets before its global route and routed them whole: that route began at 30 violations and ended at 0, and four antenna rounds followed on 4, 2, 2 and 1 nets (0 markers after each), ending with 0 nets over the rule. The stage took 37 minutes in its two attempts, and the router's last report had 0 markers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2 (route-2, ECO, finish)
     - signoff-3 (route-3, finish)
   * - drc, lvs, routing, placement, grid, macros
     - pass
     - pass (6,445,600 um of wire)
   * - antenna
     - 2 nets
     - pass, 0 nets
   * - gate-level bench, both netlists
     - fails (scan_out in functional use)
     - pass, 24 runs from four start states
   * - crossings
     - open
     - pass
   * - power, IR drop
     - not measured
     - 245.7 mW on the workload (tt); 0.05% on VPWR and VGND (3% allowed)
   * - setup, func_r4 at ss
     - -1.00 ns, 1,010 endpoints
     - -2.13 ns, 701 endpoints (-259.5 ns)
   * - setup, func_r2 at ss
     - -3.78 ns
     - -3.55 ns, ``scan_lockup_0_1`` to ``g_link[0].u_rx_reset.stages[0]/SCD``; -2.13 ns on functional paths
   * - hold, func_r4 and func_r2
     - -1.00 ns at ss
     - met at every corner (+0.004 ns at ff)
   * - scan_shift at ss
     - setup -7.23, hold -4.49 ns
     - setup -0.53 ns (1 endpoint), hold -0.47 ns (42), recovery -3.04 ns and removal -0.86 ns (8 each)
   * - port skew
     - scan_shift 4.74 ns (1.2 allowed)
     - pass in every mode and corner (scan_clk 0.44 ns at ss)
   * - clock-pin slew at tt
     - 797 ps, 193 pins over 150 ps
     - 1,102 ps on ``u_store.capture_entry[71]/CLK``, 256 of 15,648 pins over
   * - slew and capacitance at ss
     - 2,262 slew pins, 7 capacitance
     - 3,022 slew pins (worst 10.77 ns, the test_mode net at the scan_out gates), 8 capacitance (SRAM ``dout1`` pins, up to 35.35 fF against 27.56 fF)

The worst setup path is the one that grt-8 traced: ``g_link[2].u_rx_framer.raw_data[9]`` to ``word_count[4]`` round the calendar island. The scan_shift recovery and removal misses are the reset ports (``rst_n`` into the TX clock muxes' falling-edge enable registers, ``rx_rst_n[1]`` into its reset synchronizer), which the scan_shift constraints time at 40% of the scan_clk period, as every other input. The hold misses in scan_shift are the TX FIFOs' Gray pointers into their synchronizers' first stages, between clock trees that shift on one scan_clk. 1,045 of the slew pins are antenna diodes, which take the slew of their net; the test_mode net, constant in both functional modes, was never buffered because no repair saw it switch before the ECO pass.

The project's own scan shift simulation on this layout found 8 chains of 1,952 to 1,955 elements (20 lockup latches, 15,628 scan flops); its other checks on this layout are in the table of the README.

What was not run: the ECO passes (the make-built run of the same database is ``eco-route-3b``), and ``make handoff``. ``runs/signoff-3.png`` is the layout picture drawn by ``flow/layout_image.py`` in that GDS stage.
