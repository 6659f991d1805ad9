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

Sign-off run signoff-4
----------------------

``signoff run signoff/raton_rp3.toml --record -j 7`` judged route-4 with the configuration and pending list of commit a2a01f2 in about 52 minutes::

   SIGNOFF FAIL raton_rp3 (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3 (route-3, no ECO)
     - signoff-4 (route-4, both ECO passes)
   * - setup, func_r4 at ss
     - -2.13 ns, 701 endpoints, -259.5 ns
     - -1.20 ns, 313 endpoints, -57.2 ns (``g_link[1].u_rx_framer.raw_valid`` to ``g_link[1].u_rx_port.u_fifo.empty``)
   * - setup, func_r2 at ss
     - -3.55 ns
     - -3.49 ns, ``scan_lockup_0_1`` to ``g_link[0].u_rx_reset.stages[0]/SCD``
   * - hold, every mode and corner
     - scan_shift -0.47 ns at ss (42 endpoints)
     - met everywhere (scan_shift included)
   * - scan_shift at ss
     - setup -0.53 ns, recovery -3.04 ns, removal -0.86 ns
     - setup -0.42 ns (1 endpoint), recovery -1.57 ns (8, ``rst_n`` into the TX clock muxes' enable registers), removal met
   * - antenna
     - 0 nets
     - 1 net, ``net49674`` on met4 at ``u_store.u_slice1.u_macro/din0[16]`` (ratio 16,205 against 12,189)
   * - slew and capacitance at ss
     - 3,022 and 8 pins
     - 1,020 and 6 pins (worst slew 1.74 ns on ``g_link[2].u_rx_framer.history[17]/D``; SRAM ``dout1`` pins up to 30.41 fF against 27.56 fF)
   * - clock-pin slew at tt
     - 1,102 ps, 256 pins over 150 ps
     - 1,081 ps on ``u_store.capture_entry[71]/CLK``, 254 pins over
   * - gate-level bench, crossings, power, IR drop, DRC, LVS
     - pass
     - pass (246.0 mW on the workload at tt)

The ECO passes halved the setup miss and cleared every hold miss, the test_mode net's slew and scan_shift removal. The antenna net is one that the finish stage's five rounds left (the flow's own check counted 1 net after the fifth round); its gate is an SRAM data pin, whose run-time LEF gives a gate area of 0.06 um2, so one diode on a long met4 wire does not meet the ratio.

The project's own checks on route-4 (``make check-floorplan``, ``scan-shift-sim``, ``xcheck-sim`` and ``clock-report`` on the final database, run by hand after the sign-off run since ``make signoff`` would run the sign-off again): the floorplan check and the scan shift simulation of all 8 chains pass, no control output is unknown after reset, and the clock report fails 16 targets at ss (core_clk 6.17 ns of insertion and 0.89 ns of skew against 3.5 and 0.5 ns, the TX word clocks 4.21 to 4.78 ns against 4.0 ns, aclk 2.54 ns from core_clk against 0.5 ns). ``make handoff`` wrote the hand-off views of route-4: abstract, netlist, SPEF, GDS, and a Liberty model and SDC for each mode and corner. ``runs/signoff-4.png`` is route-4's layout picture from its GDS stage.

Constraints after signoff-4: run sdc-1
--------------------------------------

Two misses of signoff-4 came from the constraints, not the layout:

- func_r2, -3.49 ns: ``scan_lockup_0_1``, a lockup latch on txref_r4, into ``g_link[0].u_rx_reset.stages[0]/SCD`` on rx_clk0. In func_r2, txref_r4 is the idle TX reference, and its crossings into the RX domains were not listed, so the timer took the two clocks as synchronous; both edges fall at 26.04 ns there, which leaves no time at all. The TX word clocks into the RX domains were missing from the list as well (those paths met only because the periods are equal in func_r4).
- scan_shift recovery, -1.57 ns: ``rst_n`` into the TX clock muxes' falling-edge enable registers. With test_mode set the reset synchronizers pass the resets straight through, and the scan_shift constraints timed them as inputs at 40% of the scan_clk period, although the tester holds them released while it shifts.

The crossing list now bounds the TX word clocks and the idle reference into the RX domains, and the idle reference into core_clk (where a lockup latch, ``scan_lockup_7_19``, into ``u_local_egress.spare_beat[446]/SCD`` missed by 0.02 ns at ff once the first path was bounded), by one core_clk period without clock latency and with hold unchecked, as every other crossing. The scan_shift constraints hold rst_n and rx_rst_n at 1, and the sign-off configuration's ``other`` crossing entry for those resets in scan_shift, which nothing matched any more, was removed.

``signoff run --only slack,constrained,exceptions,sdc,crossings`` on route-4's database with these constraints::

   PASS  crossings    14 of 14 items passed
   OPEN  slack        69 of 72 items passed
         setup/func_r4/ss_100C_1v60    -1.1972 ns, 313 endpoints
         setup/func_r2/ss_100C_1v60    -1.1972 ns, 313 endpoints
         setup/scan_shift/ss_100C_1v60 -0.42455 ns, 1 endpoint (scan_in[0] into g_link[3].u_tx_clock_mux.slow_enable/SCD)
   PASS  exceptions, constrained, sdc

The constraints are inputs of every stage, so ``make`` rebuilds from synthesis with them; route-4 and signoff-4 were built and judged with the constraints before this change, and no layout has been built with them yet. A first attempt of this run was started while the crossing list was being edited, and its exception check read line numbers from the edited file (two exceptions "without a reason"); it was discarded and run again.
