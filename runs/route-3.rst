Routed layout route-3
=====================

route-3 is place-10 (the RTL of commit 0d66138) after grt-8, routed by the detailed route stage of commit f673035 on 7 threads. Its functional ECO pass (stage of commit b458522, 7 threads) ended with 12,798 DRC violations, so the ECO passes were left out and the detailed route's database was taken straight to the finish stage, by hand. That stage stopped in its first antenna round on a pin without an access point; it was started again with the retry of commit b166508 (route-3f). Neither route-3 after its ECO nor route-3f is what ``make`` builds: ``make`` would go through the failed ECO pass.

Detailed route
--------------

The first route took 28 minutes and ended with 0 markers (6,445,496 um of wire, 801,066 vias after the antenna rounds). Three rounds of antenna repair followed, about 13 minutes each, all ending with 0 markers::

   antenna violations (nets)   1,139 -> 77 -> 15 -> 4

The stage took 67 minutes; cell area 3,196,424 um2, 57% of the core with the macros.

Functional ECO pass
-------------------

The pass timed the routed block on the sign-off's parasitics of 5_2_route.odb (``signoff run --only parasitics``, 3 minutes). Before the repair, at ss (slack per clock, the ECO session's two corners)::

   core_clk   setup -2.130 ns, -257.6 ns, 693 endpoints
   aclk       setup -0.010 ns (1 endpoint)
   every other clock met setup

repair_design resized 352 cells and inserted 217 buffers on 566 nets. The setup repair, bounded at 300 iterations without its last gasp, ran 962 iterations and ended at -1.002 ns (``g_link[1].u_rx_port.u_fifo.empty``), with 63 buffers removed, 49 inserted, 47 cells sized up and 13 pin swaps; the hold repair inserted 25 buffers for 33 endpoints. The iteration bound is therefore not what ends this repair either. 4,187 nets were routed again. The first detailed route stopped with ``DRT-1231`` (no access point on ``u_scheduler.g_link[2].g_group[8].group_state[5]/RESET_B``, a net that the repair had not touched); the stage as committed at b458522 took the wires off that cell's nets (its reset, data and clock nets: ``_03313_``, the register's own output net, ``net48173``, ``u_scheduler.g_link[0].g_group[8].group_state[1]``, ``net56642`` and a clock leaf net) and routed them globally again, and the second detailed route got past pin access. The repair before it gave the same figures in both runs of the pass.

That detailed route did not converge. Its violations fell from 71,166 to 12,965 in four iterations and then stayed at 12,798 or 12,799 from the 6th iteration to the end: 10,000 shorts (the report stops there), 1,638 metal spacing, 14 cut shorts, 8 cut spacing and 4 min holes, on met1 to met4 across many nets, 486 of them against VPWR and VGND. Two rounds of routing the three nets shorted into ``u_scheduler.u_calendar1.u_macro`` again changed nothing. The pass's global route of the whole block had left an overflow of 254 before it. The pass's own extraction of the result read core_clk -0.73 ns (55 endpoints), which means little on a layout with that many shorts. Trial 9 of the same procedure on route-2 ended with 18 markers; what differs here is not known: the failed first detailed route and the incremental global route after it, or place-10's higher density (57% of the core), are the candidates. The database is kept in the build folder only.

The scan ECO pass was stopped while it extracted the failed database, and the finish stage (commit b458522, 7 threads) was run by hand on a copy of the detailed route's ``5_2_route.odb`` named as its input.

Finish stage
------------

The finish stage (commit b458522, 7 threads, started by hand with ``5_2_route.odb`` copied to its input name) found 4 nets over the antenna rule and repaired them, and its first detailed route stopped after about a minute with ``DRT-1231`` on the same pin as the ECO pass, ``u_scheduler.g_link[2].g_group[8].group_state[5]/RESET_B``. Commit b166508 moved the ECO pass's retry into a procedure that every antenna round uses too, and the stage was started again at 01:38 on the same input.

The retry got past pin access in the finish stage too: it took the wires off the cell's six signal nets (``_03313_``, its output net, ``net48173``, ``u_scheduler.g_link[0].g_group[8].group_state[1]``, ``net56642`` and the clock leaf net) and routed them globally again. The detailed route after it, which had only those nets and the four antenna nets' diodes to route, then started with 61,576 violations in its first iteration, as the ECO pass's second detailed route had started with 71,166 and stalled at 12,798. So a detailed route that follows a failed one in the same session does not start from the routed database's clean state, and the retry as written does not give a usable layout. The stage was still in its second iteration when this record was written, and no sign-off run of route-3 was made in this session.

What is open from route-3:

- setup on the detailed route: -2.13 ns at ss on the sign-off's parasitics, 693 endpoints, before any ECO;
- an ECO reroute that leaves the layout clean: trial 9 on route-2 ended with 18 markers, route-3's pass with 12,798;
- DRT-1231 on ``group_state[5]/RESET_B`` once antenna diodes or ECO cells are legalized beside it: the retry in the same session is not the answer; taking the cell's wires off before the first detailed route of the session, or a fresh session, is the next thing to try.
