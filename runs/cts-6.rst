cts-6: clock tree v5 for the slew limits
========================================

Route-10's sign-off run found 1,032 pins over the 0.5 ns slew limit at ss and 103 clock pins over 150 ps at tt. Of the pins at ss, 439 were inputs of tree cells and 461 antenna diodes on the same nets, so most of the class came from about twenty tree drivers. The clock tree stage of route-11 (tree v4 of cts-5, commit 7b300e5) was read with placement parasitics at ss and tt. The worst drivers were:

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads
     - Half perimeter
     - Slew at ss
   * - clkbuf_16 after the link 0 TX clock mux
     - 15 leaves and the tx_clk[0] port buffer
     - 1,302 um
     - 0.70 ns
   * - clkbuf_16 after the aclk mux
     - 10 leaves and the aclk port buffer
     - 1,208 um
     - 0.62 ns
   * - tap core_tree_1190 (clkinv_16)
     - 15 branch cells
     - 1,355 um
     - 0.57 ns

At tt, 83 clock pins were over 150 ps: the 48 loads of the two TX reference roots, whose buffer beside each pin drove the four TX clock muxes along the east edge (up to 0.43 ns), and two free-list leaves of 16 registers over 359 and 387 um (159 ps). The placement estimate read 0.716 ns on route-10's worst tap where its sign-off extraction read 0.737 ns, so the estimate is close enough to judge trials by.

Trials
------

Each trial ran the clock tree stage alone on route-11's placement at the flow's thread count, and was read with the same two scripts (slew of every tree net at ss, clock-pin slew at tt). core_clk figures are the stage's own table (both corners loaded, which is sound for core_clk); the aclk lead is the stage's one-corner measurement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Worst tree net at ss
     - Clock pins over 150 ps at tt
     - core_clk at ss, final table
     - aclk lead
   * - cts-5 (route-11)
     - tree v4
     - 0.70 ns, 6 drivers over 0.5 ns
     - 83
     - 3.12 to 3.65 ns (0.53)
     - -0.16 ns
   * - cts-6a
     - leaves within 300 um, taps doubled over 900 um, one level of branches in the TX and aclk trees, a leaf at each TX clock mux on the reference roots
     - 0.59 ns (last-level node over 7 taps)
     - not read
     - 3.12 to 3.75 ns (0.63)
     - -0.29 ns
   * - cts-6b
     - leaves within 350 um, last-level nodes doubled over 1,200 um, two levels of branches, aclk divider on the root mux
     - 0.60 ns (last-level node over 7 taps)
     - 2
     - 3.08 to 3.72 ns (0.64)
     - -0.35 ns
   * - cts-6c
     - 6b with at most four taps to a last-level node, divider register and mux sized up
     - 0.50 ns (a level 2 node over 4 children)
     - 2 (divider register 159 ps)
     - 2.93 to 3.66 ns (0.73)
     - -0.18 ns
   * - cts-6d
     - 6c with every level below the top doubled the same way
     - 0.59 ns (top node over 3 children)
     - not read
     - 3.30 to 4.15 ns at ss, one corner
     - -0.01 ns
   * - cts-6e
     - 6c with the divider on the top node again
     - not read
     - not read
     - not read
     - -0.61 ns
   * - cts-6f
     - 6c with a clkbuf_2 between the root mux and the divider register
     - 0.50 ns, then 0.475 ns
     - 1 (u_scheduler.u_calendar0.u_macro/clk1, 154 ps)
     - 2.94 to 3.66 ns (0.73)
     - -0.34 ns

cts-6f is taken into the flow (commit ae0074d). It leaves two tree nets near the slew limit on the estimate and one SRAM clock pin 4 ps over at tt, so both classes may keep a few pins after routing; the sign-off run of route-12 gives the figures. The price is balance. Doubling a tap or node leaves each copy lighter than its siblings, and core_clk's spread at the tree stage grows from 0.53 to 0.73 ns, with the earliest registers under the doubled cells (``u_router.delay_table``, 3.10 ns at ss in one corner) and the latest under the level 2 node that drives four children (``u_scheduler.i3_window``, 3.87 ns). aclk now trails core_clk's mean by 0.34 ns, inside core_clk's range, so the stage adds no delay cell.

Not done: the remaining two nets were not sized by hand, and the spread was not balanced by delay at the early taps. The clock report on the global routes and the extracted layout comes with route-12.
