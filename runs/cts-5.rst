Run cts-5: core_clk tree sizing from route-10's stage delays
============================================================

route-10 built the designed tree of run cts-4 (mux2_4 root, trunk, four clkinv_16 levels to 16 taps, clkbuf_4 branch buffers) and its clock report on the global routes read core_clk 3.23 to 4.11 ns at ss, against 3.5 ns of insertion and 0.5 ns of skew. The clock paths of its tree stage and global route databases (``report_checks -format full_clock_expanded -fields {cap slew fanout}`` at ss) show where the time goes::

     1    0.043    0.226    0.405   11.287 ^ u_core_clock_root.u_mux/X (sky130_fd_sc_hd__mux2_4)
     1    0.233    0.257    0.279   11.566 v core_tree_1221/Y (sky130_fd_sc_hd__clkinv_16)
     3    0.401    0.396    0.416   11.982 ^ core_tree_1220/Y (sky130_fd_sc_hd__clkinv_16)
     2    0.222    0.278    0.371   12.353 v core_tree_1204/Y (sky130_fd_sc_hd__clkinv_16)
     2    0.270    0.275    0.330   12.684 ^ core_tree_1203/Y (sky130_fd_sc_hd__clkinv_16)
     2    0.217    0.251    0.310   12.993 v core_tree_1199/Y (sky130_fd_sc_hd__clkinv_16)
    31    0.871    0.837    0.666   13.659 ^ core_tree_1198/Y (sky130_fd_sc_hd__clkinv_16)
     3    0.046    0.237    0.673   14.332 ^ core_tree_1027/X (sky130_fd_sc_hd__clkbuf_4)
    19    0.103    0.181    0.375   14.707 ^ core_tree_607/X (sky130_fd_sc_hd__clkbuf_16)
                   0.241    0.005   14.712 ^ u_store.u_slice0.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)

(columns: fanout, capacitance in pF, slew, delay and time in ns, on the capture side of a path into slice 0, global route parasitics.) The taps drive about 31 branch cells and up to 0.87 pF, almost all of it wire, and pass slews of up to 0.84 ns. The clkbuf_4 branch buffers then take 0.56 to 0.78 ns into their three leaves, against about 0.43 ns for a clock gate into one leaf, so the ungated registers arrive after the gated ones. The root mux takes 0.41 to 0.45 ns into the trunk inverter.

Four trials changed the tree script on route-10's placement and were measured by the clock tree stage (placement parasitics, before its repair) and, for three of them, through scan clock balance, the hold stages and global routing with the project's clock report. The tree stage and global routing ran on 4 threads here, not the flow's pinned counts.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage at ss: min, mean, max (skew), skew at ff
     - Clock report on global routes at ss: earliest, latest (spread)
     - Global route: core_clk setup after repair, congested cells
   * - route-10
     - as built (cts-4's tree)
     - 3.24, 3.60, 3.98 ns (0.73), 0.31 ns
     - 3.23, 4.11 ns (0.88)
     - +0.008 ns, 0
   * - cts-5a
     - clkbuf_8 branch buffers, mux2_8 root mux
     - 3.18, 3.48, 3.82 ns (0.64), 0.28 ns
     - 3.15, 4.11 ns (0.96)
     - -0.07 ns on 3 endpoints, 1
   * - cts-5b
     - cts-5a with a fifth binary level to 32 taps and no trunk inverter
     - 3.46, 3.70, 4.04 ns (0.58), 0.25 ns
     - not run
     - not run
   * - cts-5c
     - cts-5a with four taps to each node of the last level (32 taps)
     - 3.17, 3.40, 3.67 ns (0.50), 0.22 ns
     - 3.13, 3.96 ns (0.82)
     - -0.03 ns on 1 endpoint, 0
   * - cts-5d
     - cts-5c with a leaf of its own for each SRAM clock pin
     - 3.20, 3.41, 3.77 ns (0.58), 0.27 ns
     - 3.15, 3.96 ns (0.81)
     - 0.000 ns, 0

The extra binary level of cts-5b cut the skew but added a stage, 0.26 ns more at the latest register. Four taps to a node (cts-5c) halved each tap's branch cells without a stage, and brought the registers' skew at the tree stage to 0.50 ns and the latest register from 3.98 to 3.67 ns. On the global routes every trial's latest pin is ``u_store.u_slice0.u_macro/clk0``, the SRAM clock pin in the north-west corner between the macro rows: with a leaf of its own (cts-5d) it still came at 3.96 ns, because its tap drove 0.67 pF of wire over that sparse corner and passed a 0.61 ns slew. Its own leaf made no difference, so cts-5d's change was not taken.

Commit after 4100d16 takes cts-5c's tree into the flow. It is the second attempt at the insertion and skew targets after the designed tree itself, and it misses both on the global routes (3.96 ns and 0.82 ns at ss; every ff figure is within both). What limits it now is the tap stage in the sparse corners, where a tap's cells spread over several hundred um: its wire, not its cell count, sets the load. Not done here: a routed build with this tree, the clock-pin slew at tt, and the scan_shift balance, which the scan clock balance stage of each trial ran without a check of its own.
