Scan clock balance run sb-1
===========================

Run sb-1 ran the new scan clock balance stage (``flow/scan_balance.tcl``, commit 2ba6c47) on the clock tree that the clock tree stage of commit db93b3e built on place-5's placement (5 threads, 112 s). The stage reads the scan_shift constraints, so every figure here is in scan_shift, with placement parasitics, in one session with both corners loaded.

Why: signoff-1 found 781 hold misses in scan_shift at ss on paths from one clock tree into another (worst -4.89 ns), recovery misses from rst_n (-9.60 ns) and a port skew of 5.68 ns, all because the twelve trees behind the clock roots were never balanced against each other in shift, and scan_clk's port drove the twelve roots on one net with 4 ns of slew.

Mean register arrival per clock root, before and after (ns, the slowest and the earliest root)::

   stage    corner  earliest root mean               latest root mean
   before   slow    5.473 (u_txref_r4_root)          10.248 (u_core_clock_root)
   after    slow    8.496 (u_core_clock_root)         9.048 (u_txref_r4_root)
   before   fast    2.438 (u_txref_r4_root)           3.932 (u_core_clock_root)
   after    fast    3.290 (g_link[3] TX clock mux)    3.381 (g_link[2] RX clock root)

The stage added 61 ``clkbuf_8`` branch cells from the port and 225 ``clkbuf_2`` delay cells (one adds 0.161 ns at ss). The core_clk root's mean fell from 10.25 to 8.50 ns once the port's 4 ns slew was gone. The second measurement left the TX reference roots 0.55 ns above the core_clk root, since the first fill overshot where the latest root itself moved.

Hold in scan_shift in the stage (endpoints with negative slack)::

   before  slow  worst -4.090 ns  total -1487.330 ns  1268 endpoints
   before  fast  worst -1.430 ns  total  -695.730 ns  1745 endpoints
   after   slow  worst -1.100 ns  total   -51.940 ns   129 endpoints
   after   fast  worst -0.320 ns  total   -21.370 ns   209 endpoints

What is left (read from a report of the balanced database at ss, 242 endpoints with the fast corner's): removal from the rx_rst_n ports into the RX reset synchronizers (-1.19 ns), input ports into RX word registers and AXI registers, and first stages of synchronizers between trees. The port paths come from the input delays' minimum of 0 against scan_clk's mean arrival, where the capturing tree is up to 1.2 ns later. These are left to the scan_shift hold pass of the ECO stage, on extracted parasitics.

The full table is the stage's log, ``build/raton_rp3/logs/scan_balance.log``.
