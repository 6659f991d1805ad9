route-20: the finish stage's antenna rounds, on the layout of the counter event register
=======================================================================================

A build of commit bd478cb from an empty folder failed the sign-off's antenna check on one net::

   raton_rp3:antenna:nets: 1 nets break an antenna rule: net50951 on met3 at u_router.u_route_table.u_macro/addr1[3]
   (ratio 14628.13, at most 12015.44)

The build inputs of bd478cb are those of commit c2dfc33, whose layout route-19 was stopped in the electrical ECO pass (``runs/route-19.rst``), so that failure was the first antenna check of a finished layout of that RTL.

Cause
-----

The limit on met3 depends on the diffusion on the net (the side-area ratio rule of met3 in the technology LEF: 2,609 at 0.0225 um2, rising by 400 per um2). A limit of 12,015.44 means 23.54 um2 of diffusion, which is what the net's driver (``place50952``, a ``buf_12``, 2.673 um2) and 48 ``diode_2`` cells (0.4347 um2 each) give. The SRAM input has 0.06 um2 of gate in the flow's run-time LEF, so each um of met3 that reaches it before met4 adds about 27 to the ratio, and a ratio of 14,628 is about 550 um of met3; it needs about 63 diodes, 15 more than the net had. The repair (``repair_antennas``) adds at most about ten diodes to a gate's net in one round, and the finish stage ran at most five rounds, so it stopped short. Commit 648fb6c lets the finish stage run up to twelve rounds while any violation remains; the loop still ends at the first round that finds none, so a layout that cleared in five rounds is unchanged.

A scratch check (``check_antennas -net``, not a flow stage) on this build's detailed-route database found ``net50951`` driven by ``place50952`` with no diode and no violation, so its long met3 run into the SRAM came from an ECO pass's new route, which the ECO passes report and leave to the finish stage. On the same database the nets into SRAM inputs carry up to 15 diodes (``net50943`` into ``addr1[7]`` of the same SRAM), and the check leaves 5 nets over a rule (``test_mode``, ``scan_out_gated_3``, ``_6``, ``_7`` and ``net55720``), none of them into an SRAM.

Build
-----

route-20 is the layout of commit 648fb6c, built from an empty build folder by ``make gds handoff`` at the flow's thread counts (8 for placement and the tree, 10 for routing), with no other build on the machine. Its build inputs differ from route-19's only in ``flow/finish.tcl``, so every stage before finish repeats route-19's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-20
   * - global route, core_clk setup at ss after repair
     - -0.033 ns, 0 congested gcells (route-19: the same)
   * - detailed route
     - 0 markers after antenna rounds of 1,742, 182 and 31 violations (the repair's count), 5 nets left over a rule
   * - functional ECO pass, core_clk setup before (sign-off parasitics, flow constraints) and after (flow extraction)
     - -0.290 ns on 10 endpoints (TNS -0.970 ns), then +0.100 ns; 5 of 21 clock gates delayed with 8 cells; 0 markers (route-19: the same)
   * - scan ECO pass, scan_clk hold (flow extraction)
     - -0.24 to -0.11 ns, 0 markers (route-19: the same)
   * - electrical ECO pass, core_clk setup before its repair
     - -0.170 ns on 1 endpoint (route-19: the same)

Stage times: synthesis 1.5 min, global placement 35 min, detailed placement 4 min, clock tree, scan balance and input hold 15 min, global route 16 min, detailed route 2 h 11 min, functional ECO pass 42 min, scan ECO pass 17 min.

The electrical ECO pass ended at +0.230 ns core_clk setup in its own extraction (65 min). The finish stage's antenna rounds found 170, 5, 1, 1, 1, 1 and 1 nets over a rule before its seven rounds and ended after 7 rounds with 0 markers (the one net left after the second round got 12 diodes in the third round and 11 in each later one, and the log does not name it; 0 nets over a rule and 0 markers after the seventh). ``signoff run --only antenna`` on ``6_final.odb`` passes (run ant-20). 

A second build of the same stages at commit 40df183, whose build inputs differ from 648fb6c's only in comments of ``flow/finish.tcl``, ran the finish stage again on a copy of this build folder and wrote a final database, DEF and netlist byte for byte equal to the first (finish 117 min beside the sign-off run so-20).

Sign-off
--------

The sign-off run so-20 (``signoff run`` in full, in a checkout of 648fb6c on the first build) ended SIGNOFF FAIL: 26 checks pass; slack failed only because its pending row had nothing under it; clocks, electrical, record and rebuilt were open on their pending rows (rebuilt because ``handoff/`` still held route-17's views). Setup and hold are met at every corner in every mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss, tt, ff (ns)
     - Hold at ss, tt, ff (ns)
   * - func_r4 and func_r2
     - +0.060, +2.848, +3.494
     - +0.397, +0.130, +0.044
   * - scan_shift
     - +14.053, +16.357, +17.258
     - +0.059, +0.020, +0.018

.. code-block:: text

   OPEN  clocks       64 of 69 items passed
         fail port_skew/func_r4/ss_100C_1v60/core_clk: 0.54679 ns (at most 0.5), u_local_ingress.s_axis_tready$_DFF_PN0_/CLK
         at 4.011, mean 3.464; 1 of 1252 port registers over
         fail slew/func_r4/tt_025C_1v80: 155.04 ps (at most 150), u_store.g_free_group[1].group_state[48]$_DFF_PN1_/CLK;
         16 of 16346 pins over
   OPEN  electrical   22 of 28 items passed
         fail slew/func_r4/ss_100C_1v60: 333 pins over; worst ANTENNA_5404/DIODE 0.8072 ns (at most 0.5)
         fail slew/func_r4/tt_025C_1v80: 50 pins over; worst ANTENNA_5404/DIODE 0.5484 ns (at most 0.5)

Port skew (0.547 ns at ss on 1 register) and clock-pin slew (155.04 ps at tt on 16 pins) are within route-12's figures (0.633 ns on 77 registers, 157 ps on 32 pins). Slew at ss (333 pins) is within route-12's 383, and slew at tt (50 pins) is past route-12's 15. The 50 pins at tt, read from the sign-off's slew report of func_r4 at tt:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins over at tt
     - Driver and wire
   * - ``net34429`` into ``u_ingress_arbiter.i0_message[116]``
     - 13 (12 diodes and the register's D), 0.548 ns
     - ``place34429`` (``clkbuf_16``), one register, 1,402 um of routed wire
   * - ``net34425`` into ``u_ingress_arbiter.i0_message[114]``
     - 12 (11 diodes and D), 0.506 ns
     - ``place34425`` (``clkbuf_16``), one register, 1,380 um
   * - ``net55886`` into ``u_ingress_arbiter.i0_message[118]``
     - 23 (22 diodes and D), 0.503 ns
     - ``wire55892`` (``buf_16``), one register, 1,357 um
   * - ``core_tree_net_1287``
     - 2 (``core_tree_1283/A``, ``core_tree_1284/A``), 0.505 ns
     - ``core_tree_1287`` (``clkinv_16``), four tree inverters, 2,300 um

The script ``runs/route-20-nets.py`` (outside the build and CI) read these nets from the stage databases of the first build. After detailed route, ``net34425`` and ``net34429`` ran 1,367 and 1,395 um from a ``buf_12`` with 11 diodes each; the functional ECO pass sized both drivers to ``clkbuf_16`` and created ``net55886`` with its buffer, and the electrical ECO pass and the finish stage left all three within 21 um and one diode of that. ``core_tree_net_1287`` has 2,300 um of wire on every database from detailed route on. So the finish stage's antenna rounds did not make these misses, and the electrical ECO pass, which repairs slew at 20% inside the limits on the sign-off's parasitics of its input, did not repair them.

The script ``runs/route-20-slew-view.tcl`` (outside the build and CI) read the slew at the three registers' D pins and at ``core_tree_1283/A`` on the electrical ECO pass's input database (``5_4_eco_scan.odb``), first on the placement estimate that the pass makes before it reads the sign-off's parasitics, then on those parasitics:

.. list-table::
   :header-rows: 1

   * - Pin
     - Placement estimate
     - Sign-off parasitics
   * - ``u_ingress_arbiter.i0_message[116]`` D
     - 0.233 ns
     - 0.502 ns
   * - ``u_ingress_arbiter.i0_message[114]`` D
     - 0.227 ns
     - 0.717 ns
   * - ``u_ingress_arbiter.i0_message[118]`` D
     - 0.246 ns
     - 0.711 ns
   * - ``core_tree_1283/A``
     - 0.399 ns
     - 0.768 ns

The pass's timing therefore sees these pins over its 0.4 ns target, while the placement estimate of their nets puts the three signal nets well inside it. That fits a repair that sizes its fix of a net from the estimate, but the resizer's choice for each net was not traced in its code or its log, and no mend has been tried.

The project's checks, each run by its make target on the first build in the checkout of 648fb6c, beside the sign-off run so-20 and the second build: the clock report (run clk-20) fails on core_clk (2.959 to 4.180 ns, spread 1.221 ns at ss; 0.433 ns at ff), the TX word clocks' spreads at ss (0.707 to 0.804 ns in func_r4, 0.675 to 0.774 ns in func_r2, up to 3.944 ns) and aclk with core_clk at ss (1.221 ns), all within route-12's figures (core_clk 2.88 to 4.21 ns, spread 1.33 ns; TX up to 4.03 ns, spreads 0.68 to 0.89 ns); the model check passes (largest difference 0.012 ns, rx_rst_n[2] setup at slow); the floorplan check passes (8 chains of 2,040 to 2,042 flops); the scan shift simulation passes on every chain; the four-state check reads 0 control outputs unknown in 5,000 ns; both sustained runs of 8 ms pass (319,075 TX messages, -11.54 to +30.99 words at LINK_RATE 9; 372,469, -11.75 to +29.90 words at F).

make signoff
------------

``make signoff`` ran in a clean checkout of commit 1db6085, whose build inputs are those of 40df183, on the second build, where every stage was up to date, so it went straight to its sign-off run signoff-17 and its own checks. signoff-17 ends SIGNOFF OPEN: 28 checks pass, among them rebuilt (the committed views equal the built ones), slack (setup and hold met in every mode and corner, the figures of so-20), antenna, DRC, LVS and gatesim, and clocks, electrical and record are open on their pending rows with so-20's figures. Its own checks then ran, every one: the floorplan check, the scan shift simulation (every chain), the four-state check (0 control outputs unknown in 5,000 ns), both sustained runs of 8 ms (319,075 TX messages, -11.54 to +30.99 words at LINK_RATE 9; 372,469, -11.75 to +29.90 words at F) and the model check (within 0.012 ns) pass, and the clock report fails with clk-20's figures, so ``make signoff`` ends with ``make signoff: failed: clock-report``.

The recording run signoff-18 (``signoff run --record`` on the same build, with its own output folder) then ended SIGNOFF FAIL: 28 checks pass, clocks and electrical open, and record failed only because its pending row had nothing under it in a recording run, which compares no figure (16 figures written), and wrote route-20's figures to ``runs/signoff.csv``, so the record row is removed from the pending list. No sign-off run has compared figures with the new record since (``signoff run --only record`` cannot: it reports that the checks that ran gave no figure).
