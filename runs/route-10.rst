Run route-10: the column floorplan and the designed clock tree, routed and finished
====================================================================================

route-10 is the first layout of the column floorplan (run floorplan-1) and the designed core_clk tree with the TX word clocks built by leaves (runs cts-4 and tx-leaves-1) to reach GDS and a sign-off run. It was built by ``make gds`` at pinned thread counts. Synthesis to detailed placement is route-9's (their scripts did not change), the clock tree stage to detailed routing ran at commit 75b6085, and the ECO passes, finish and GDS at commit 9d8fb83, which differs from 75b6085 only in the functional ECO pass (run route-9-eco: it no longer splits clock nets). A clean checkout of 9d8fb83 builds the same layout.

Global and detailed routing
---------------------------

::

   grt: 0 congested gcells (limit 100), worst setup slack 0.008 ns (limit -0.54 ns)
   grt: core_clk            0.010      0.000        0       0.05
   route: 0 markers after the first route
   route: antenna round 3, 0 markers
   route: 0 markers in the routed database

The global routes met setup and hold in every clock after repair, with no congested routing cell, so detailed routing went ahead. Antenna repair took three rounds (1,699, 191 and 55 violations found before each) and detailed routing took 92 minutes in all. The clock report on the global routes read core_clk 3.23 to 4.11 ns at ss, the latest pin ``u_store.u_slice0.u_macro/clk0`` (run cts-5 analyses the stages).

ECO passes
----------

Each pass times the routed block on the sign-off's parasitics of its input and reports the flow's own extraction of its output.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (sign-off parasitics)
     - After (flow's extraction)
     - What it did
   * - functional
     - core_clk -0.460 ns on 75 endpoints (-13.90 ns), hold -0.06 ns
     - core_clk +0.050 ns, hold 0.00 ns
     - three clock gates delayed by one clkbuf_1 each (0.31 ns), setup and hold repair, 11,794 nets routed again
   * - scan
     - scan_clk hold -0.76 ns
     - scan_clk hold -0.17 ns
     - 15 hold buffers in the last round of its repair
   * - electrical
     - core_clk -0.210 ns on 16 endpoints (-1.52 ns), hold +0.04 ns
     - core_clk +0.160 ns, hold +0.04 ns
     - 383 cells resized and 85 buffers for slew and capacitance, two delay cells for hold, 2,294 nets routed again

The finish stage routed again one net that the electrical pass had left shorted into a macro, repaired the antennas in four rounds and filled the rows, but the router's report still holds four markers (``6_final_drc.rpt``)::

   finish: 1 nets shorted into a macro by the ECO passes
   finish: 1 nets shorted into a macro after their new route
   finish: antenna round 4, 4 markers
   violation type: Short
           srcs: inst:u_store.u_slice0.u_macro net:core_tree_net_1201
           bbox = (889.8000, 1530.6800) - (889.9400, 1945.9800) on Layer met2

The net is a tap of the core_clk tree, and its new route still crosses slice 0 from bottom to top on met2, where the macro blocks met2, so the layout has a short that the sign-off's DRC, LVS and routing checks will find. Its route follows a global route guide over the macro. The flow's short repair takes the net's wire off and routes it again, but not its guide, so the cause is left in place.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``check_floorplan.tcl`` on ``6_final.odb``)
     - passes: utilization 48.00% at the floorplan, core 2794.96 x 1996.48 um (1.400), pins on their edges, no macro in the band, east-end density 41.3%, 8 chains of 1,952 to 1,954 flops
   * - unknown outputs after reset (Icarus)
     - passes: 0 outputs unknown in 5,000 ns after reset
   * - clock report (one corner a session, ``6_final.spef``)
     - fails 12 targets at ss: core_clk 3.10 to 4.12 ns (spread 1.02 ns, latest ``u_store.u_slice0.u_macro/clk0``), TX word clocks 2.61 to 3.33 ns with spreads of 0.51 to 0.61 ns (latest pins scan lockup latches); aclk 3.56 to 3.70 ns, inside core_clk's range; RX word clocks 1.76 to 2.19 ns with spreads up to 0.25 ns; every target met at ff (core_clk 1.26 to 1.72 ns)

   * - scan shift simulation (Verilator, every chain)
     - passes: every one of the 8 chains shifts its pattern out after its traced length (1,952 to 1,954 cycles)

Sign-off run
------------

The sign-off run on route-10's final layout (``signoff run signoff/raton_rp3.toml --record -j 8``) was started from a checkout of 9d8fb83 in the build's own folder, where the lock is not within reach, so its lock check reads N/A. Its checks that had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.037 ns at ss in func_r4 and func_r2 on 4 of 42,295 endpoints (-0.099 ns in all), worst ``u_regs.address[2]`` to ``u_local_ingress.message[37]``; scan_shift setup and hold in every mode at every corner met (70 of 72 items)
   * - electrical
     - 1,032 pins over the 0.5 ns slew limit at ss in each mode, worst ``u_store.u_slice2.u_macro/din0[24]`` 0.74 ns and ``core_tree_44/CLK`` 0.74 ns (25 of 28 items)
   * - clocks
     - clock-pin slew at tt 301 ps on ``g_link[3].u_tx_clock_mux.u_slow_select_sync.sync_out/CLK``, 103 of 15,648 pins over 150 ps (signoff-6: 285), in each mode (66 of 69 items); port skew passes
   * - drc
     - fails on the short: 262 of m2.2 (met2 spacing) at x = 875 um over slice 0
   * - lvs
     - fails on the short above: 463 faults at the edge of one sky130_sram_2kbyte_1rw1r_32x512_8, "a wire touches its inner met2 at (875.61, 1720.97)"
   * - bench (every run on the RTL), gatesim (both netlists), coverage
     - pass (18 of 18, 24 of 24, 3 of 3 items)
   * - mutants, equiv, crossings, sdc, constrained, exceptions, parasitics, corners, power, ir, macros, grid, placement, antenna, design, size, structure
     - pass

The routing, goals and faults checks had not ended, and the run was stopped with the session, so route-10 has no recorded sign-off verdict and runs/signoff.csv has no row for it. route-6 stays the hand-off layout. Against signoff-6, setup went from -1.27 ns on 690 endpoints to -0.037 ns on 4, and hold is met everywhere, while the pins over the slew limit at ss went from 286 to 1,032 and the clock pins over 150 ps at tt from 285 to 103.

Next
----

The short needs its cause mended in the flow: the finish stage's short repair must take the net's global route guide off with its wire, so that the new route goes round the macro. The slew misses at ss, about half of them new since the clock net split was taken out, and the four setup endpoints are the ECO stage's next classes. The tree of the current commit (run cts-5) changes the tap nets, so route-10's short may not come back as it was, but the repair must not depend on that.
