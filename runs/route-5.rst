Rebuild route-5 and run signoff-5
=================================

route-5 is the first layout built with the constraints of commit 0f592be (crossing bounds for the TX word clocks and the idle reference, resets held released in scan_shift). ``make gds`` at commit d7e6356 built it from synthesis in an empty build folder, with three changes made for it: scan_in[0] beside the word clock pins, a 20% slew and capacitance margin in the functional ECO pass's ``repair_design``, and 8 threads up to the clock tree and 10 from global routing on. The RTL is that of commit 0d66138, as in route-3 and route-4.

Placement and routing
---------------------

Synthesis gave the same 64,118 cells as for route-3 and route-4, and scan replacement the same 15,628 flops. Chain 0 again starts on the TX clock muxes' falling-edge enable registers, now about 0.9 mm of Manhattan distance from scan_in[0] where route-4 had about 2.5 mm. The global route met the stage's gate by a small margin, far better than route-4's::

   route-4  grt: core_clk  -1.670  -163.060  495 endpoints   1 congested gcell
   route-5  grt: core_clk  -0.530    -7.210   76 endpoints   3 congested gcells (limit -0.54 ns)

The constraints, the scan port and the thread count all changed between the two, so this run does not tell which of them moved the placement. The detailed route ended at 0 markers after three antenna rounds, with 6,445,637 um of wire and 799,633 vias (route-4: 6,445,496 um, 801,066 vias). It took 50 minutes on 10 threads, against 69 on 7.

Functional ECO pass
-------------------

On the sign-off's parasitics of the detailed route, core_clk read -0.78 ns (200 endpoints, -31.97 ns) and aclk -0.71 ns on one endpoint. With the 20% margin ``repair_design`` found 3,378 slew, 35 capacitance and 3 fanout violations, resized 2,615 cells and inserted 871 buffers on 1,208 nets; setup repair left one endpoint (-0.30 ns on ``u_regs.s_axil_rdata[10]``), and hold repair added 21 buffers for 32 endpoints. The pass routed 16,524 nets again (4,193 on route-4, without the margin), from 47,787 violations down to 7 in 64 iterations. Two repeater nets were left shorted into the calendar SRAMs: their global routes ran straight across the calendar island on met1 and met2 (``net59276`` over ``u_calendar1`` from ``wire59280`` south of the island to ``wire59281`` north of it, ``net58191`` over ``u_calendar0``). The pass's two further rounds gave both nets the same routes again, and it passed 17 markers on. Its own extraction then read core_clk -0.69 ns (267 endpoints, -37.97 ns) and aclk -0.10 ns. The pass took 57 minutes.

Scan ECO pass and finish
------------------------

The scan pass found scan_clk hold at -0.55 ns, and setup met by +0.53 ns. Its first attempt stopped on DRT-1231 (``u_scheduler.g_link[0].g_group[9].group_state[12]/RESET_B``), and the second inserted 99 hold buffers for 217 endpoints and routed 1,249 nets. The same two nets stayed shorted. The pass's rounds cleared their guides and ran an incremental global route, whose report showed no demand on any layer, so the detailed router had no guides for them and left both open (in a trial on the functional pass's database, an incremental global route in a new session reported GRT-0009, rerouting 0 nets). The pass stopped with ``eco: some nets are not routed`` and wrote ``5_4_eco_scan_failed.odb``.

To finish the run in the session, that database was copied to ``5_4_eco_scan.odb`` by hand and ``make -o <build>/5_4_eco_scan.odb gds`` ran the finish stage of commit bac9a8a, which routes again the nets that the ECO passes' reports show shorted into a macro, with each macro closed to the global router except one gcell at each edge: the global router routed the two nets alone (1,932 um), and the detailed router went from 114 violations to 0, with no short left. The first antenna round (427 violations in the global router's check) then routed with 0 markers, but the second (27 nets, 79 diodes) stopped on ``GRT-0232`` (routing congestion too high), most likely because the closed area took the gcells of pins just inside a macro's edge. Commit 836e6f8 left two gcells (14 um) open at each edge, and the finish stage ran again from the same database: the two nets routed clean again, and the second antenna round stopped on ``GRT-0232`` again, so the edge gcells were not the cause. Since the closing lasts for the rest of a session, commit 3b191df moves the reroute into a child session of its own (``macro_shorts.tcl``), whose database the finish stage then loads, so that its antenna rounds run as in route-4's finish stage. The third finish run, from the same database, routed the two nets in the child session (0 shorts after).

Commit 285d1db put the same closing into both ECO passes, before their global route and in their rounds, so the next ``make`` runs the detailed route stage (of which ``route.tcl`` is an input) and every stage after it again. route-5's ECO passes therefore ran with the ECO stage of commit d7e6356, and its finish stage with that of 3b191df. A first start of that finish run without the absolute path in ``-o`` began the detailed route stage again, since ``route.tcl`` is one of its inputs; it was stopped after a few seconds, before it wrote a database, but its log replaced the detailed route's own (the figures above were read from it before).

The finish stage then ran three antenna rounds (427, 24 and 6 nets in the global router's check, 0 router markers after each) and left no antenna violation in the flow's check. The final layout has 6,495,506 um of wire and 813,183 vias, and the flow's own extraction read core_clk -0.62 ns (271 endpoints, -37.77 ns) and aclk -0.11 ns. The finish stage took 27 minutes.

Sign-off run signoff-5
----------------------

``signoff run signoff/raton_rp3.toml --record -j 7`` judged route-5 with the configuration and pending list of commit 3b191df in 61 minutes::

   SIGNOFF FAIL raton_rp3 (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The antenna check failed only on the pending list, whose antenna row no longer matched a miss (``nothing fails under the pending row raton_rp3:antenna: remove the row``); its layout item passed. With the row removed, ``signoff run --only antenna`` on the same layout passes (run antenna-5, commit 18ee6c1)::

   PASS  antenna      1 of 1 items passed, 105 s

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-4 (route-4)
     - signoff-5 (route-5)
   * - setup, func_r4 and func_r2 at ss
     - -1.20 ns, 313 endpoints, -57.2 ns (after the constraints of 0f592be, run sdc-1)
     - -0.92 ns, 920 endpoints, -170.1 ns (``u_store.walk_turn[0]`` to the free-list clock gate ``u_store.g_free_group[6].u_free_gate``)
   * - setup, scan_shift at ss
     - -0.42 ns on scan_in[0]
     - +0.37 ns
   * - hold
     - met everywhere (+0.03 ns)
     - -0.011 ns at tt and -0.004 ns at ff on ``s_axil_araddr[9]`` into ``u_regs.address[9]`` in func_r4 and func_r2; scan_shift met
   * - antenna
     - 1 net
     - 0 nets
   * - slew and capacitance at ss
     - 1,020 and 6 pins
     - 570 and 1 pins (worst slew 1.87 ns on ``place53731/A``; ``u_scheduler.u_calendar1.u_macro/dout1[17]`` at 28.07 fF against 27.56 fF)
   * - clock-pin slew at tt
     - 1,081 ps, 254 pins over 150 ps
     - 635 ps on ``u_regs.address[3]/CLK``, 284 pins over
   * - DRC, LVS, routing, gate-level bench, crossings, power, IR drop
     - pass
     - pass (247.3 mW on the workload at tt, IR drop 0.05%)

The setup misses at ss group as follows (endpoints and their summed slack): the scheduler's slot bitmaps, 452 and -88.7 ns; link paths, 235 and -42.2 ns; the store's free-list clock gate enables, 198 and -34.0 ns; the local egress queue pointers, 32 and -4.8 ns. The worst now start at the store's release walk (``walk_turn``) and end at a free-list group's clock gate. The rebuild moved the worst slack by 0.28 ns but tripled the failing endpoints, so neither layout meets setup, and the change of placement between them was not isolated (constraints, scan port and thread count all changed). The hold miss is on an AXI4-Lite address input at the fast and typical corners, by less than the 50 ps uncertainty; the flow's hold repair runs with both corners in one session and a 0.03 ns margin.

With the 20% margin of the functional ECO pass, the slew misses at ss fell from 1,020 to 570 and the capacitance misses from 6 to 1, on another placement, so not all of the change is the margin's. The worst net left (``place53731/A`` at 1.87 ns) was not examined.

The project's own checks on route-5's final layout, run by hand after the sign-off run (as ``make signoff`` would, without the sign-off run again): the scan shift simulation passes for all 8 chains (1,952 to 1,955 elements, 20 lockup latches), no control output is unknown in 5,000 ns after reset, and the clock report fails 14 targets at ss and ff (core_clk 6.51 ns of insertion and 1.18 ns of skew at ss, 2.56 ns and 0.49 ns at ff; the TX word clocks 4.21 to 4.76 ns against 4.0 ns at ss; aclk 2.05 ns from core_clk at ss and 0.93 ns at ff). The floorplan check passes on route-5's placed database (``3_5_place_dp.odb``), where ``make signoff`` runs it; run on the final layout as well, it fails the east-strip density (the filler cells count, 99.5%) and its trace of chains 1, 2, 5 and 7, which ends at each chain's last flop without reaching scan_out. Why that trace stops was not found; the scan shift simulation of the same layout shifts every chain. ``make -o <build>/6_final.odb handoff`` wrote route-5's hand-off views. ``runs/signoff-5.png`` is route-5's layout picture from its GDS stage.
