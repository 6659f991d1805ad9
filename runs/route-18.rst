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

The build had not finished when this record was written, so route-18 has no ECO passes, views or sign-off run yet. Its stages are saved in its build folder, and a build of the same commit starts from the first stage whose inputs differ.

Stage times, on a machine shared with route-17's sign-off run and the project's checks: global placement 37 min, detailed placement 2.5 min, clock tree, scan balance and input hold 12 min, global route 14 min, detailed route 2 h 3 min.
