route-11: tree v4 to GDS, and the macro short at its cause
=========================================================

route-11 is the first build of clock tree v4 (run cts-5) to GDS. Its placement, tree, global and detailed routes come from commit d96c6c1, its three ECO passes from 7b300e5, and its finish and GDS from 1bc2084. The first finish, at b3bc233, was stopped (see below). No single commit builds this layout, so it is a trial and not the hand-off layout. Its sign-off run was made from a checkout of 1bc2084 with ``build`` pointing at its build folder.

Routing and ECO
---------------

The global route had no congested gcell and setup -0.03 ns on one endpoint. The detailed route ended with no router marker after three antenna rounds (89 minutes). The ECO passes read the sign-off's parasitics before each.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After (flow extraction)
     - Router
   * - functional
     - core_clk -0.24 ns, 64 endpoints
     - +0.07 ns, hold -0.01 ns
     - 12,009 nets, 0 markers
   * - scan_shift hold
     - -0.86 ns
     - -0.14 ns
     - 594 nets, 0 markers
   * - electrical
     - core_clk -0.13 ns, 16 endpoints
     - +0.16 ns, hold +0.01 ns
     - 2,054 nets, 7 markers: net54431 shorted into store slice 3 after both new routes

net54431 runs from a wire buffer that the electrical repair placed north of slice 3 to a buffer in the 74 um strip south of it. Its new global route crossed the slice with 61 gcells of overflow on met4, the same signature as route-10's tap net ``core_tree_net_1201`` across slice 0. The first reading, that met4 was closed to the global router needlessly, was wrong: the SRAM's own obstructions cover met4, and with met4 left open finish's new route kept the same overflow, so that finish was stopped. A test on the ECO database showed the cause. With five rounds of overflow removal the router never widened its search far enough, and in the seventh of 30 rounds it took the net round the slice on 1,580 um with no overflow. The new route of a shorted net now runs 30 rounds (commit b259fb7). With the same 30 rounds for the ECO passes' full global route, route-12's first functional pass went from -0.15 ns before its repair to -0.51 ns on 141 endpoints after its new routes (its repair also had the 0.2 ns setup margin of commit 633220b), so that route keeps five rounds (commit 5117482). Finish at 1bc2084 then routed the net round the slice, and the final database has no router marker after two antenna rounds.

Sign-off run
------------

``SIGNOFF FAIL``, with these checks not passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.060 ns at ss on 2 of 42,310 endpoints in func_r4 and func_r2, ``g_link[3].u_tx_engine.query_slot[0]`` to ``state[8]``; hold met everywhere (least +0.014 ns, scan_shift at ff)
   * - clocks
     - core_clk port skew 0.615 ns at ss (111 of 1,250 port registers, latest ``u_local_egress.spare_beat[296]``); clock-pin slew 302 ps at tt on 97 of 15,648 pins (the TX clock muxes' synchronizers on the TX reference roots)
   * - electrical
     - 280 pins over 0.5 ns at ss in each mode and 9 at tt: 165 antenna diodes, 57 tree cell inputs (the TX and aclk roots' leaves, 0.68 ns) and the rest on signal nets, worst ``place33689/A`` at 0.768 ns on net54431 after its route round slice 3
   * - rebuilt
     - no hand-off views committed yet
   * - record
     - ``runs/signoff.csv`` holds signoff-8's figures; this run was not recorded

DRC (0 violations), LVS, antennas, the routing check (0 router violations), the bench, the gate-level bench, coverage (99.25% of lines, 98.17% of branches), mutants (90% and 95%), equivalence, crossings, the constraint checks, power (221.6 mW at tt on the workload) and IR drop (0.05%) pass.

Against route-10's unfinished run, setup went from -0.037 ns on 4 endpoints to -0.060 ns on 2, the pins over the slew limit at ss from 1,032 to 280, the clock pins over 150 ps at tt from 103 to 97, and DRC and LVS from failing on the tap net short to clean. Port skew, which passed on route-10, fails.

Project checks
--------------

The floorplan check, the four-state simulation and the scan shift simulation (8 chains) pass. The clock report fails 12 targets at ss: core_clk 3.005 to 4.094 ns (spread 1.089 ns, latest ``u_store.u_slice0.u_macro/clk0``), the TX word clocks 2.60 to 3.34 ns with spreads of 0.52 to 0.60 ns, aclk inside core_clk's range; every target is met at ff. The hand-off views were written from this layout and the model check fails on one port: ``rx_rst_n[2]`` setup at slow in func_r4 and func_r2, where the model is 0.036 ns more pessimistic than the flat block against a tolerance of 0.02 ns. Its pin carries 0.037 pF against 0.012 pF on the other RX resets, and the top's driver sees that as one lumped load while the flat block's driver sees the wire's resistance too. The bad model case was not run on these views.

Causes left for route-12
------------------------

Tree v5 (run cts-6) is built for the tree inputs over the slew limit and the TX reference roots' clock pins. The signal nets over the limit are nets that routes took round a macro after the electrical repair had sized them for a straight wire. The two setup endpoints and the port skew are read again on route-12.
