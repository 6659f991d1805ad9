Run route-9-eco: the functional ECO pass on route-9's routed database
=====================================================================

route-9's detailed route (commit 32c20c4) was taken through the functional ECO pass of commit 75b6085 in its own build folder, to see what the pass does to the designed clock tree before the next build reached it. The pass timed the block on the sign-off's parasitics of the routed database, split the clock nets with a pin over 0.2 ns of slew at ss, delayed four clock gates, repaired setup and hold, and routed 12,714 nets again (one restart on a pin without an access point, ``u_regs.s_axil_awready/RESET_B``). Its repair log ended at +0.041 ns of setup, but the timing on the flow's own extraction of the routed result read much worse::

   eco: eco before core_clk           -0.400    -17.530      146       0.02
   eco: 32 clock nets split with 86 buffers
   eco: 7 clock gates short of setup on their registers, 4 delayed with 4 cells
   eco: eco after core_clk            -1.450   -696.540     1826       0.01

The worst paths after the pass start on aclk registers (``u_regs.tx_reset[3]`` into ``g_link[2].u_tx_engine.query_slot[6]``, -1.45 ns). On them the aclk root mux (``u_aclk_divider.u_root.u_mux``, mux2_4) takes 1.50 ns at ss, where the clock tree stage had put a clkbuf_16 beside it to drive the aclk leaves. The split treated that clkbuf_16's net as stretched and cloned the buffer six times, each clone fed from the mux's net at the centre of its group of leaves, so the mux drove six long wires. The split also added stages behind 16 clock gates and seven ungated branch buffers, and clones on four TX word clock mux nets and on tap nets.

.. list-table::
   :header-rows: 1

   * - Figure (func_r4 at ss)
     - Before the pass (sign-off parasitics)
     - After the pass (flow's extraction)
   * - core_clk setup WNS
     - -0.400 ns
     - -1.450 ns
   * - failing endpoints, TNS
     - 146, -17.53 ns
     - 1,826, -696.54 ns
   * - core_clk hold WNS
     - +0.02 ns
     - +0.01 ns

The split was made for the tree builder's stretched nets. The designed trees build leaves of at most 24 pins within 400 um and drive aclk and the TX word clocks from a clkbuf_16 beside their muxes, so the split no longer has a cause there, and it now does harm. Commit 9d8fb83 takes it out of the functional pass. The clock-pin slew limit at tt is judged by the sign-off's clocks check on the next build (route-10).

Not done: the scan and electrical passes, finish and sign-off on this database, which was stopped after the functional pass. Its "after" figures come from the flow's extraction in a two-corner session, which mixes corners in aclk's latency, so the sign-off's figures would differ. The large change of setup, and the mux's 1.50 ns, do not depend on that.
