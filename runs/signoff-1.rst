Sign-off run signoff-1
======================

The first full sign-off run judged the routed layout of run route-1 (GDS, database and extracted views built by the stages of commit f2296a4 from the global route of grt-2) in all three modes, func_r4, func_r2 and scan_shift, at the slow, typical and fast corners. It ran ``signoff run signoff/raton_rp3.toml --record`` with the sign-off configuration of commit c388e63 in 41 minutes and ended::

   SIGNOFF FAIL raton_rp3 (not signed off): 6 passed; failed: equiv, rtl, structure, placement, macros, grid, routing,
   drc, lvs, corners, parasitics, sdc, constrained, exceptions, rebuilt, goals, record; open: gatesim, crossings,
   antenna, power, ir, slack, clocks, electrical; not applicable: frozen, levels, faults

Every check in the first list failed only because the pending list still held a row for it from before the layout existed, and nothing failed under that row. Those rows are removed. The run wrote its main figures to runs/signoff.csv (``--record``), which later runs compare with.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass (bench 18 of 18, coverage 99.8% of lines and 99.1% of branches, mutants 90% and 90%)
   * - equiv, rtl, structure
     - pass (19 constant and 35 unread ports listed with reasons, 13 lockup latches)
   * - placement, macros, grid, routing
     - pass (0 router markers, 6,538,488 um of wire)
   * - drc, lvs
     - pass (0 DRC violations; the SRAMs are the kit's black boxes)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - goals
     - pass (link_out 64.516, store_in 92.089, store_out 92.166 messages per us)
   * - gatesim
     - open: 12 of 24; every run fails on the final netlist (scan_out in functional use)
   * - crossings
     - open: scan_out[0] and scan_out[7] from rx_clk2 and txref_r4 flops
   * - antenna
     - open: 1,034 nets
   * - power, ir
     - open: not measured, the workload fails on the final netlist
   * - slack
     - open: see below
   * - clocks
     - open: clock-pin slew 692 ps at typical, scan_shift port skew 5.68 ns
   * - electrical
     - open: 4,435 pins over the slew limit and 23 over capacitance at ss

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - func_r4
     - -6.18
     - +0.72
     - +2.38
     - -2.12
     - -1.46
     - -1.07
   * - func_r2
     - -6.18
     - -3.63
     - -3.96
     - -2.12
     - -1.46
     - -1.07
   * - scan_shift
     - -9.60
     - -3.81
     - -1.42
     - -4.89
     - -2.76
     - -1.85

The worst setup path in the functional modes is the TX framer's queue control (``g_link[3].u_tx_framer.entry_ready[0]`` to ``g_link[3].u_tx_engine.slot_is_message``), on the nets that grt-2 detoured round the calendar island with no repair; 5,723 of 38,461 endpoints miss. The hold miss in the functional modes is the aclk divider's scan path, which cts-3 fixed after route-1 was built. The func_r2 misses at tt and ff are scan_out[7] (output timing) and one lockup latch path, both of the scan output faults. In scan_shift the worst items are recovery from rst_n to the TX clock muxes' enable registers, hold on D pins of registers that receive data from another clock tree (``u_rx_port.u_fifo.write_gray`` into its synchronizer, 781 endpoints at ss), and the TX word outputs' hold; all clocks come from scan_clk there, through trees whose insertion differs by up to 7.5 ns.

What followed: the scan stitching change of run place-5 answers gatesim, crossings and power; the repaired global route of grt-3 answers most of slack and electrical; the antenna repair in both route stages answers antenna. None of them is in a routed run yet. The scan_shift hold and recovery misses and the clock targets have no fix yet.

The project's own checks on route-1: scan shift simulation PASS on all eight chains, four-state simulation PASS (no control output unknown in 5 us after reset), clock report FAIL on 16 targets (core_clk 7.60 ns and 1.28 ns at ss, TX word clocks 4.13 to 4.86 ns at ss, aclk with core_clk 1.52 ns). The floorplan check was run on the final database by hand and reported 99.4% density in the east strip, because it counts the filler cells there; make signoff runs it on the placed database, where it passes.
