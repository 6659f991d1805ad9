Run route-9: the column floorplan and the designed tree, built
==============================================================

route-9 is the first build of the current flow from synthesis: the column floorplan (run floorplan-1), the designed core_clk tree in its third version with the aclk driver (run cts-4), the SRAM read capture registers beside their pins, and scan chain 0 starting on rising-edge flops (run scan-head-1). It was built by ``make route`` in a worktree at commit 32c20c4, on the flow's pinned thread counts (8 up to the clock tree, 10 from global routing). Two earlier starts of the same build folder were stopped and their stages run again: one after global routing with the tree's second version (kept as ``5_1_grt_tree2.odb``), and one after the tree stage of the third version, when the capture placement and the aclk driver were added.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - 198 SRAM read capture registers placed beside their pins
   * - Clock tree (ss, placement parasitics, two-corner table)
     - core_clk 3.25 to 3.98 ns, skew 0.73 ns (1.33 to 1.64 ns, 0.31 ns at ff); 131 gate clones, 795 leaves, 264 branch buffers
   * - aclk against core_clk (slow corner alone)
     - aclk 0.04 ns after core_clk's mean, no delay cell added
   * - Tree stage repair
     - core_clk setup from -8.11 ns (716 endpoints, the cloned gates' enable nets) to +0.11 ns, hold +0.05 ns
   * - Global route
     - 1 congested routing cell, usage 47.5, 47.2, 35.8 and 20.0% on met1 to met4
   * - Setup on the global routes, before repair
     - core_clk -0.72 ns
   * - After repair on the global routes
     - core_clk setup 0.000 ns with no failing endpoint, hold +0.05 ns; every other clock met
   * - Cell area after global routing
     - 3,116,777 um2 (56% of the core)

From the global route stage's log::

    grt: 1 congested gcells
    grt: core_clk            0.000      0.000        0       0.05
    grt: path -0.001 ns, 3277 um of wire for 871 um, u_router.i2_entry[1]$_DFF_P_ to u_scheduler.i3_group_select[14]$_DFF_P_
    grt: 1 congested gcells (limit 100), worst setup slack -0.001 ns (limit -0.54 ns)

The island floorplan's last global route (grt-8) missed by 1.67 ns after a bounded repair, and the tree's second version on this floorplan by 0.20 ns on 49 endpoints, most of them from the AXI4-Lite registers while aclk was 1.7 ns late.

The project's clock report on the global route database (placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss: earliest to latest (spread)
     - ff: latest (spread)
   * - core_clk
     - 3.24 to 4.11 ns (0.88 ns)
     - 1.71 ns (0.39 ns)
   * - aclk
     - 3.58 to 3.71 ns, inside core_clk's spread
     - within core_clk's spread (aclk and core_clk group 0.39 ns)
   * - tx_clk0 to tx_clk3
     - 4.18 to 4.88 ns (up to 0.45 ns)
     - up to 1.84 ns (up to 0.18 ns)
   * - rx_clk0 to rx_clk3
     - up to 2.29 ns (up to 0.23 ns)
     - up to 0.88 ns (up to 0.08 ns)

At ss core_clk misses the 3.5 ns insertion and 0.5 ns skew targets and the TX word clocks the 4.0 ns insertion target, at both rates. At ff every clock target is met.

Detailed routing took 62 minutes on 10 threads and ended with no router marker. The antenna rounds went from 1,654 violations to 175 and 49, and 5 nets are left for the finish stage's repair::

    route: 0 markers after the first route
    route: antenna round 1, 0 markers
    route: antenna round 2, 0 markers
    route: antenna round 3, 0 markers
    route: 0 markers in the routed database
    [INFO ANT-0002] Found 5 net violations.

Not yet run
-----------

The ECO passes, the finish stage, the GDS and the sign-off run have not been run on route-9, so it has no extracted timing, DRC, LVS or sign-off figure yet. Its figures above rest on placement and global-route parasitics. route-9's clock tree is that of commit 32c20c4; the current commit also builds the TX word clocks by leaves (run tx-leaves-1) and stops on a clock gate that the tree cannot build, so a build of the current commit runs again from the clock tree stage.
