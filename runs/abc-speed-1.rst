Run abc-speed-1: the synthesis script
=====================================

The flow sets ``ABC_AREA = 1``, and its comment said that this maps for delay. The setting selects the flow's area script (``abc_area.script``: ``strash``, ``dch``, ``map`` against the clock period, then buffering and sizing). This run compares it with the speed script (``ABC_AREA = 0``) on the RTL of commit 582879b, through placement, so that the comment and the setting can agree with the figures.

Both netlists were placed by the stages of commit 582879b with the rows arrangement (``FLOORPLAN_ARRANGEMENT=rows``) on 4 threads, and timed by the placement report (placement parasitics, both corners, ideal clocks). The area script's side is trial fp-rows.

.. list-table::
   :header-rows: 1

   * - Script
     - Cells after synthesis
     - Area (um2)
     - core_clk setup WNS at placement
     - Failing endpoints
     - aclk setup WNS
   * - area (``ABC_AREA = 1``), fp-rows
     - 64,126
     - 2,678,461
     - +0.530 ns
     - 0
     - 4.030 ns
   * - speed (``ABC_AREA = 0``)
     - 43,722
     - 2,669,473
     - -0.470 ns
     - 260 (-28.97 ns)
     - 2.700 ns

The speed script gives a third fewer cells for the same area and 1.0 ns less setup slack on core_clk. The flow keeps ``ABC_AREA = 1``, and the comment in ``flow/config.mk`` now says what it selects and why.

Not run: the speed script's netlist was not taken through the clock tree or global routing, and was not compared at the fast corner beyond the placement report's hold column (0.12 ns against 0.13 ns on core_clk).
