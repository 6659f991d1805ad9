route-17: the repaired RTL, laid out and signed off
===================================================

route-17 is the layout of commit 53f086d, the first with every RTL repair listed in the README, the calendar meeting change, the SRAM setup check derate, the port buffer step of detailed placement and the timing models from the sign-off's parasitics of each corner. It was built from an empty build folder by ``make gds handoff``, with 8 threads for placement and the tree and 10 for routing, the ECO passes and finish, and then judged by ``make signoff`` (sign-off run signoff-16). No build input changed between 53f086d and commit 484bcdd, whose tree the sign-off run read, with this build's hand-off views copied into ``handoff/``.

Synthesis gave 66,415 cells (route-16: 66,364) and 48.48% utilization at the floorplan. Detailed placement moved the buffers of m_axis_tready and six s_axis_tuser bits to their pins (204 to 308 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-16
     - route-17
   * - detailed placement, core_clk setup (placement parasitics)
     - +0.29 ns, hold +0.06 ns
     - +0.29 ns, hold +0.06 ns
   * - clock tree, core_clk at ss (flow estimate)
     - 2.875 to 3.722 ns (spread 0.846 ns)
     - 3.007 to 3.883 ns (spread 0.876 ns), aclk 0.188 ns after core_clk
   * - global route, core_clk setup at ss
     - -0.52 ns, 108 endpoints, TNS -6.94 ns
     - -0.18 ns, 3 endpoints, TNS -0.31 ns; 2 congested gcells
   * - detailed route
     - 0 markers
     - 0 markers after the first route (39 min) and after each of three antenna rounds
   * - functional ECO pass, before its repair (sign-off parasitics)
     - -0.55 ns on 38 endpoints
     - -0.44 ns on 54 endpoints; 20 clock gates delayed
   * - functional ECO pass, after its repair and routes (flow extraction)
     - not reached
     - -0.54 ns on 8 endpoints, TNS -1.35 ns, hold +0.01 ns
   * - electrical ECO pass, after its routes (flow extraction)
     - not reached
     - -0.44 ns on 5 endpoints
   * - finish (flow extraction)
     - not reached
     - -0.52 ns on 9 endpoints, TNS -1.76 ns; 0 router markers
   * - sign-off (signoff-16), setup at ss in func_r4 and func_r2
     - not reached
     - -0.656 ns on 10 of 44,309 endpoints, TNS -3.164 ns; hold met, least +0.010 ns (scan_shift at ff)

Sign-off
--------

signoff-16 ends SIGNOFF FAIL. Every check passes but slack, gatesim, clocks, electrical and rebuilt. The rebuilt check fails only because its pending row is still listed: the hand-off views of this build are the ones now committed in ``handoff/``, and its other 19 items pass.

.. code-block:: text

   FAIL  slack        70 of 72 items passed
         fail setup/func_r4/ss_100C_1v60: -0.65607 ns (at least 0), u_regs.address[4]$_DFFE_PN0P_/Q to
         u_local_ingress.message[103]$_DFFE_PP_/D; 10 of 44309 endpoints miss, by 3.164 ns in all
   FAIL  gatesim      22 of 24 items passed
         fail synth/test=loopback: fails from seed3: BENCH FAIL, after: [73351.376 ns] ERROR loopback: tag 627
         (source 1, address 0x0080, route index 16) expected on ports 'b00010 never left
   OPEN  clocks       62 of 69 items passed
         fail port_skew/func_r4/ss_100C_1v60/core_clk: 1.8307 ns (at most 0.5), u_local_ingress.message[145]$_DFFE_PP_/CLK
         at 5.309, mean 3.478
   OPEN  electrical   19 of 28 items passed
         fail slew/func_r4/ss_100C_1v60: 401 pins over; worst core_tree_663/A 1.36 ns (at most 0.5)

Setup. Every failing path starts at the AXI4-Lite unit's address register (aclk, on the south side) and ends at a bit of the local ingress's message register (west side). It runs through the route table write's index compare with the I0 lookup index, the router's write wait, the local hold and the arbiter's local grant into the ingress registers' enables, with 10.6 ns of data path, most of it wire buffers. The flow's repairs could not shorten it: the functional ECO pass reached +0.105 ns in its own view and lost it again once the 13,140 nets it touched were routed. Commit 94cb480 moves the compare one register stage earlier (specification, section Where requests meet), which takes the address register and the compare off this path. That change needs a new layout.

Gate-level bench. The loopback run loses a message of link 1 from one of the four start states on both netlists, and passes from the other three. The RTL bench, which starts from zeros, passes. signoff-13 passed this check on release 1.0's RTL. The cause is in the testbench (below).

Clocks and slew. The clock tree net ``core_tree_net_1079`` (a clkbuf_8 driving three clkbuf_16 within 140 um) carries 0.487 pF at ss after detailed routing, so its output slew is 1.32 ns and its local ingress registers are clocked at up to 5.31 ns, against a mean of 3.48 ns. That one net makes the core_clk port skew 1.83 ns (1,241 of 1,250 port registers over the 0.5 ns limit at ss, because the mean moves) and gives the four worst slew pins. ``scripts/clock_wire.py`` on the final DEF reads its route as 2,267.8 um of wire for a pin spread of 177.0 um (12.8 times). The only other clock net whose route exceeds three times its pin spread by more than 2.1 um is ``core_tree_net_1291``, a branch net of 2,757.6 um for 903.3 um (3.1 times). Its parasitics are the same in the sign-off's extraction of the routed database before the ECO passes (0.494 pF), so the detailed route made it, and no pass repairs clock nets. The remaining slew misses are those of earlier layouts: SRAM address pins held to the SDC's limit and long signal nets with antenna diodes.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - passes: utilization 48.48% at the floorplan, core aspect 1.400, 8 chains of 2,037 to 2,039 flops
   * - scan shift
     - passes: every pattern leaves its chain after its traced length (2,037 to 2,040 cycles)
   * - four-state reset
     - passes: no control output unknown in 5,000 ns after reset
   * - sustained traffic, 8 ms at LINK_RATE 9
     - passes: 319,075 TX messages, latency less delay against THROUGH_DELAY -11.54 to +30.99 words
   * - sustained traffic, 8 ms at LINK_RATE F
     - passes: 372,469 TX messages, -11.75 to +29.90 words
   * - clock report
     - fails: core_clk latest 5.446 ns and spread 2.449 ns at ss (2.014 ns and 0.866 ns at ff), TX word clocks up to 3.977 ns with spreads of 0.64 to 0.85 ns at ss, RX within both
   * - model check
     - passes: every port within 0.020 ns of the flat block in every mode and corner (worst s_axis_tdata[100] setup at slow, -0.019 to -0.020 ns)

``make signoff`` ends with ``make signoff: failed: signoff clock-report``.

After the run, the loopback failure of the gate-level bench was traced at RTL level, with the bench built from random start values. Link 0's framer, looped back during its TX reset, cuts empty messages one and two bytes late, at route indices 15 and 768, which the loopback run did not write. The route table is not reset, so with seed 7 those entries sent the messages into link 3's window, which then released four expected messages with window_full. The testbench's model does not follow those messages. The run now discards both indices as it already discarded index 0 (commit ec185f1), and the synthesized netlist of route-17 then passes loopback from the failing start state (run gs-3: 1,473 TX messages, 0 errors). The gate-level failure itself was not traced. The sign-off's gate-level check, run alone on route-17's netlists with that testbench (run gatesim-17), passes every run from all four start states. RTL runs from random start values also showed a simulator effect that silicon does not have: the testbench starts with rst_n already low, so Verilator applies no asynchronous reset in the TX word clock and aclk domains, whose clocks stop in reset. The sign-off's gate-level check does not show it, and the testbench was not changed for it.

Not checked
-----------

The wire of ``core_tree_net_1079`` was read from its extracted capacitance and resistance (750 ohm), not from its route, so why the router took that path is not known. The functional ECO pass's loss between its own view and the routed result (from +0.105 to -0.54 ns) was not traced net by net.

Stage times (machine shared with other runs): global placement 34 min, clock tree, scan balance and input hold 13 min, global route 39 min, detailed route with three antenna rounds 1 h 44 min, the three ECO passes 2 h 2 min, finish 57 min, hand-off views 15 min, sign-off run 62 min (its DRC deck 61 min), the project's checks about 55 min.
