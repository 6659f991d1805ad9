Clock nets split in the functional ECO pass: trial build route-7
================================================================

route-7 puts the balanced clock split of run clock-split-1 into the functional ECO pass, ahead of its repairs, so that the pass's own hold repair, the scan pass and the electrical pass's port-path check all see the new clock arrivals. ``split_clock_nets`` in ``eco.tcl`` takes every clock net with a load pin over 0.2 ns of slew at ss on the sign-off's parasitics of the detailed route, groups all its loads by 150 um squares, and drives each group from a new ``clkbuf_8`` (``clkbuf_16`` above 12 loads) at its centre. ``make gds`` built route-7 from route-6's detailed route database, which it shares, in a build folder of its own, from commit 76b3315 with ``runs/route-7-clock-split.patch`` applied (a branch of the repository, not the main line). The flow in the repository does not contain the split yet.

ECO passes and finish
---------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - route-6
     - route-7
   * - functional timing
     - 21 hold buffers; 13,624 nets routed again; 43 min
     - 194 clock nets split with 580 buffers; 408 hold buffers for 534 endpoints; 17,415 nets routed again; 39 min
   * - scan_shift hold
     - 34 hold buffers for 132 endpoints; 614 nets
     - 206 hold buffers for 376 endpoints; 1,712 nets
   * - electrical
     - 504 cells resized, 149 buffers; 7 port-path delay cells; 2,937 nets
     - 487 cells resized, 153 buffers; 20 port-path delay cells (the worst port path at -0.177 ns, into ``u_regs.address[9]``); 3,127 nets
   * - sign-off parasitics of the scan pass's database, core_clk setup
     - -1.25 ns, 628 endpoints, -127.9 ns
     - -0.75 ns, 332 endpoints, -61.7 ns

The functional pass's detailed route again left two nets shorted into a calendar SRAM after its two rounds, and again the scan pass's route ended with 0 markers.

The finish stage then routed those two nets again in its child session (0 shorts after), as in route-6.

Sign-off checks on the electrical pass's database
-------------------------------------------------

``signoff run --only slack,clocks,electrical -D odb=<route-7>/5_5_eco_electrical.odb`` judged route-7 before its finish stage, so without the antenna diodes and fill of the final layout. Against signoff-6 on route-6's final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-6 (route-6, final)
     - route-7, electrical pass database
   * - setup, func_r4 and func_r2 at ss
     - -1.27 ns, 690 endpoints, -136.4 ns
     - -1.01 ns, 530 endpoints, -111.0 ns (``u_scheduler.i3_link_select[0]`` into a link 0 slot bitmap group)
   * - hold, func_r4 and func_r2
     - met
     - -0.002 ns at ff on one path (``u_ingress_arbiter.i0_message[83]`` into ``u_store.write_entry[83]``)
   * - scan_shift
     - hold -0.014 ns on one path; setup met
     - setup -0.27 ns on scan_in[0] into a TX clock mux enable register; output hold -0.047 ns at ff on 12 tx3_data ports; hold -0.002 ns on the path above
   * - clock-pin slew at tt
     - 590 ps, 285 pins over 150 ps
     - met on every clock pin
   * - port skew at ss, core_clk
     - met
     - 0.56 ns (limit 0.5 ns), 135 of 1,250 port registers over
   * - slew at ss and tt, pins over 0.5 ns
     - 286 and 34
     - 234 and 3
   * - capacitance, pins over
     - 1
     - 1 (``u_slice4`` ``dout1[25]``, 29.83 fF)

The split met the clock-pin slew limit and improved setup (worst slack, failing endpoints and total) and slew, with small new misses: hold by 2 ps on one functional path, the scan_in[0] setup path that signoff-5 and signoff-6 met, 47 ps of output hold on 12 TX data ports in scan_shift, and 0.06 ns of port skew among the core_clk port registers. The sign-off's parasitics of the scan pass's database read core_clk -0.75 ns (332 endpoints), so the electrical pass cost 0.26 ns at the worst endpoint here, against 0.03 ns in run eco-el-1; why was not traced. Sign-off run signoff-7 on route-7's final layout
------------------------------------------------

``signoff run signoff/raton_rp3.toml -j 8`` judged route-7's final layout from the branch's checkout, without ``--record``, in 49 minutes::

   SIGNOFF FAIL raton_rp3 (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

``record`` failed only because the run was not recorded: its power (252.9 mW against 247.3 mW) and excepted endpoints (2,296 against 2,268) differ from the branch's ``runs/signoff.csv``, which holds signoff-5's figures. DRC, LVS, antennas, routing, equivalence, the benches, coverage, mutants, crossings, power and IR drop pass. The open checks:

- setup -0.9995 ns at ss in func_r4 and func_r2, 515 endpoints, -104.5 ns (signoff-6: -1.27 ns, 690, -136.4 ns)
- hold -0.012 ns at ff on ``u_ingress_arbiter.i0_message[83]`` into ``u_store.write_entry[83]``; in scan_shift, setup -0.25 ns on scan_in[0], output hold -0.041 ns on 6 TX data ports and hold -0.008 ns on one synchronizer path
- clocks: clock-pin slew met on every pin; core_clk port skew 0.558 ns at ss (135 of 1,250 port registers over 0.5 ns)
- slew 322 pins over at ss (worst an SRAM data input, 0.75 ns), none at tt; capacitance 2 pins at ss

The layout in the repository's build is still route-6, and the flow does not contain the split. The next step is to put ``runs/route-7-clock-split.patch`` into the flow with a fix for the port skew and the scan_in[0] path, and to record the sign-off run.
