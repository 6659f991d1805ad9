Global route run grt-3
======================

Run grt-3 routed clock tree cts-3 of place-4 globally with the repair that grt-2 lacked, with the scripts of commit c388e63 on 10 threads. cts-3 is cts-3a with the aclk divider's scan path buffered apart. After the clock tree, setup was -0.02 ns and the scan path's hold miss was gone.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - global route
     - 29 min
     - 96 overflowing edges (met2 47, met3 29, met4 19, met1 1)
   * - repair_design on the global routes
     - 35 min
     - 940 slew and 17 capacitance misses fixed, 833 buffers, 713 cells resized
   * - repair_timing, setup then hold
     - 40 min
     - 105 buffers, 324 cells resized, 14 cloned, 72 hold buffers
   * - after incremental rerouting
     -
     - 51 congested routing cells, core_clk setup -0.34 ns (TNS -52.66 ns, 512 endpoints), hold +0.05 ns

Both repairs ran on one thread. Setup repair could not clear every endpoint: the worst paths are the TX framers' queue enables and the scheduler's group state, which the global route takes round the calendar island.

The stage stopped before detailed routing because its rule then allowed no overflow at all. Commit 1e6cae0 lets up to 100 congested routing cells and -0.54 ns of setup through, which this database meets, but it was not routed in detail in this session, because the sign-off run of route-1 needed the machine. It is the next database to route.
