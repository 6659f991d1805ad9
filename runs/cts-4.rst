Run cts-4: the designed core_clk tree
=====================================

The stock tree of the first layouts (runs cts-1 to cts-3, which tried the tree builder's own settings) gave core_clk 6.2 to 6.7 ns of insertion and about 1.2 ns of skew at ss. This run replaces it with a tree built by script (``flow/core_clock_tree.tcl``, sourced by the clock tree stage): a clkinv_16 trunk and four levels of clkinv_16 to 16 taps, a branch cell under each tap for each clock gate or each three ungated leaves, and a clkbuf_16 leaf for at most 24 clock pins. The plan's budget by stages was about 3.3 ns at ss. The tree builder now makes only the word clock and TX reference trees.

Three versions were built on the same kind of placement, each measured by the clock tree stage at ss and ff with placement parasitics (``cts: tree`` lines of its log) before the stage's timing repair.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit, placement
     - core_clk at ss: min, mean, max (skew)
     - at ff (skew)
     - aclk mean at ss
   * - v1: gates drive their leaves, spread gates by region buffers, aclk divider at the AXI4-Lite centroid of all u_regs cells
     - 582879b, fp-column
     - 3.06, 3.56, 5.24 ns (2.18)
     - 1.27, 1.46, 2.05 ns (0.79)
     - 4.59 ns
   * - v2: leaves up to 400 um, a buffer beside a gate with more than one leaf, spread gates two levels higher, aclk divider at the centre of the aclk registers
     - 8f57005, route-9's placement
     - 3.15, 3.49, 4.22 ns (1.07)
     - 1.30, 1.44, 1.73 ns (0.43)
     - 3.80 ns
   * - v3: a clone of the gate at each further leaf, every gate at its leaf
     - b034707, route-9's placement
     - 3.19, 3.52, 3.92 ns (0.73)
     - 1.30, 1.45, 1.62 ns (0.32)
     - 3.78 ns

Stage delays at ss on one clock path of v2 (``report_checks -format full_clock_expanded`` on route-9's tree stage database, to ``u_scheduler.i4_slot[2]``)::

   0.397   11.272 ^ u_core_clock_root.u_mux/X (sky130_fd_sc_hd__mux2_4)
   0.298   11.570 v core_tree_1144/Y (sky130_fd_sc_hd__clkinv_16)      trunk
   0.399   11.969 ^ core_tree_1143/Y (sky130_fd_sc_hd__clkinv_16)      level 1
   0.369   12.337 v core_tree_1127/Y (sky130_fd_sc_hd__clkinv_16)      level 2
   0.360   12.697 ^ core_tree_1119/Y (sky130_fd_sc_hd__clkinv_16)      level 3
   0.269   12.966 v core_tree_1115/Y (sky130_fd_sc_hd__clkinv_16)      level 4
   0.333   13.299 ^ core_tree_1114/Y (sky130_fd_sc_hd__clkinv_16)      tap
   0.560   13.859 ^ core_tree_861/X (sky130_fd_sc_hd__clkbuf_4)        branch
   0.394   14.254 ^ core_tree_302/X (sky130_fd_sc_hd__clkbuf_16)       leaf
   0.003   14.257 ^ u_scheduler.i4_slot[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget at ss
     - Measured at ss (v2, route-9's placement)
   * - port and root mux
     - 0.35 ns (mux)
     - 0.42 ns
   * - trunk and four levels
     - 3.3 ns in all for the tree, by the plan's count of stages
     - 0.30, 0.40, 0.37, 0.35 to 0.36, 0.26 to 0.27 ns
   * - tap
     -
     - 0.33 to 0.37 ns
   * - branch (clkbuf_4 into three leaves, or a gate)
     -
     - 0.56 to 0.66 ns, a gate 0.41 ns into one leaf
   * - leaf (clkbuf_16, 24 pins)
     -
     - 0.39 to 0.43 ns
   * - total to a register
     - 3.3 ns
     - 3.38 to 3.56 ns, 3.70 ns behind a gate and its buffer (v2)

The clock tree stage then repairs setup and hold. With v2 it started from core_clk -0.72 ns (1,026 endpoints) and ended with setup met (+0.02 ns) and hold at +0.04 ns. With v3 it started from -7.95 ns on 1,340 endpoints: the clones spread each cloned gate's enable over the die, and the store's capture gate enable (``u_store.capture_valid``) drove 0.75 pF unbuffered, 7.6 ns at ss. The stage's repair buffered those nets and ended with setup met (0.00 ns) and hold at +0.04 ns. On v2's global routes (route-9 before v3) core_clk setup was -0.20 ns on 49 endpoints after repair, with 2 congested routing cells.

What limits the tree now: the trunk and four levels take about 1.7 ns and the branch and leaf about 1.0 ns, so even a perfectly balanced tree lands near 3.4 ns with the wire estimate, and the latest registers (3.92 ns) sit at the far corners of the band. The targets stay open: insertion 3.92 ns against 3.5 ns and skew 0.73 ns against 0.5 ns at ss on placement parasitics (v3), and 0.32 ns of skew at ff, which meets the target there. The aclk column of the table above comes from the stage's two-corner table, which mixes the corners in a generated clock's latency and is not to be trusted for aclk. Measured with the slow corner alone, aclk arrived about 1.7 ns after core_clk's mean with v3 as built for route-9 (the stage's own launch measure read the same), and 0.94 ns late with the divider on the top node: the aclk root mux (mux2_4) took 1.70 ns into the aclk leaves and the port buffer, and the leaves 0.89 ns. A clkbuf_16 beside the mux to drive them (commit c9895e8) brings aclk to 0.05 ns after core_clk's mean in that measure, on route-9's placement (design review row D4). Routed figures come from route-9's sign-off run and clock report.

TX word clocks
--------------

The tree builder's TX word clock trees on route-9's global routes took 4.18 to 4.88 ns at ss: the path to ``g_link[0].u_tx_port.tx_data[13]`` passes the reference root mux (0.33 ns), its clkbuf_16 (0.53 ns), two levels of the builder's reference tree (0.60 ns), the TX clock mux's and2 and or2 (0.80 ns), the test mux (0.91 ns into the builder's far root buffer) and four levels of clkbuf_16 (1.64 ns). Commit after f564d32 builds each TX word clock like core_clk's leaves, a clkbuf_16 beside the test mux into leaves of at most 24 pins, and leaves the reference roots to their pin buffers. The project's clock report on route-9's placement with that tree (one corner a session, placement parasitics) reads the TX word clocks at 3.37 to 3.58 ns at ss in func_r4 and func_r2, under the 4.0 ns target, with spreads of 0.47 to 0.56 ns whose latest pins are scan lockup latches, and at most 1.43 ns and 0.27 ns at ff. route-9 itself was built before this change. Run tx-leaves-1 took that tree through scan clock balance, the hold stages and global routing on route-9's placement (4 threads for those stages): no congested routing cell, every clock met on the global routes after repair (core_clk +0.01 ns, hold +0.05 ns), and the clock report on its global route database reads the same TX figures, with 9 of its targets missed against 16 on route-8.

Not checked here: the routed tree (route-9 is being built with v3), clock-pin slew at tt, and the scan_shift mode's balance across the roots with the new tree.
