Rebuild route-6 and run signoff-6
=================================

route-6 is the first layout that ``make gds`` built through every stage with no step by hand since route-4. It starts from route-5's global route: the detailed route stage ran again because ``route.tcl``, one of its inputs, had changed, and wrote a database identical to route-5's byte for byte. The ECO and finish stages are those of commit 78d83f3, with the three passes: functional timing, scan_shift hold and the new electrical pass (``runs/eco-el-1.rst``), each holding the cells that it did not change in place while it legalizes.

The first make run (commit c03ffd2) stopped in the functional pass::

   eco: detailed placement with 92760 cells held
   [WARNING DPL-0011] Padding check failed (7).
   [ERROR DPL-0033] detailed placement checks failed.

The seven cells are tie cells, whose placement padding the pass sets and the detailed route stage's database did not meet; held in place, they could not move. Commit 78d83f3 leaves the tie cells free and places every cell again if the held placement fails its check, and the second make run went through.

ECO passes and finish
---------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Repairs
     - Nets routed again
     - Time
   * - functional timing
     - ``repair_design``: 3,378 slew, 35 capacitance and 3 fanout violations, 2,615 cells resized, 871 buffers; setup: 37 buffers, 32 cells sized up, 28 buffers removed; 21 hold buffers
     - 13,624 (route-5: 16,524)
     - 43 min
   * - scan_shift hold
     - 34 hold buffers for 132 endpoints
     - 614
     - 7 min
   * - electrical
     - ``repair_design``: 858 slew and 12 capacitance violations, 504 cells resized, 149 buffers on 434 nets; 7 delay cells on AXI4-Lite input paths with under 0.1 ns of hold at ff or tt (the least, 0.025 ns, into ``u_regs.address[9]``)
     - 2,937
     - 18 min

As in route-5, the functional pass's detailed route shorted three nets into the calendar SRAMs, and its two rounds of rerouting them in the same session gave the same routes again, although the macros were closed to the global router before its first global route (``net39663`` on met1 across ``u_calendar1``, ``net56583`` on met2 across ``u_calendar0``, ``net59276`` on met2 across ``u_calendar1``). The global route is run with ``-allow_congestion``, which lets it pass through the closed area. The scan pass's detailed route, which checks the whole block, ended with 0 markers, so the shorts were gone after it. The finish stage's child session still routed the three nets again, because it reads every ECO pass's router report and not only the last one; that cost one detailed route (100 violations to 0) and changed nothing else. This is open in the flow.

The finish stage ran four antenna rounds (409, 25, 5 and 2 nets in the global router's check, 0 router markers after each). The final layout has 6,489,006 um of wire and 813,817 vias. The finish stage's own extraction read core_clk -0.91 ns (241 endpoints, -42.05 ns) and aclk -0.27 ns on one endpoint. It took 33 minutes.

Own checks on route-6
---------------------

The floorplan check passes on the final layout (east strip 38.3% without fill and decap, 8 chains of 1,952 to 1,955 flops), and the four-state simulation passes. The clock report fails 14 targets, with the same figures as route-5 at the slow corner: core_clk 6.51 ns of insertion and 1.20 ns of skew, the TX word clocks 4.22 to 4.78 ns, and aclk against core_clk 2.08 ns at ss and 0.94 ns at ff.

Sign-off run signoff-6
----------------------

``signoff run signoff/raton_rp3.toml --record -j 7`` judged route-6 with the configuration and pending list of commit 3a4e27f in 56 minutes::

   SIGNOFF OPEN raton_rp3 (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every check that failed is on the pending list. While it ran, a ``make check-floorplan-cases THREADS=2`` in the same build folder started the stages from synthesis to global placement again, because the thread count is part of each stage's inputs, and was stopped in detailed placement. It rewrote ``1_synth.v`` and the floorplan, power grid, scan and global placement databases, each byte for byte the same as before, and they were put back with their stamps from a copy.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-5 (route-5)
     - signoff-6 (route-6)
   * - setup, func_r4 and func_r2 at ss
     - -0.92 ns, 920 endpoints, -170.1 ns
     - -1.27 ns, 690 endpoints, -136.4 ns (``u_store.walk_turn[0]`` to the free-list clock gate ``u_store.g_free_group[1].u_free_gate``)
   * - setup, scan_shift at ss
     - +0.37 ns
     - +0.47 ns
   * - hold, func_r4 and func_r2
     - -0.011 ns at tt, -0.004 ns at ff (``s_axil_araddr[9]``)
     - met (+0.031 ns at ff, +0.095 ns at tt)
   * - hold, scan_shift
     - met
     - -0.014 ns at ss, -0.012 ns at tt on one endpoint (``g_link[3].u_tx_framer.u_fifo.write_gray[2]`` into its synchronizer's first stage)
   * - slew at ss and tt, pins over 0.5 ns
     - 570 and 55
     - 286 and 34
   * - capacitance, pins over
     - 1 (``u_calendar1`` ``dout1[17]``, 28.07 fF)
     - 1 (``u_slice4`` ``dout1[24]``, 28.27 fF)
   * - clock-pin slew at tt
     - 635 ps, 284 pins over 150 ps
     - 590 ps, 285 pins
   * - antenna, DRC, LVS
     - clean
     - clean
   * - power at tt on the workload, IR drop
     - 247.3 mW, 0.05%
     - 247.4 mW, 0.05%
   * - wire, vias
     - 6,495,506 um, 813,183
     - 6,488,979 um, 814,552

The electrical pass halved the slew misses and met functional hold, as in run eco-el-1. Setup lost 0.35 ns at its worst endpoint, while its failing endpoints and total fell by a quarter. Of the 690 failing endpoints (func_r4 at ss), 326 are the scheduler's slot bitmaps, 220 the store's (8 of them free-list clock gates), 99 in the links and 42 in the local egress. The sign-off's parasitics of the scan pass's database already read -1.25 ns (628 endpoints) before the electrical pass, against -1.00 ns on route-5's, so the loss came in the functional or the scan pass; which change moved the worst path (the held placement, with its longer moves for resized cells, is the first suspect) was not traced. The new scan_shift hold miss lies on a path from a TX FIFO's write pointer into its synchronizer, 14 ps short, after the scan pass had repaired scan_shift hold with its own extraction. Neither target is met, and signoff-5 keeps the best worst-setup figure; route-6 is the layout that make builds from the repository and is the one handed off.
