Make-built layout route-4 and run signoff-4
===========================================

route-4 is what ``make gds`` at commit 705afdf builds from place-10's placement (RTL of commit 0d66138): the clock tree, scan clock balance, hold at each corner, global and detailed route stages ran again, because ``repair.tcl`` had changed since route-3 (comments and a moved procedure), then both ECO passes and the finish stage, on 5 and 7 threads. Nothing was started by hand.

Rebuild
-------

The stages before the ECO gave route-3's figures exactly: global route -1.666 ns after repair, a first detailed route with 0 markers, three antenna rounds, and 6,445,496 um of wire with 801,066 vias. Runs at a fixed thread count repeat.

ECO passes
----------

The functional pass timed the block on the sign-off's parasitics of ``5_2_route.odb`` (-2.13 ns at ss, 693 endpoints, as in route-3). Its first attempt stopped on ``DRT-1231`` on the pin of route-3 (``u_scheduler.g_link[2].g_group[8].group_state[5]/RESET_B``) at 90% of the first iteration. The Makefile ran the pass again in a new session (``run_restartable_stage``), which repeated the same repair and routed the cell's six nets whole with the 4,187 others::

   repair_design    352 cells resized, 217 buffers on 566 nets
   repair_timing    63 buffers removed, 49 inserted, 47 cells sized up, 13 pin swaps; RSZ-0062
   hold             25 buffers for 33 endpoints
   global route     total overflow 255
   detailed route   19,015 -> 2,552 -> 2,039 -> 265 -> 85 -> 63 -> 63 -> 0 violations

The pass's own extraction then read core_clk -0.83 ns (65 endpoints after the finish stage, -11.4 ns in all). route-3's pass in the same session as its failed route had stalled at 12,798 violations; in a new session the same reroute converged.

The scan pass (scan_shift constraints, hold only) found scan_clk hold at -0.50 ns, inserted 151 buffers for 176 endpoints, and routed 850 nets from 978 violations to 0 (-0.07 ns on its own extraction afterwards). The finish stage needed no second attempt: five antenna rounds (0 markers after each) left 1 net over the rule in the flow's check, and 6,455,611 um of wire with 807,144 vias.

Stage times: the functional pass 10 minutes in its first attempt and 19 in its second, the scan pass 9 minutes (each ECO pass after a 3-minute parasitics run of the sign-off), the finish stage 38 minutes.
