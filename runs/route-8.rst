Clock split, clock gate skew and hold at every corner: route-8 and signoff-8
===========================================================================

route-8 is built by ``make gds`` from route-6's detailed route database (``5_2_route.odb``, byte for byte route-5's), in a build folder of its own, with three changes to the ECO passes:

- the functional pass splits the stretched clock nets first, cloning a clock-buffer driver (``split_clock_nets``), and then delays the clock of each clock gate whose registers miss setup while the paths that they launch pass (``skew_clock_gates``); run eco-skew-1 (``runs/eco-skew-1.rst``) tried both on the same database without routing
- the electrical pass repairs setup once more, bounded at 100 iterations, after its slew and capacitance repair
- the electrical pass delays every endpoint short of hold in func_r4, func_r2 and scan_shift at each corner alone (``hold_list.tcl``, nine child sessions), the reset pins' removal checks included

The functional and scan passes ran with ``flow/eco.tcl`` of commit 3bd8f49, the electrical pass and the finish stage with that of commit 724af32, which adds the slow corner to the func modes' hold lists and the shorter delay cell. The two differ only inside ``repair_final_hold``, which the first two passes do not call. The first run of the scan pass failed after it had written its database, because ``eco.tcl`` was edited in the build's checkout while the pass was reading it, and ``make`` deleted the database; the pass ran again from the functional pass's database (``make -o <build>/5_3_eco.odb gds``), so that a clean rebuild at 724af32 would run the functional pass again with the same script text inside it.

ECO passes and finish
---------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - route-8
     - route-6
   * - functional timing
     - 56 clock nets split with 156 buffers; 74 clock gates delayed with 220 cells; ``repair_design``: 2,615 cells resized, 872 buffers; setup repair to +0.021 ns on 151 endpoints in the pass's own timing; 275 hold buffers; 15,484 nets routed again; 31 min
     - ``repair_design``: 2,615 cells resized, 871 buffers; 21 hold buffers; 13,624 nets; 43 min
   * - scan_shift hold
     - 236 hold buffers for 745 endpoints; 2,731 nets; 9 min
     - 34 hold buffers for 132 endpoints; 614 nets; 7 min
   * - electrical
     - ``repair_design``: 519 cells resized, 131 buffers on 425 nets; setup repair from -1.34 to -0.17 ns (680 to 13 endpoints) in the pass's own timing; 126 ``dlygate4sd3_1`` delay cells from the hold lists; 3,766 nets; 22 min
     - ``repair_design``: 504 cells resized, 149 buffers; 7 delay cells; 2,937 nets; 18 min
   * - finish
     - 1 net shorted into a macro routed again; the first attempt stopped on a pin without an access point (DRT-1231), the second went through; 3 antenna rounds, 0 router markers; 6,517,468 um of wire, 819,504 vias; 41 min
     - 3 nets routed again; 4 antenna rounds; 6,489,006 um, 813,817 vias; 33 min

Timing after each pass, core_clk setup at ss:

.. list-table::
   :header-rows: 1

   * - Database
     - the pass's own extraction (both corners)
     - the sign-off's parasitics, one corner a session
   * - detailed route (before the functional pass)
     - not measured
     - -0.78 ns, 200 endpoints, -31.97 ns (in the pass, both corners)
   * - functional pass
     - -0.62 ns, 120 endpoints, -23.10 ns
     - -0.77 ns, 251 endpoints, -64.77 ns (func_r4; the worst on ``u_store.queue_pointer`` from a delayed free-list group)
   * - scan pass
     - not printed for core_clk (the pass times scan_shift)
     - -1.35 ns, 636 endpoints, -161.49 ns (in the electrical pass, both corners; not measured one corner a session)
   * - electrical pass
     - -0.35 ns, 61 endpoints, -7.59 ns
     - not measured
   * - final
     - -0.37 ns, 62 endpoints, -8.46 ns
     - -0.636 ns, 171 endpoints, -33.71 ns (signoff-8)

On the functional pass's database, the sign-off's parasitics showed 193 hold endpoints short at ss in func_r4, 49 of them reset removal checks on the delayed scheduler groups (worst -0.82 ns on ``u_scheduler.g_link[3].g_group[5].group_state[5]``, from ``u_core_reset.stages[1]``), and removal misses of up to -0.28 ns at ff. The clock gate skew moves a group's clock later while its reset still comes straight from the synchronizer, and the stock hold repair does not take removal checks. The electrical pass's hold lists found 51 to 66 endpoints in each func and scan_shift session (none in scan_shift at ss), and every one had the setup slack for a ``dlygate4sd3_1``.

The two-corner reading of the scan pass's database (-1.35 ns) is much worse than the one-corner reading of the functional pass's database (-0.77 ns); the scan pass added 236 hold cells on scan paths, and whether it or the two-corner session made the difference was not traced.

Own checks on route-8
---------------------

The floorplan check passes on the final layout (east strip 38.7% without fill and decap, 8 chains of 1,952 to 1,955 flops), the four-state simulation passes, and the scan shift simulation shifts every chain's pattern. The clock report fails 16 targets: at ss core_clk reaches 8.13 ns of insertion with 2.10 ns of spread (route-6: 6.51 and 1.20 ns), because the clock gate skew delays the scheduler and store groups by up to 1 ns on purpose; the TX word clocks reach 4.32 to 5.00 ns, with 0.52 to 0.62 ns of spread on tx_clk2 and tx_clk3; aclk against core_clk spreads 2.36 ns at ss and 1.01 ns at ff; core_clk spreads 0.79 ns at ff. No clock pin is over an SDC clock-path slew limit in the report.

Sign-off run signoff-8
----------------------

``signoff run signoff/raton_rp3.toml --record -j 8`` judged route-8's final layout, from the checkout of commit 724af32, whose sign-off configuration and pending list are those of commit eaa5afe, in 62 minutes::

   SIGNOFF FAIL raton_rp3 (not signed off): 24 passed; failed: routing, lvs; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The picture is ``runs/signoff-8.png``. Against signoff-6 on route-6:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-6 (route-6)
     - signoff-8 (route-8)
   * - LVS and routing
     - clean
     - one short: ``clock_delay_net_4`` kept its wire to ``delaybuf_32_core_clk/A`` after the split moved that load to the clone ``clock_split_3858755`` (net ``net58750``), and ``clknet_0_core_clock_regs`` was routed over it (router shorts on li1, mcon, met1 and met2 at 1395.4, 809.4 um)
   * - setup at ss, func_r4 and func_r2
     - -1.27 ns, 690 endpoints, -136.4 ns
     - -0.636 ns, 171 endpoints, -33.71 ns: local ingress 63, RX framers 59 (the worst, ``g_link[1].u_rx_framer.raw_data[8]`` into ``frame_lock``), store 38, local egress 6, TX framers 2, TX engines 2, scheduler 1
   * - hold, func_r4 and func_r2
     - met
     - -0.539 ns at ss (5 endpoints), -0.367 ns at tt (11), -0.234 ns at ff (11), all from ``u_scheduler.i3_link_select[2]`` and ``[3]`` into ``g_link[2].g_group[6]`` and ``g_link[3].g_group[6]``: two scan inputs (-0.54 and -0.49 ns at ss) and three data inputs (-0.08 ns to -0.02 ns); no removal check fails
   * - scan_shift
     - hold -0.014 ns on one path; setup met
     - setup -0.393 ns on ``scan_in[0]`` into ``g_link[0].u_tx_clock_mux.slow_enable``; hold as in the functional modes
   * - clocks
     - clock-pin slew 590 ps at tt, 285 pins over; port skew met
     - clock-pin slew 469 ps at tt on ``u_regs.route_release``, 44 pins over; port skew met in every mode and corner
   * - slew and capacitance
     - 286 pins at ss, 34 at tt; 1 capacitance pin
     - 471 pins at ss (worst 1.31 ns on the inputs of two clones, ``clock_split_6558782/A``), 48 at tt, 27 at ff; 1 capacitance pin (``u_calendar1`` ``dout1[0]``, 29.05 fF)
   * - power, IR drop
     - 247.4 mW, 0.05%
     - 249.9 mW, 0.05%

DRC, antennas, equivalence, the RTL and gate-level benches, coverage, mutants, crossings, power, IR drop and the constraint checks pass. ``--record`` wrote signoff-8's figures to ``runs/signoff.csv``.

Causes found, and the changes since
-----------------------------------

- The short: the ECO passes routed again the nets of every changed cell as they are after the repair. A load that the split moved to a clone is such a cell, but the net that it was on before kept its wire up to the load's pin. Commit 82ff123 routes the previous nets of every changed cell too. In the stage-inserting split of route-7 the old net was the new buffer's input net and was routed again anyway.
- The hold misses: the scan pass had put the hold cell ``hold60264`` between ``u_scheduler.i3_link_select[3]`` and the scan input of ``g_link[3].g_group[6].group_state[3]``; in the electrical pass's database the scan input is on the register's output directly (both traced in the databases), so the pass's setup repair removed it, and the pass's hold lists, read on its input database, had not listed the endpoint. Commit 82ff123 runs that repair without buffer removal and makes the hold lists on the database as the repairs left it.
- The clock gate skew delays a group's clock while its reset comes straight from the synchronizer; the hold lists took the removal misses, and no removal check failed in signoff-8.
- Still open and not addressed: the clones' input nets are long (1.31 ns of slew at ss on two clone inputs), 44 clock pins over 150 ps at tt, the scan_in[0] path of scan_shift (-0.39 ns, -0.25 ns in route-7), and the RX framer and local ingress paths that now limit setup.

Check of the short's fix (run eco-fix-1)
----------------------------------------

``make <build>/5_3_eco.odb`` ran the functional pass of commit 84c7d22 (with both fixes) on the same detailed route database, in a build folder of its own: the same split (56 nets, 156 buffers) and skew (74 gates), and 15,531 nets routed again where route-8 routed 15,484. ``signoff run --only routing`` then judged the functional pass's database of each build:

- route-8's (the bad case): FAIL, the same short as in signoff-8 (``clock_delay_net_4`` with ``net58750`` on li1, mcon and met1 at 1395.4, 809.4 um, and with ``clknet_0_core_clock_regs`` on met2), in 412 s
- eco-fix-1's: PASS, 6 of 6 items, in 286 s

The pass's own extraction read core_clk -0.46 ns on 80 endpoints (-13.16 ns) after it, where route-8's read -0.62 ns on 120. The scan and electrical passes and the finish stage of that commit, and the fix of the hold cells' removal, have not run; LVS was not run on either database.

route-8 fails LVS, so it is not the hand-off layout: ``make handoff`` and the README's figures for the hand-off stay route-6's. The flow of commit 82ff123 has not been built; its first build is the test of these fixes.
