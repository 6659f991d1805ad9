Clock split and clock gate skew without routing: run eco-skew-1
===============================================================

eco-skew-1 ran ``runs/eco-skew-1.tcl`` at commit 3bd8f49 on route-6's detailed route database (``5_2_route.odb``, the same as route-5's and route-7's), timed on the sign-off's parasitics of that database (ss and ff) and, for the nets that the steps change, on the flow's placement estimates. It runs the two steps that the functional ECO pass of that commit runs first, ``split_clock_nets 0.2 0.4 150.0`` and ``skew_clock_gates 0.1 0.15 1.5`` from ``flow/eco.tcl``, without legalization or routing, and prints the flow's slack table (flow constraints, both corners loaded) and the spread of the port registers' clock arrival at ss after each. It ran on 4 threads, in a scratch folder.

The port registers are counted by the script itself, as the endpoints of paths from the inputs and the startpoints of paths to the outputs, clock gates left out (1,257 for core_clk, where the sign-off counted 1,250 in signoff-6); the sign-off's own list was not read.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after the split
     - after the gate skew
   * - core_clk setup WNS, flow constraints
     - -0.78 ns
     - -1.02 ns
     - -0.62 ns
   * - core_clk setup TNS and failing endpoints
     - -31.97 ns, 200
     - -430.61 ns, 1,075
     - -21.45 ns, 139
   * - core_clk hold WNS (two-corner session)
     - -0.23 ns
     - -0.38 ns
     - -0.84 ns
   * - core_clk port registers: mean clock arrival at ss, worst distance from it
     - 6.071 ns, 0.334 ns
     - 5.608 ns, 0.228 ns
     - 5.608 ns, 0.228 ns
   * - aclk setup WNS
     - -0.71 ns (1 endpoint)
     - +0.82 ns
     - +0.82 ns

The split took 56 clock nets with 156 new buffers; the skew delayed 74 clock gates (the scheduler's slot bitmap groups and the store's free-list groups) with 220 cells. The hold misses that the later capture makes are left to the pass's hold repair, which this run does not do.

Earlier versions of the split, run in the same way on the same database during the same work, differ as follows (their scripts are not kept; the figures are the same script's port register spread):

- a stage after every clock net with any load over 0.2 ns at ss, as in run clock-split-1 and route-7: not run here; route-7's sign-off run found core_clk port skew 0.558 ns
- a stage after every net with a register, gate or macro clock pin over 0.2 ns, or any load over 0.4 ns: 56 nets, 207 buffers, core_clk port registers' mean 6.402 ns, 93 of them more than 0.5 ns after it (worst 0.582 ns)
- the same with the nets of every port register of a clock split as well: 210 nets, 432 buffers, 92 more than 0.5 ns after the mean (worst 0.592 ns)

A trace of the clock paths showed why: a stage after the core_clk root mux, split for the aclk divider's register beside it, moved every core_clk register 0.31 ns later, and the registers of a stretched leaf, late already, got a stage of their own as well. The flow's split therefore clones a clock-buffer driver and splits off only the loads over the limits behind a mux, gate or register.

What this run does not show: the split's effect on setup here comes from estimated wires for the cloned buffers' input nets, which are longer than before, and route-7, with a stage after every split net, improved setup after routing where this estimate got worse. The routed result is judged by route-8's sign-off run.
