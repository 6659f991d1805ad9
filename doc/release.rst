Release 1.0 of raton-rp3
========================

Release 1.0 of raton-rp3 is commit f99e62b. Its layout is route-12, which a ``make signoff`` in a clean checkout of that commit built again from the RTL: the final database and DEF of that build are byte for byte those of route-12, and the hand-off views that it wrote are byte for byte the ones committed in ``handoff/`` at that commit. The block is not signed off. The sign-off ends SIGNOFF OPEN with the clock and electrical rows open, and the project's clock report and model check fail, as listed below. Use this release where those open figures are acceptable to your chip, and read the integration notes (Integration notes, section Hand-off views) for how to use them.

Build and verdicts
------------------

The release build cloned the repository at f99e62b into an empty folder and ran ``make signoff`` there, with the installed tools and no file from any other build. It took 2 hours 58 minutes for the layout, its views, the sign-off run and the project's checks, with 8 threads for placement and the clock tree and 10 for routing, the ECO passes and finish.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, power grid and scan insertion
     - 1 min
   * - placement (global, scan stitching, repair and detailed)
     - 18 min
   * - clock tree, scan clock balance and input hold repair
     - 6 min
   * - global route
     - 6 min
   * - detailed route with antenna repair
     - 47 min
   * - the three ECO passes, each after the sign-off's extraction of its input
     - 35 min
   * - finish and GDS
     - 16 min
   * - hand-off views
     - 8 min
   * - sign-off run (signoff-13)
     - 30 min
   * - the project's checks
     - 13 min

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - signoff-13
     - ``make signoff`` (its sign-off run)
     - SIGNOFF OPEN: 28 checks pass, clocks and electrical open on their pending rows, lock, frozen, levels and faults not applicable (a clean checkout has no lock to compare)
   * - the project's checks
     - ``make signoff`` (after the sign-off run)
     - floorplan, scan shift and four-state reset checks pass; clock report and model check fail; ``make signoff`` ends with ``make signoff: failed: clock-report model-check``
   * - signoff-14
     - ``signoff run signoff/raton_rp3.toml --record``
     - SIGNOFF OPEN: 27 checks pass, clocks and electrical open, and the record check does not apply to a recording run; the 16 recorded figures it wrote are those already in ``runs/signoff.csv`` (signoff-12's), so the file is unchanged
   * - signoff-15
     - ``signoff run signoff/raton_rp3.toml --release``
     - SIGNOFF FAIL, because a release allows no open item: 28 checks pass, and clocks and electrical fail on the items that are open in signoff-13. The first run of this command was stopped by the kernel's out-of-memory handler, while it, signoff-14 and a trial build ran side by side, and it was run again beside the trial build alone.

Closed
------

.. list-table::
   :header-rows: 1

   * - Item
     - Result (signoff-13 unless named)
   * - Setup at ss and hold at ss and ff, every mode
     - +0.105 ns setup in func_r4 and func_r2, scan_shift met; hold met, least +0.024 ns (scan_shift at ff)
   * - DRC, LVS, antennas, routing
     - 0 DRC violations, LVS clean, no antenna violation, no router marker
   * - Testbench on the RTL
     - 18 of 18 runs, throughput 64.516 messages per us on the TX links, store writes and reads 92.089 and 92.166 per us
   * - Gate-level bench
     - 24 of 24 runs on the synthesized and the final netlist, among them rate_switch (exit criterion 2) and loopback (exit criterion 3)
   * - Coverage and mutants
     - 99.25% of lines and 98.17% of branches; 90% of mutants caught, 95% in control logic
   * - Equivalence, crossings, constraints
     - equiv, crossings, sdc, constrained and exceptions pass
   * - Power and static IR drop
     - 224.0 mW on the workload at tt, IR drop 0.05% on each rail (estimates: the SRAMs have typical models only)
   * - Hand-off views against the committed ones
     - rebuilt: 19 of 19 views equal
   * - Floorplan and scan
     - floorplan check passes (48.00% utilization, aspect 1.400, pins, macros, 8 chains of 1,952 to 1,954 flops); every chain shifts its pattern
   * - No control output unknown after reset
     - none in 5,000 ns (four-state simulation)

Open
----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What limits it
   * - core_clk port skew (sign-off clocks check)
     - 0.633 ns at ss against 0.5 ns, 77 of 1,250 port registers over
     - the latest port registers (u_local_ingress.message) hang below one level 3 tree node that drives 0.70 pF
   * - Clock-pin slew at tt (sign-off clocks check)
     - 157 ps against 150 ps on 32 of 15,648 pins
     - leaves of the store's free-list groups 4 and 5
   * - Slew at ss and tt (sign-off electrical check)
     - 383 pins over 0.5 ns at ss (322 of them antenna diodes on about 20 long nets) and 15 at tt; capacitance met
     - long nets whose detailed routes run longer and lower than every estimate before routing (runs route-13 and route-14)
   * - core_clk insertion and skew (clock report)
     - 2.88 to 4.21 ns at ss (spread 1.33 ns) and 0.55 ns spread at ff, against 3.5 ns and 0.5 ns
     - three attempts at the tree (cts-4, cts-5, cts-7), and route-14's doubled node
   * - TX word clock insertion and skew (clock report)
     - up to 4.03 ns, spreads 0.68 to 0.89 ns at ss; met at ff
     - the spread inside each TX tree
   * - Timing model of rx_rst_n[2] (model check)
     - setup at slow 0.042 ns more pessimistic than the flat block, against 0.02 ns
     - its port net runs 175 um to its first buffer; a fix, the detailed placement step of ``runs/route-14-tree-port.patch`` (run route-15), is not in this release

Exit criterion 1, all three modes closed on one routed database, is met for setup and hold in every mode and corner, and not for the clock and slew rows above. Exit criteria 2 and 3 pass on the RTL and on the final netlist. The through-delay for the hop budget is 48 words (625.0 ns) at most at R4 and 46 words (1,197.9 ns) at R2, as the integration notes give it.

Hand-off files
--------------

The LEF, the Liberty models and the SDCs of release 1.0 are committed in ``handoff/`` at commit f99e62b. At later commits that folder holds the views of later layouts (section route-20, after release 1.0). The GDS, netlist and parasitics are build outputs of ``make handoff`` and of the sign-off run, which you rebuild with ``make signoff``. The GDS records the time at which it was written, so its checksum changes with each build while its DEF does not. The sign-off's parasitics of signoff-13 at ss, tt and ff are the SPEF of each corner, and ``raton_rp3.spef`` is the flow's own extraction, which the timing models were written from. The committed copies in ``handoff/`` have the checksums of the files of the same name below.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/raton_rp3/handoff/raton_rp3.gds``
     - 175,971,156
     - ``3ea25af4d3137fb917bd75b5fd124f844e24eb436dd5c41b280497c67f37e9a8``
   * - ``build/raton_rp3/handoff/raton_rp3.lef``
     - 126,012
     - ``cbc5afcacadfac2dae9a2b588e063984ebdc540af826bb53b7b8f51a9105273b``
   * - ``build/raton_rp3/handoff/raton_rp3.spef``
     - 123,887,716
     - ``04234ef3acfb387a211bbfd4e608edb15b5707b6ae4dd7a364fc5aa78bd55613``
   * - ``build/raton_rp3/handoff/raton_rp3.v``
     - 31,255,608
     - ``1cfd7b09a88a8e76aeeef40b6c33cdc008b05a6f13681f1ba9cfd1802b3f7e50``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r2.sdc``
     - 316,109
     - ``7433c5f193d724d35928c4a9f4489b2dca9ea5518990de94109ff197f983cb10``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r2_fast.lib``
     - 332,246
     - ``d886107ca6632f47983fa4f8be7b5b98fba0adc8544bc4fd16f8e30aa2a876af``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r2_fast_early.lib``
     - 332,254
     - ``95094e0d7d552ffb5ba6bef02bfbd93311ca218960e02eba425a5928e2d1a84f``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r2_slow.lib``
     - 331,792
     - ``af081e6b6e7f504823f09136b41a3857e32684b3a78467c91aaffbb08c99b404``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r2_slow_early.lib``
     - 331,800
     - ``90864454586c513d3c92af813da2e5c7ae6b7c8799dc7eaddd7203604350702e``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r2_top.sdc``
     - 1,289
     - ``96e0e7acb8a667af0b6fdad29ab9516ca68fefe1e298add2b489c7fea053745c``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r4.sdc``
     - 315,821
     - ``982bb1c021a603d551827fdd0abc2bfb1265b7948330ada6cafe8f2513d52efe``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r4_fast.lib``
     - 332,246
     - ``c014b18a1578b16e4725b058672eacbc4c6a937ca641db9a43c4683e6e1f26eb``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r4_fast_early.lib``
     - 332,254
     - ``b486bc2497c2cc58bf0ea7f6ac0db454c5fdd3952db3b8693904ec1dcfe6a804``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r4_slow.lib``
     - 331,792
     - ``57aaafd58c90c41435e0fa2acfad97aae25563b257c87e18a34abed8a719e63a``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r4_slow_early.lib``
     - 331,800
     - ``53248fbb32ecb7f286756a631d3ad81bbc1411c11755dc24310825bd0d54e986``
   * - ``build/raton_rp3/handoff/raton_rp3_func_r4_top.sdc``
     - 1,289
     - ``8d973eede2e2f52d4cf2643ec236f887d6a8bcdaad68b703545b11257b06454f``
   * - ``build/raton_rp3/handoff/raton_rp3_scan_shift.sdc``
     - 327,329
     - ``11fb5805d9c41b9f39f8d2c6059bfcdad1445eb63f3abbf3536ad217c5e39441``
   * - ``build/raton_rp3/handoff/raton_rp3_scan_shift_fast.lib``
     - 333,336
     - ``fa94e1142d06669ff3250804c22ca243b8cc32a7a8c5a46b6f55582b2a7a5ea4``
   * - ``build/raton_rp3/handoff/raton_rp3_scan_shift_fast_early.lib``
     - 333,344
     - ``1ee39ff000185e122f7c501afa4ff70ce9aa9a1ffbb84370bc5d2c480564afc2``
   * - ``build/raton_rp3/handoff/raton_rp3_scan_shift_slow.lib``
     - 333,348
     - ``c4557a0eefc12ae99b11b4863f1632b7df7f0dce00d267b89b8105f1d3adaf1a``
   * - ``build/raton_rp3/handoff/raton_rp3_scan_shift_slow_early.lib``
     - 333,344
     - ``c46c6dcfc547f2918128d1640080fafb63f5d2bd406f9d9798200ddc09796324``
   * - ``build/raton_rp3/handoff/raton_rp3_scan_shift_top.sdc``
     - 1,310
     - ``2d92a876a3a75951eaabce2d1b1f730484ed6bb030a565075e7ec1e2027fedce``
   * - ``build/signoff/full/parasitics/ff_n40C_1v95.spef``
     - 122,786,730
     - ``5fe4d43eac975b90f922c6a10c00ccf260e63194b5c4daed497385d0f4e3a0d8``
   * - ``build/signoff/full/parasitics/ss_100C_1v60.spef``
     - 126,190,957
     - ``d82b13301747d9255b19334a600d7a7466d33ae80df58a83948e3f89b6cebfee``
   * - ``build/signoff/full/parasitics/tt_025C_1v80.spef``
     - 124,372,030
     - ``c5d9d8669f1b12f41cf8e42f345e1c23225007b18ce51e42038150fc9e7f3b05``

route-20, after release 1.0
---------------------------

route-20 is the layout of commit 648fb6c, whose RTL (that of commit c2dfc33) holds every repair after release 1.0: the TX egress, the local messages, the round trip, the clock stop under rst_n, the DELAY saturation, the registered route index compare and the counter events registered before their clock gates. It is not a release, because clock skew, clock-pin slew and signal slew stay open. Its build started from an empty build folder and ran ``make gds handoff`` on the committed files of 648fb6c; the finish stage, built again at commit 40df183, wrote a byte-identical final database, and ``make signoff`` then judged it in a clean checkout of commit 1db6085, whose build inputs are those of 40df183 (record ``runs/route-20.rst``). Its hand-off views are the ones committed in ``handoff/`` from commit 1db6085 on. Setup and hold are met at ss, tt and ff in every mode (estimates), so the views serve timing at the top as well as its floorplan, pins and power. The layout before it, route-17 (commit 53f086d, sign-off run signoff-16), missed setup; its record is ``runs/route-17.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - signoff-17
     - ``make signoff`` (its sign-off run)
     - SIGNOFF OPEN: 28 checks pass; clocks, electrical and record are open on their pending rows
   * - the project's checks
     - ``make signoff`` (after the sign-off run)
     - floorplan, scan shift, four-state reset, the two sustained runs of 8 ms and the model check pass; the clock report fails; ``make signoff`` ends with ``make signoff: failed: clock-report``
   * - signoff-18
     - ``signoff run --record`` on the same build
     - SIGNOFF FAIL: 28 checks pass, clocks and electrical open, and record failed only because its pending row had nothing under it in a recording run, which compares no figure (16 figures written); it wrote route-20's figures to ``runs/signoff.csv``

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What limits it
   * - Slew at ss, tt and ff
     - 333 pins over 0.5 ns at ss (route-12: 383), 50 at tt (route-12: 15), 0 at ff; capacitance met
     - SRAM address pins held to the SDC's limit and long signal nets at ss; at tt, three single-load nets of 1,357 to 1,402 um into the ingress arbiter's I0 message register (48 pins with their antenna diodes) and one clock tree net of 2,300 um (2 pins)
   * - core_clk port skew
     - 0.547 ns at ss on 1 of 1,252 port registers (route-12: 0.633 ns on 77)
     - the clock arrival at u_local_ingress.s_axis_tready, 4.011 ns against a mean of 3.464 ns
   * - Clock-pin slew at tt
     - 155.04 ps on 16 of 16,346 pins (route-12: 157 ps on 32)
     - not traced pin by pin; the worst is u_store.g_free_group[1].group_state[48]
   * - core_clk insertion and spread, TX word clock spread (clock report)
     - core_clk 2.959 to 4.180 ns at ss (spread 1.221 ns), TX word clocks up to 3.944 ns with spreads of 0.675 to 0.804 ns; within both at ff
     - three attempts at the tree before route-12 (cts-4, cts-5, cts-7)

Setup (+0.060 ns at ss), hold (+0.018 ns at worst), DRC, LVS, antennas, IR drop (0.050%, an estimate), the gate-level bench on both netlists from every start state, the model check (every port within 0.012 ns, on each corner's sign-off parasitics) and every other check pass. The files below are build outputs of that build, under its build folder.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/raton_rp3/6_final.odb``
     - 262,360,189
     - ``f599ec30fc9a866fdb17fffc1a03d6899e960ecb8844cc230a1a1dde66bd062e``
   * - ``build/raton_rp3/handoff/raton_rp3.gds``
     - 178,794,134
     - ``013ec3586c5f29edb722bc5fcdf5d848ecbc1b6486639ae602c4dd54bf048b83``
   * - ``build/raton_rp3/handoff/raton_rp3.lef``
     - 126,020
     - ``ea3b4ef51deab47a04bf41c463ec72b0a72d1ac71ca31f1755c76b2c997dd27d``
   * - ``build/raton_rp3/handoff/raton_rp3.v``
     - 31,554,503
     - ``725dcf19c198c8757752c38d5dcb1557b51c35d6b77898f122ab368eb0bd6106``
   * - ``build/signoff/full/parasitics/ss_100C_1v60.spef``
     - 130,068,329
     - ``34090855a7b762b3fb5eb34679a41912acaed4cfa4173d262883e68f596df0f9``
   * - ``build/signoff/full/parasitics/tt_025C_1v80.spef``
     - 128,169,120
     - ``699d3816c32ce8e79f88354f0ac552c673b6b9cea959868651d24d87529ab349``
   * - ``build/signoff/full/parasitics/ff_n40C_1v95.spef``
     - 126,523,428
     - ``02f3b5aa9e23b9dfdc542a2670ef8875142bb24ce17ba5447a0484c2f6576637``
