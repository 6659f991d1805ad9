Rebuild route-5 and run signoff-5
=================================

route-5 is the first layout built with the constraints of commit 0f592be (crossing bounds for the TX word clocks and the idle reference, resets held released in scan_shift). ``make gds`` at commit d7e6356 built it from synthesis in an empty build folder, with three changes made for it: scan_in[0] beside the word clock pins, a 20% slew and capacitance margin in the functional ECO pass's ``repair_design``, and 8 threads up to the clock tree and 10 from global routing on. The RTL is that of commit 0d66138, as in route-3 and route-4.

Placement and routing
---------------------

Synthesis gave 64,126 cells (64,118 for route-3 and route-4), and scan replacement the same 15,628 flops. Chain 0 again starts on the TX clock muxes' falling-edge enable registers, now about 0.9 mm of Manhattan distance from scan_in[0] where route-4 had about 2.5 mm. The global route met the stage's gate by a small margin, far better than route-4's::

   route-4  grt: core_clk  -1.670  -163.060  495 endpoints   1 congested gcell
   route-5  grt: core_clk  -0.530    -7.210   76 endpoints   3 congested gcells (limit -0.54 ns)

The constraints, the scan port and the thread count all changed between the two, so this run does not tell which of them moved the placement. The detailed route ended at 0 markers after three antenna rounds, with 6,445,637 um of wire and 799,633 vias (route-4: 6,445,496 um, 801,066 vias). It took 50 minutes on 10 threads, against 69 on 7.

Functional ECO pass
-------------------

On the sign-off's parasitics of the detailed route, core_clk read -0.78 ns (200 endpoints, -31.97 ns) and aclk -0.71 ns on one endpoint. With the 20% margin ``repair_design`` found 3,378 slew, 35 capacitance and 3 fanout violations, resized 2,615 cells and inserted 871 buffers on 1,208 nets; setup repair left one endpoint (-0.30 ns on ``u_regs.s_axil_rdata[10]``), and hold repair added 21 buffers for 32 endpoints. The pass routed 16,524 nets again (4,193 on route-4, without the margin), from 47,787 violations down to 7 in 64 iterations. Two repeater nets were left shorted into the calendar SRAMs: their global routes ran straight across the calendar island on met1 and met2 (``net59276`` over ``u_calendar1`` from ``wire59280`` south of the island to ``wire59281`` north of it, ``net58191`` over ``u_calendar0``). The pass's two further rounds gave both nets the same routes again, and it passed 17 markers on. Its own extraction then read core_clk -0.69 ns (267 endpoints, -37.97 ns) and aclk -0.10 ns. The pass took 57 minutes.

Scan ECO pass and finish
------------------------

The scan pass found scan_clk hold at -0.55 ns, and setup met by +0.53 ns. Its first attempt stopped on DRT-1231 (``u_scheduler.g_link[0].g_group[9].group_state[12]/RESET_B``), and the second inserted 99 hold buffers for 217 endpoints and routed 1,249 nets. The same two nets stayed shorted. The pass's rounds cleared their guides and ran an incremental global route, whose report showed no demand on any layer, so the detailed router had no guides for them and left both open (in a trial on the functional pass's database, an incremental global route in a new session reported GRT-0009, rerouting 0 nets). The pass stopped with ``eco: some nets are not routed`` and wrote ``5_4_eco_scan_failed.odb``.

To finish the run in the session, that database was copied to ``5_4_eco_scan.odb`` by hand and ``make -o <build>/5_4_eco_scan.odb gds`` ran the finish stage of commit bac9a8a, which routes again the nets that the ECO passes' reports show shorted into a macro, with each macro closed to the global router except one gcell at each edge: the global router routed the two nets alone (1,932 um), and the detailed router went from 114 violations to 0, with no short left. The first antenna round (427 violations in the global router's check) then routed with 0 markers, but the second (27 nets, 79 diodes) stopped on ``GRT-0232`` (routing congestion too high), most likely because the closed area took the gcells of pins just inside a macro's edge. Commit 836e6f8 leaves two gcells (14 um) open at each edge, and the finish stage ran again from the same database with it.

Commit 285d1db put the same closing into both ECO passes, before their global route and in their rounds, so the next ``make`` runs both passes again with it. route-5's ECO passes therefore ran with the ECO stage of commit d7e6356, and its finish stage with that of 836e6f8. A first start of that finish run without the absolute path in ``-o`` began the detailed route stage again, since ``route.tcl`` is one of its inputs; it was stopped after a few seconds, before it wrote a database, but its log replaced the detailed route's own (the figures above were read from it before).
