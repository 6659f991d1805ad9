route-19: the counter event register, laid out (not finished), and a leaf span trial
====================================================================================

route-19 is the layout of commit c2dfc33, which registers every counter's count event before the counter's clock gate (run history, section RTL changes after the freeze). It is meant to take away the cause of route-18's one setup miss, a port input (``m_axis_tready``) that reached a counter clock gate's enable in the same cycle, across the die, behind its input hold cell. Its build inputs are those of every later commit of this session, which changed documents, the run records and ``scripts/clock_trace.tcl`` only. It was started from an empty build folder by ``make gds handoff`` at the flow's thread counts (8 for placement and the tree, 10 for routing), on cores 0 to 7, beside the trial route-19-leaf below on cores 8 to 14. The thread counts were not changed, so the figures repeat; the stage times do not, since the two builds shared the machine.

The build was in the electrical ECO pass's routing, its last pass before finish, when the session's work stopped, and was stopped there. route-19 has no electrical pass database, no final database, no hand-off views and no sign-off run beyond the checks below, and ``handoff/`` still holds route-17's views. The early sign-off run on its placed database, which CI makes, passes (run early-19).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-18
     - route-19
   * - clock tree, core_clk at ss (flow estimate, after repair)
     - 3.013 to 3.620 ns
     - 2.998 to 3.825 ns (spread 0.827 ns), aclk 2.685 to 3.150 ns
   * - global route, core_clk setup at ss after repair
     - 0.000 ns, 0 congested gcells
     - -0.033 ns, 0 congested gcells
   * - detailed route
     - 0 markers after antenna rounds of 1,778, 157 and 29 violations
     - 0 markers after three antenna rounds
   * - functional ECO pass, core_clk setup before (sign-off parasitics, flow constraints) and after (flow extraction)
     - -0.307 ns on 5 endpoints, then +0.090 ns
     - -0.290 ns on 10 endpoints (TNS -0.970 ns), then +0.100 ns; 5 of 21 clock gates delayed with 8 cells, 12,568 nets routed again, 0 markers
   * - scan ECO pass, scan_clk hold (flow extraction)
     - -0.16 to -0.01 ns
     - -0.24 to -0.11 ns, 342 nets routed again
   * - electrical ECO pass, core_clk setup before its repair (sign-off parasitics of the scan pass's database, flow constraints)
     - -0.560 ns on 246 endpoints, TNS -72.23 ns
     - -0.170 ns on 1 endpoint

The figures above are the flow's own tables, which time the flow's constraints; the sign-off's slack check has not been run on any route-19 database, so whether the sign-off meets setup at ss on it is not known.

Stage times, on a machine shared with the trial: synthesis 1.8 min, global placement 36 min, detailed placement 3 min, clock tree, scan balance and input hold 12 min, global route 18 min, detailed route 2 h 22 min (route-18 alone: 1 h 53 min), functional ECO pass 42 min (36), scan ECO pass 17 min (16).

Clock trace
-----------

``scripts/clock_trace.tcl`` traced the core_clk port registers (its own list of 1,253: the registers in the fanout of the data inputs and in the fanin of the outputs) and the clock pins with the highest slew, at ss, on the flow's constraints.

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - core_clk port registers at ss
     - worst clock-pin slew at ss
   * - route-19 clock tree (placement estimate)
     - mean 3.471 ns, 3.126 to 3.595 ns, none more than 0.5 ns from the mean
     - 0.218 ns, on a leaf of 21 pins over 328 um
   * - route-19 detailed route (sign-off parasitics at ss)
     - mean 3.844 ns, 3.256 to 4.008 ns; 1,236 within 0.1 ns of the mean; 5 registers below one branch buffer (``core_tree_1105``) 0.59 ns early
     - 0.243 ns, on a leaf of 16 pins over 329 um
   * - route-19-leaf detailed route (sign-off parasitics at ss)
     - mean 4.075 ns, 3.341 to 5.255 ns; 27 registers below one branch buffer 1.18 ns late
     - 0.222 ns, on a leaf of 16 pins over 236 um

The sign-off's parasitics and clocks checks alone on route-19's detailed route database (run clk-19) read core_clk port skew 0.530 ns at ss on 1 of 1,252 port registers (``u_local_ingress.s_axis_tready`` at 4.008 ns against a mean of 3.478 ns), and clock-pin slew at tt 151.98 ps on 16 of 16,346 pins (worst ``u_store.g_free_group[1].group_state[48]``, on the 329 um leaf above), every other item of the check passing. Both are within route-12's figures (0.633 ns on 77 registers; 157 ps on 32 pins) and miss the limits of 0.5 ns and 150 ps. They are figures of the routed database before the ECO passes and finish, not of a final layout.

On the routed database the core_clk port registers sit within 0.6 ns of each other, and no clock net's route is more than 4.1 times its pin spread (``scripts/clock_wire.py``; those nets are under 12 um). route-18's port skew of 0.830 ns at ss (latest ``u_local_ingress.message[98]`` at 4.322 ns, so-18) was measured on its final database, after the three ECO passes and finish; whether route-19's final database has it again was not measured, because the build did not reach it in the session.

The clock-pin slew rises with the leaf's span; other causes, such as the slew into the leaf, were not separated. On route-19's routed database, at ss on the sign-off's parasitics, the leaves whose worst clock pin is over 0.2 ns are:

.. list-table::
   :header-rows: 1

   * - Span of the leaf's loads
     - leaves
     - over 0.2 ns
     - worst pin slew
   * - under 200 um
     - 725
     - 0
     - 0.189 ns
   * - 200 to 250 um
     - 75
     - 3
     - 0.223 ns
   * - 250 to 300 um
     - 47
     - 5
     - 0.212 ns
   * - 300 to 350 um
     - 42
     - 18
     - 0.243 ns

Trial route-19-leaf: leaves within 250 um
-----------------------------------------

route-19-leaf took route-19's detailed placement (the same build inputs up to that stage) and built the tree with the leaf span limit at 250 um in place of 350 um (``runs/route-19-leaf-span.patch``, at commit c2dfc33), for every tree that the tree script builds, to global and detailed route at the flow's thread counts on cores 8 to 14. The tree took 943 leaves (route-19: 836) and 237 clock gate clones (163). Global route read -0.071 ns with 0 congested gcells, and detailed route left 0 markers. The sign-off's parasitics and clocks checks alone, on its detailed route database (run clk-19-leaf), read:

- clock-pin slew at tt 137.47 ps, 0 of 16,346 pins over 150 ps (route-18's final database: 164.43 ps on 71 pins);
- core_clk port skew 1.784 ns at ss, 0.979 ns at tt and 0.608 ns at ff, and scan_clk 1.796 ns, all from 27 registers of the local egress (latest ``u_local_egress.spare_beat[124]`` at 5.255 ns at ss against a mean of 3.471 ns) below one branch net, ``core_tree_net_1275``: a clkbuf_8 driving three leaves within 243 um, whose detailed route runs 2,282 um (``scripts/clock_wire.py``, 9.4 times its pin spread) and whose output slew is 1.31 ns at ss.

The shorter leaves met the clock-pin slew limit. The port skew miss is the kind that route-17 showed (``core_tree_net_1079``, 2,268 um for three loads within 177 um, also in the local ingress, whose registers and those of the local egress stand on the west side), which no stage of the flow checks or repairs. The trial was built only as far as detailed route (``make route``) and is not taken into the flow, because a layout with that net would miss route-12's port skew by far.

What the three layouts show about port skew: the tree itself puts the port registers within 0.6 ns at ss on the routed database (route-19), and the misses come from single clock nets that the detailed router takes far round (route-17 and route-19-leaf), or from what the ECO passes and finish change after routing (route-18, not traced to a net). A mend therefore belongs after detailed routing: a check of every clock net's route against its pin spread, with the net routed again where it runs far round, and the port registers' arrivals measured on the final database. It has not been written.

Not done
--------

- route-19's electrical ECO pass, finish, GDS and hand-off views, and every sign-off check on them; the build was stopped in the electrical pass.
- The sign-off's slack check on any route-19 database, so section 2's failing test (the slack check that failed on route-18, run so-18) has not yet been run on the mend.
- ``make signoff`` on route-19.
