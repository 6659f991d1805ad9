route-16: the RTL and flow changes after release 1.0, laid out
==============================================================

route-16 is the first layout after release 1.0. It was built from an empty build folder by ``make gds handoff`` at commit f0591e0, with the flow's thread counts (8 for placement and the tree, 10 for routing). That commit holds four of the five RTL changes listed in the README (local messages, round trip, clock stop under rst_n, DELAY saturation) and the TX framer's queue of four slots, but not the TX engine that enters its next slot on the calendar answer, which was merged later (commit f768db9). It also holds the flow changes: the SRAM derate on the macros' setup and hold checks (the hold part, an early factor of 0.90, was taken out afterwards in commit a118952, because the sign-off's constraint check counts it as optimistic), the detailed placement step that moves an input port's only buffer to its pin, and timing models written from the sign-off's parasitics of each corner.

Synthesis gave 66,364 cells (route-12: 64,118), most of the difference being the fourth entry of each TX framer queue (152 flops a link). Detailed placement moved two port buffers to their pins: ``wire10188`` of m_axis_tready by 521 um and ``wire10178`` of rx_rst_n[0] by 80 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-12
     - route-16
   * - detailed placement, core_clk setup (placement parasitics)
     - route-11's placement, not rebuilt
     - +0.29 ns, hold +0.06 ns
   * - clock tree, core_clk at ss (flow estimate)
     - tree v5 (run cts-6) on route-11's placement
     - 2.875 to 3.722 ns (spread 0.846 ns), 13,020 registers
   * - global route, core_clk setup at ss
     - -0.09 ns, 2 endpoints
     - -0.52 ns, 108 endpoints, TNS -6.94 ns; 2 congested gcells
   * - detailed route
     - 0 markers
     - 0 markers after the first route (54 min) and after each of three antenna rounds (1 h 58 min in all)
   * - functional ECO pass, before repair (sign-off parasitics)
     - not in its record
     - core_clk setup -0.55 ns on 38 endpoints, TNS -5.00 ns, hold -0.08 ns
   * - functional ECO pass, after its repair, before the routes (its own view)
     - not in its record
     - setup +0.202 ns (worst endpoint ``u_local_ingress.message[11]``), hold +0.031 ns; 13,001 nets to route again

The global route's worst paths all start at ``u_regs.address[2]`` and end in the local ingress (``s_axis_tready`` at -0.518 ns with 9,812 um of wire over 2,722 um, then ``message`` and ``skid_message`` bits). They run from the route table write's index compare, through the local hold and the arbiter's grant, to the ingress registers' enables, from the AXI4-Lite unit on the south edge to the local port on the west edge. The local ingress's new ready term (the queue's level for the next cycle) adds to the end of that path. The functional ECO pass's repair brought them to +0.20 ns in its own view.

The build was stopped while the functional ECO pass routed those nets again, so route-16 has no finished database, no hand-off views and no sign-off run, and the scan_shift and electrical passes, finish, GDS, the timing models from the sign-off's parasitics and the model check on them were not reached. The next layout is built at the head of main, which also holds the TX engine change, and is judged by ``make signoff``.

Stage times, on a machine shared with testbench builds and a second placement: global placement 35 min, clock tree, scan clock balance and input hold repair 17 min, global route 20 min, detailed route with three antenna rounds 1 h 58 min.
