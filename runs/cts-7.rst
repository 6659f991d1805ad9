cts-7: balancing the taps of tree v5
====================================

Tree v5 (run cts-6) doubles the taps and last-level nodes of the sparse corners, and a doubled cell drives less than its siblings, so its registers arrive early. On route-12's placement, in a session with the slow corner alone, the means of the 40 taps' registers spread from 3.29 to 3.78 ns at ss, while no tap's own registers spread over more than 0.32 ns. This run tried to take the spread between taps out with a delay cell before each early tap (``runs/cts-7-tap-balance.patch``, which applies to ``flow/cts.tcl`` of this record's commit), as the third attempt at the core_clk skew target after the designed tree (cts-4) and its sizing (cts-5).

Each trial ran the clock tree stage on route-12's placement. core_clk figures are the stage's final table at ss.

.. list-table::
   :header-rows: 1

   * - Trial
     - Delay cell and rule
     - Tap means after balancing
     - core_clk at ss
     - aclk lead
   * - cts-6f (no balancing)
     -
     - 3.29 to 3.78 ns
     - 2.94 to 3.66 ns (0.73)
     - -0.34 ns
   * - cts-7a
     - clkdlybuf4s25_1 for a lead over 0.35 ns, else clkbuf_2; against the latest tap of each round
     - 4.42 to 4.90 ns after four rounds (each round chased the tap it had just delayed)
     - not read
     - 0.75 ns, then -1.53 ns after one clkdlybuf4s50_1
   * - cts-7b
     - clkbuf_2, 0.1 ns, against the latest tap before balancing
     - 3.71 to 4.06 ns
     - 3.39 to 3.96 ns (0.56)
     - -0.03 ns
   * - cts-7c
     - clkbuf_8, 0.1 ns
     - 3.69 to 3.94 ns
     - 3.34 to 3.87 ns (0.54)
     - -0.14 ns
   * - cts-7d
     - clkbuf_8, 0.15 ns
     - 3.64 to 3.89 ns
     - 3.23 to 3.82 ns (0.59)
     - -0.17 ns

A clkbuf_2 before a tap added 0.3 to 0.5 ns, because it drives the clkinv_16's large input slowly, and a clkdlybuf4s25_1 about 0.6 ns; a clkbuf_8 adds about 0.2 ns. Trial cts-7a also showed a fault of the aclk balance loop: it put its delay cell at the aclk mux, which since tree v5 stands at the south edge 740 um from the aclk tree's driver, and there a clkdlybuf4s50_1 added 2.3 ns. The loop now puts its cells beside the driver (commit of this record). On route-12 aclk trails core_clk and the loop adds no cell, so the change does not alter that build.

The balancing is not taken into the flow. At best (cts-7c) it brings core_clk's spread at the tree stage from 0.73 to 0.54 ns, still over the 0.5 ns target before routing, which added 0.3 ns of spread in cts-5 (0.50 ns at the tree stage, 0.82 ns on the global routes), and it moves the latest register from 3.66 ns to between 3.82 and 3.96 ns, further from the 3.5 ns insertion target. What is left after balancing is the spread inside each tap (up to 0.32 ns) and the overshoot of one delay cell. The core_clk insertion and skew targets stay open after three attempts (cts-4, cts-5 and this run), with the figures of the clock report on the final layout in ``signoff/pending``.
