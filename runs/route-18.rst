route-18: the registered route index compare, laid out
======================================================

route-18 is the layout of commit 94cb480, which registers the compare of the index entering I0 with the route table write's index beside the I0 register (specification, section Where requests meet). Its build inputs are those of the head of main at commit 0b17fdf. It was started from an empty build folder by ``make gds handoff``, with the flow's thread counts (8 for placement and the tree, 10 for routing), beside the sign-off run and the project's checks of route-17.

Synthesis gave 66,309 cells (route-17: 66,415) at the same 48.49% utilization at the floorplan. Detailed placement moved the buffer of m_axis_tready 512 um to its pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-17
     - route-18
   * - clock tree, core_clk at ss (flow estimate)
     - 3.007 to 3.883 ns (spread 0.876 ns), aclk 0.188 ns after core_clk
     - 3.013 to 3.620 ns (spread 0.607 ns), aclk 0.175 ns after core_clk
   * - global route, core_clk setup at ss after repair
     - -0.18 ns on 3 endpoints, TNS -0.31 ns; 2 congested gcells
     - 0.000 ns, no failing endpoint; 0 congested gcells
   * - global route, worst remaining paths
     - ``u_local_egress.queue_read_index[0]`` to ``u_local_egress.read_pointer[5]`` (-0.177 ns), ``u_regs.address[4]`` to ``u_local_ingress.message[122]`` (-0.089 ns)
     - ``u_regs.tx_reset[0]`` to ``g_link[0].u_tx_framer.entry_data[55]`` (0.000 ns), ``g_link[0].u_tx_engine.query_slot[1]`` to ``slot_is_message`` (+0.002 ns)

The paths of route-17's setup miss no longer appear among the worst on the global routes.

Detailed routing left 0 markers after the first route (56 min) and after each of three antenna rounds (1,778, 157 and 29 antenna violations found before them), 2 h 3 min in all. ``scripts/clock_wire.py`` on the routed database's DEF finds no clock net like route-17's ``core_tree_net_1079``: no clock net's route exceeds three times its pin spread by more than 2.1 um.

The sign-off's extraction and timing of the routed database, which the functional ECO pass reads before its repair, give setup -0.307 ns at ss on 5 endpoints (route-17: -0.44 ns on 54). The worst path stays inside link 0's TX engine (``query_slot[1]`` to ``slot_is_message``), then the store's queue pointers from ``group_select[3]`` (-0.093 ns). Hold is met in the functional modes (least +0.038 ns at ff), and scan_shift misses it by 0.163 ns at ff, which the scan ECO pass repairs.

The functional ECO pass delayed 2 of the 7 clock gates short of setup, routed 12,021 nets again with 0 router markers, and then read core_clk setup +0.090 ns with no failing endpoint and hold -0.01 ns on the flow's extraction (route-17: -0.54 ns on 8 endpoints). The scan and electrical ECO passes repair hold and slew after it.

Second build
------------

The first build's folder did not survive to the next session, so the same build inputs were built again from an empty build folder by ``make gds handoff``, at commit bd621ba (whose build inputs are those of 0b17fdf), with the same thread counts on an otherwise idle machine. Every stage up to the functional ECO pass gave the same figures as the first build: 66,309 cells, global route 0.000 ns with 0 congested gcells, 0 markers after the detailed route and antenna rounds of 1,778, 157 and 29 violations, and the functional pass's 2 delayed clock gates, 12,021 rerouted nets and +0.090 ns. The figures below come from this build.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup at ss
     - Notes
   * - functional ECO pass, after its routes (flow extraction)
     - +0.090 ns, no failing endpoint
     - hold -0.01 ns
   * - scan ECO pass
     - scan_clk +14.06 ns
     - scan_shift hold -0.16 ns before, -0.01 ns after (28 hold buffers, 699 nets routed again, 0 markers)
   * - electrical ECO pass, before its repair (sign-off parasitics of the scan pass's database, both corners loaded)
     - -0.560 ns on 246 endpoints, TNS -72.23 ns
     - the functional pass's +0.090 ns was on the flow's extraction
   * - electrical ECO pass, after its repair and routes (flow extraction)
     - +0.160 ns, no failing endpoint
     - 2,520 nets routed again, 0 markers, 0 delay cells for hold
   * - sign-off slack check on the electrical pass's database (``signoff run --only parasitics,slack``)
     - -0.068 ns on 1 of 44,318 endpoints in func_r4 and func_r2
     - hold met, least +0.019 ns
   * - finish (flow extraction)
     - +0.170 ns, no failing endpoint
     - 2 antenna rounds (9 violations before the second), 0 markers

The one endpoint that the sign-off's slack check finds failing on the electrical pass's database is the enable of a counter clock gate in the AXI4-Lite unit, reached from the m_axis_tready input port through an input hold cell:

.. code-block:: text

   fail setup/func_r4/ss_100C_1v60: -0.068233 ns (at least 0), m_axis_tready to
        u_regs.g_counter[17].u_gate.u_cell/GATE; 1 of 44318 endpoints miss, by 0.06823 ns in all
   4.3000    7.9686 v input external delay
   1.2096    9.1979 v hold55232/X (sky130_fd_sc_hd__dlygate4sd3_1)
             12.4943   data arrival time
             12.4260   data required time

The path crosses from the west edge to the AXI4-Lite unit on the south side, and 1.21 ns of it is the hold cell at the port. route-17's failing paths, from ``u_regs.address[4]`` to the local ingress, are gone. The electrical pass's own repair reached +0.16 ns on the flow's extraction, which reads kinder than the sign-off's parasitics, as on route-10 (+0.16 ns there, -0.037 ns at sign-off).

The finish stage, GDS and hand-off views then completed (hand-off views at 13:18). The sign-off's parasitics, slack, electrical and clocks checks were run on the final database alone (``signoff run --only parasitics,slack,electrical,clocks``, run so-18). The full sign-off run and ``make signoff``'s own layout checks have not been run on route-18, so DRC, LVS, antennas, IR drop, the gate-level bench, the clock report and the model check are not known for it, and ``handoff/`` still holds route-17's views.

.. list-table::
   :header-rows: 1

   * - Check (so-18 on route-18's final database)
     - route-17 (signoff-16)
     - route-18
   * - setup at ss, func_r4 and func_r2
     - -0.656 ns on 10 endpoints
     - -0.066 ns on 1 of 44,318 endpoints (``m_axis_tready`` to ``u_regs.g_counter[17].u_gate.u_cell/GATE``)
   * - hold, every mode and corner
     - +0.010 ns
     - +0.007 ns
   * - slew over 0.5 ns
     - 401 pins at ss, 33 at tt, 4 at ff
     - 175 pins at ss, 1 at tt (worst ``core_tree_1294/A``, 0.862 ns at ss)
   * - core_clk port skew
     - 1.831 ns at ss, 1.006 ns at tt
     - 0.830 ns at ss (1,103 of 1,250 port registers over), 0.518 ns at tt; latest ``u_local_ingress.message[98]`` at 4.322 ns against a mean of 3.492 ns
   * - clock-pin slew at tt (150 ps)
     - 146.85 ps, met
     - 164.43 ps on 71 of 16,324 pins, missed (worst ``u_scheduler.g_link[1].g_group[0].group_state[8]``)

Setup is now missed on one port path only, and hold is met. The slew and port skew figures are better than route-17's, but the port skew is still over route-12's 0.633 ns, and the clock-pin slew limit, which route-17 met, is now missed on 71 pins. Those two clock misses have not been traced.

``scripts/clock_wire.py`` on the final DEF finds no clock net like route-17's ``core_tree_net_1079``: no clock net's route is more than 3.7 times its pin spread, and those nets are under 11 um long. The finish stage's register latencies on the flow's extraction give core_clk 2.910 to 4.100 ns at ss (spread 1.190 ns) and 1.208 to 1.809 ns at ff, aclk 2.685 to 3.142 ns at ss, against route-17's 5.446 ns and 2.449 ns in its clock report. These are flow estimates, and the clock report has not been run on route-18.

Stage times of the second build: synthesis 1.7 min, global placement 32 min, detailed placement 2 min, clock tree, scan balance and input hold 12 min, global route 15 min, detailed route 1 h 53 min, functional ECO pass 36 min, scan ECO pass 16 min, electrical ECO pass 24 min, finish 34 min, GDS under 1 min: 4 h 14 min from an empty folder.

Stage times of the first build, on a machine shared with route-17's sign-off run and the project's checks: global placement 37 min, detailed placement 2.5 min, clock tree, scan balance and input hold 12 min, global route 14 min, detailed route 2 h 3 min.
