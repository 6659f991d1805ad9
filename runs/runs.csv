run,commit,stage reached,core_clk WNS (ns),TNS (ns),hold WNS (ns),overflow,DRC count,cell area (um2),note
window-trial,f82d30f,synthesis,,,,,,2636020,W = 8/16/32 gave 61064/61183/62553 cells
place-1,f82d30f,detailed placement,0.07,0,0.16,not measured,,628629,ideal clocks; placement parasitics; W = 16
place-2,b77dbdf,detailed placement,0.14,0,0.06,9557 edges (estimate),,628629,W = 8; density 0.55; ideal clocks
place-3,271aca0,detailed placement,-0.43,-58.73,0.06,3617 edges (estimate),,,slot query beside the bitmap; density 0.45; ideal clocks
cts-1,271aca0,clock tree,-0.25,-16.13,0.04,,,3097103,core_clk insertion 6.72 ns skew 0.95 ns (slow); 806 hold buffers
grt-1,271aca0,global route (not converged),,,,overflow left after three rounds of 50 iterations,,,egress band between slice 1 and the calendars
place-4a,d8eb7d9 with a trial island shift,detailed placement,-0.01,-0.01,0.12,3282 edges (estimate),,,island 41.4 um south; routability-driven; global route stopped unconverged
place-4b,d8eb7d9 with a trial region,global placement,-4.95,-297.61,,,,,TX framer registers in an east region; stopped in repair
place-4c,d8eb7d9 with a trial island shift,detailed placement,0.16,0,0.12,2725 edges (estimate),,,island 20.7 um south; routability-driven
place-4,d8eb7d9,detailed placement,0.59,0,0.06,523 edges (estimate),,3021546,island centred; routability-driven; kept
cts-3a,d8eb7d9,clock tree,-0.10,-0.15,-3.01,,,3103371,core_clk 7.17 ns insertion 0.79 ns skew at ss; aclk divider scan path hold
grt-2,d8eb7d9,global route (106 edges left),-3.49,-4559.65,-2.20,106 edges,,,no repair after the route; detours up to 0.95 pF
cts-3,c388e63,clock tree,-0.02,-0.02,-1.75,,,,scan path fixed; hold figure from a two-corner session
grt-3,c388e63,global route with repair,-0.34,-52.66,0.05,96 edges; 51 cells after repair,,,stopped at the old rule of no overflow
route-1,f2296a4,detailed route (from grt-2),-4.19,-4930.54,-2.03,,0,3103371,1034 antenna nets; ECO not run; first sign-off run
place-5,f457671,detailed placement,0.59,0,0.12,,,,chains end in core_clk; scan_out gated by test_mode
route-2,f2296a4,detailed route (from grt-3),-0.73,-53.37,-0.08,,0,,timing before antenna repair; 1038 then 2 antenna nets after three rounds; not finished
sb-1,2ba6c47,scan clock balance (tree of db93b3e),-0.03,-0.03,-1.75,,,,func figures from the tree stage; scan_shift hold -4.09 to -1.10 ns at ss and -1.43 to -0.32 ns at ff; root means 8.50 to 9.05 ns at ss
grt-4,2ba6c47,global route repair (stopped in antenna repair; not routed),-1.00,-522.1,,186 (total overflow before repair),,,setup repair did not converge on the scheduler slot search; gate -0.54 ns; 3460 hold endpoints at hold repair start
eco-trial-7,3f87cd8,ECO functional pass on route-2 (trial),-0.33,-15.80,0.01,,0,,2965 nets rerouted; 75 antenna nets reported; before -0.50/-10.03 (83 endpoints) and hold -0.19
place-6,882edb2 (+ runs/place-6-slot-search.patch),detailed placement (RTL trial),0.43,0,0.12,,,,slot search change kept as a patch: bench 18/18 and same goals; +0.43 vs +0.59 ns at placement; first form -0.48 ns; bench misses the clear-correction term
grt-5,4f844d7,global route repair (stopped in setup repair; not routed),-2.41,-2524.8,,293 (total overflow before repair),,,setup repair cycled between -1.54 and -2.64 ns on g_link[3].u_tx_framer.entry_data[252] past its iteration limit; -3.31 ns at its start
grt-5s,4f844d7 (+ runs/place-6-slot-search.patch),global route (stopped in repair_design; not routed),,,,2936 (total overflow before repair),,,slot search change: ten times grt-5's overflow
signoff-2,4f844d7 (configuration),sign-off of route-2 after the ECO trial 7 and the finish stage,-1.00,,-1.00,,0,1084254,func_r4 at ss; 2 antenna nets; scan_shift -7.23/-4.49 ns; not a layout that make rebuilds
grt-6,b1231cc,global route repair (stopped in setup repair; not routed),-2.70,-2372.1,,293 (total overflow before repair),,,setup repair without buffer removal stuck at -2.70 ns on g_link[3].u_tx_engine.slot_is_message from its 33rd iteration
eco-trial-9,977dd6d,ECO functional pass on route-2 with the sign-off's parasitics (trial),-0.68,-173.4,-1.02,,18,,sign-off slack check on the result; 4410 nets rerouted; 18 short markers on two nets into the calendars
place-7,4f844d7 (+ runs/place-7-framer-fence.patch),detailed placement (placement trial),-10.00,-16488.5,0.06,,,,"TX framers and engines fenced in the band above the calendars (form 4, FIFO halves left out; form 3 -17.20 ns); regions per link stopped GPL-0307"
place-7e,a79bc35 (trial script on place-5's global placement),clock tree (global route stopped in overflow removal),-1.28,-106.3,0.04,,,,TX framer groups moved into the band above the calendars without regions; -2.97 ns at placement; global route not done after 71 min
place-8,9107369,detailed placement,0.67,0,0.12,,,,TX framer read-data register (RTL 92ee74b); TX framers beside their FIFOs; RX framers and arbiter moved west
grt-7,9107369 (flow 8932793),global route repair (stopped in setup repair; not routed),-1.42,-444.6,,121 (total overflow before repair),,,setup at the start -2.11 ns (1021 endpoints); stalled on g_link[2].u_rx_framer.word_count from iteration 220 to 705
place-9,9107369 (+ net weights 4x at five overflows; not kept),detailed placement (placement trial),0.26,0,0.12,,,,RX framers stayed west; rejected
place-10,0d66138,detailed placement,0.29,0,0.12,,,,RX framer spare register and TX framer read-data register; worst paths the scheduler's slot search
grt-8,68f29e6,global route repair,-1.67,-163.1,0.05,99 (total overflow before repair); 1 congested gcell after,,,setup repair bounded at 300 iterations (-2.78 to -1.54 ns); worst paths routed round the calendar island; stopped by the stage's setup gate and routed on (f673035)
route-3,f673035,detailed route,-2.13,-257.6,-0.15,,0,3196424,place-10 after grt-8; 0 markers; antennas 1139 -> 4 nets in three rounds; slack from the sign-off's parasitics in the ECO session (ss)
eco-route-3,b458522,ECO functional pass on route-3 (failed),-0.73,-8.3,-0.09,254 (ECO global route),12798,,setup repair -2.13 to -1.00 ns on the sign-off's parasitics; detailed route of 4187 nets stalled at 12798 violations; DRT-1231 retried once
place-12,705afdf (+ runs/place-12-regions.patch; not kept),detailed placement (placement trial),-2.17,-886.1,0.06,,,3208000,regions for the RX framers and arbiter east of the island; the placer kept all other cells out of them; rejected
signoff-3,705afdf,sign-off run on route-3 finished without the ECO passes,-2.13,-259.5,-0.47,,0,3196774,setup at ss in func_r4 from the sign-off; hold figure is scan_shift (functional hold met); gatesim crossings antenna power and IR pass; electrical clocks and slack open
route-4,705afdf,finish and GDS (make gds from place-10),-0.85,-11.4,-0.01,255 (functional ECO global route),0,3204813,route-3 rebuilt exactly; both ECO passes (functional pass in a second session after DRT-1231); slack from the finish stage's own extraction
eco-split,a2a01f2 (+ runs/eco-clock-split.patch; not kept),functional ECO pass (trial),-1.12,-222.7,-0.24,,0,,598 clock buffers for sinks over 150 um from their driver; setup TNS -11.5 to -222.7 ns; stopped; rejected
signoff-4,a2a01f2,sign-off run on route-4 (make-built with both ECO passes),-1.20,-57.2,0.03,,0,3204813,func_r2 -3.49 ns on a lockup latch into a reset synchronizer; hold met in every mode; 1 antenna net; electrical clocks and slack open; 25 checks pass
sdc-1,0f592be,sign-off slack and constraint checks on route-4 with the crossing list and scan_shift reset holds changed,-1.20,-57.2,,,,,func_r2 -3.49 to -1.20 ns (the lockup path is now a bounded crossing); scan_shift recovery misses gone; scan_shift setup -0.42 ns remains; crossings exceptions constrained and sdc pass
route-5,d7e6356 (finish stage of 3b191df),finish and GDS (make gds from synthesis; the scan ECO pass stopped on two open nets and its database went to the finish stage by hand),-0.62,-37.8,-0.10,"1,165 (functional ECO global route)",0,3221420,global route -0.53 ns (route-4 -1.67); 20% repair margin in the ECO pass; two nets shorted into calendar SRAMs rerouted in the finish stage; slack from the finish stage's own extraction
gatesim-r4,b19d865,sign-off bench and gate-level bench checks on route-4's final netlist and a new synthesis of the same RTL,,,,,,,bench 18 of 18 and gatesim 24 of 24 with the testbench checks of 3e87996; the gate-level bench had not run with them before
signoff-5,3b191df,sign-off run on route-5 (make-built from synthesis; scan ECO database passed to the finish stage by hand),-0.92,-170.1,-0.011,,0,3221420,"920 setup endpoints (scheduler bitmaps, links, store free-list clock gates); scan_shift met; hold -0.011 ns at tt on s_axil_araddr[9]; 0 antenna nets (failed only on the stale pending row); 570 slew and 1 capacitance pins; clock-pin slew 635 ps; 25 checks pass"
antenna-5,18ee6c1,sign-off antenna check on route-5 with the antenna row removed from the pending list,,,,,,,PASS (1 of 1 items); signoff-5 had failed the check only on the stale row
eco-el-1,c03ffd2,electrical ECO pass on route-5's scan pass database (scratch folder; sign-off electrical and slack checks before and after),-1.032,-189.6,0.021,,0,,"slew pins over at ss 570 to 256, at tt 55 to 32, at ff 5 to 0; hold -0.008 ns at tt to met (6 port-path delay cells); setup -0.998 to -1.032 ns; 2,913 nets rerouted"
clock-split-1,78d83f3 (with runs/clock-split-1.patch),balanced clock leaf split on eco-el-1's database (scratch folder; sign-off slack clocks and electrical checks),-1.006,-121.3,-0.159,,1 short into a calendar SRAM,,"197 clock nets split with 585 buffers, 347 hold buffers; clocks check passes every item (clock-pin slew met at tt); setup endpoints 947 to 505; new misses: AXI4-Lite input hold -0.085 ns at tt, scan_shift hold -0.16 ns at ff (89 endpoints), recovery -0.55 ns into the aclk divider; not in the flow"
route-6,78d83f3,finish and GDS (make gds from route-5's global route; every stage by make),-0.91,-42.05,0.01,,0,3225257,"detailed route identical to route-5's; three ECO passes with unchanged cells held (13,624, 614 and 2,937 nets rerouted); slack from the finish stage's own extraction"
signoff-6,3a4e27f,sign-off run on route-6 (make-built through every stage),-1.27,-136.4,-0.014,,0,3225257,"SIGNOFF OPEN, 26 checks pass; 690 setup endpoints; functional hold met; scan_shift hold -0.014 ns on one endpoint; 286 slew and 1 capacitance pins; clock-pin slew 590 ps"
route-7,76b3315 (with runs/route-7-clock-split.patch),electrical ECO pass database of a trial build with the clock split in the functional pass (sign-off slack clocks and electrical checks before the finish stage),-1.01,-111.0,-0.047,,0,,"clock-pin slew met; 530 setup endpoints; port skew 0.56 ns on core_clk port registers; scan_shift setup -0.27 ns on scan_in[0] and output hold -0.047 ns on 12 ports; functional hold -0.002 ns on one path; 234 slew pins at ss"
signoff-7,76b3315 (with runs/route-7-clock-split.patch),sign-off run on route-7's final layout from the branch checkout (not recorded),-0.9995,-104.5,-0.041,,0,,"SIGNOFF FAIL only on record (run not recorded); 25 checks pass; 515 setup endpoints; clock-pin slew met; core_clk port skew 0.558 ns; hold -0.012 ns on one path; scan_shift setup -0.25 ns on scan_in[0]; 322 slew pins at ss"
eco-skew-1,3bd8f49 (script runs/eco-skew-1.tcl committed with its record),clock split and clock gate skew on route-6's detailed route database (no legalization or routing; scratch folder),-0.62,-21.45,-0.84,,,,"split: 56 nets, 156 buffers, core_clk -0.78 to -1.02 ns (200 to 1,075 endpoints) on estimated wires; skew: 74 gates, 220 cells, -0.62 ns on 139 endpoints; core_clk port registers within 0.23 ns of their mean"
route-8,3bd8f49 (functional and scan passes) and 724af32 (electrical pass and finish),finish and GDS (make gds from route-6's detailed route database; clock split with clones and clock gate skew in the functional pass; setup repair and hold lists at every corner in the electrical pass),-0.37,-8.46,-0.63,,0,3236721,"slack from the finish stage's own extraction; 56 clock nets split (156 buffers), 74 clock gates delayed (220 cells); electrical pass setup repair -1.34 to -0.17 ns in its own timing, 126 hold delay cells; the scan pass's first run was stopped by an edit of eco.tcl and ran again"
signoff-8,724af32,sign-off run on route-8 (--record),-0.636,-33.71,-0.539,,0,,"SIGNOFF FAIL: 24 pass; failed lvs and routing on one short (clock_delay_net_4 with net58750 at delaybuf_32_core_clk/A, a load moved to a clone whose old wire stayed); setup 171 endpoints (RX framers, local ingress, store); hold -0.54 ns at ss on two scan inputs of u_scheduler group 6 after the electrical setup repair removed hold60264; port skew met; clock-pin slew 469 ps on 44 pins; 471 slew pins at ss; not the hand-off layout"
eco-fix-1,84c7d22,functional ECO pass of the fixed flow on route-6's detailed route database (own build folder; sign-off routing check on it and on route-8's functional pass database),-0.46,-13.16,-0.85,,0 (routing check),,"15,531 nets routed again (route-8: 15,484); routing check PASS, where route-8's functional pass database FAILs on the short of signoff-8; later passes not run"
abc-speed-1,582879b,detailed placement (FLOORPLAN_ARRANGEMENT=rows; ABC_AREA = 0; 4 threads),-0.47,-28.97,0.12,,,,"speed script: 43,722 cells and 2,669,473 um2 after synthesis against 64,126 and 2,678,461; ideal clocks; placement parasitics; the flow keeps ABC_AREA = 1"
fp-rows,582879b,global route with repair (FLOORPLAN_ARRANGEMENT=rows; 4 threads),-0.77,-57.16,0.05,0,,,"calendars in the macro rows; 386 failing endpoints, worst from u_regs.tx_reset (aclk 1.2 ns late in this tree); core_clk tree at ss on placement parasitics 2.99/3.47/4.85 ns"
fp-column,582879b,global route with repair (FLOORPLAN_ARRANGEMENT=column; 4 threads),-0.06,-0.40,0.05,0,,,"route table and calendars in a column at the west end; 11 failing endpoints; core_clk tree 3.06/3.56/5.24 ns; chosen"
route-9,32c20c4,detailed route with antenna rounds (make route),0.000,0.000,0.05,1,0,3116777,"slack and overflow from the global route stage; 0 router markers after detailed routing, 5 antenna nets left for the finish stage; column floorplan, designed core_clk tree v3 with 131 gate clones and the aclk driver, capture registers at the SRAM pins, chain 0 on rising-edge flops; clock report at ss on placement parasitics: core_clk 3.24 to 4.11 ns, TX 4.18 to 4.88 ns; ECO passes, finish and sign-off not yet run"
tx-leaves-1,e5b398a,global route with repair (route-9's placement; clock tree of the current commit; 4 threads for the tree and routing),0.010,0.000,0.05,0,,,"TX word clocks by leaves: clock report at ss TX 3.37 to 3.58 ns (under 4.0 ns, spreads 0.48 to 0.57 ns on scan lockup latches), core_clk 3.23 to 4.11 ns; every target met at ff; 9 clock report targets missed against 16 on route-8"
route-9-eco,75b6085,functional ECO pass on route-9's detailed route (own build folder),-1.450,-696.54,0.01,,,,"flow's extraction after the pass (sign-off parasitics before it: -0.400 ns on 146 endpoints); the clock net split put six clones on the aclk root mux's net (1.50 ns at ss); split taken out in 9d8fb83; later passes not run"
cts-5a,9d8fb83 with flow/core_clock_tree.tcl changed,global route with repair (route-10's placement; 4 threads),-0.070,-0.10,0.05,1,,,"clkbuf_8 branch buffers and mux2_8 root mux: tree stage at ss 3.18/3.48/3.82 ns (skew 0.64); clock report on global routes core_clk 3.15 to 4.11 ns at ss"
cts-5b,9d8fb83 with flow/core_clock_tree.tcl changed,clock tree (route-10's placement; 4 threads),,,,,,,"cts-5a with a fifth binary level to 32 taps and no trunk inverter: tree stage at ss 3.46/3.70/4.04 ns (skew 0.58)"
cts-5c,9d8fb83 with flow/core_clock_tree.tcl changed,global route with repair (route-10's placement; 4 threads),-0.030,-0.03,0.05,0,,,"cts-5a with four taps to each last-level node: tree stage at ss 3.17/3.40/3.67 ns (skew 0.50); clock report on global routes core_clk 3.13 to 3.96 ns at ss (spread 0.82, latest u_store.u_slice0 clk0); taken into the flow"
cts-5d,9d8fb83 with flow/core_clock_tree.tcl changed,global route with repair (route-10's placement; 4 threads),0.000,0.00,0.05,0,,,"cts-5c with a leaf for each SRAM clock pin: tree stage 3.20/3.41/3.77 ns (skew 0.58); clock report 3.15 to 3.96 ns; not taken"
route-10,9d8fb83,finish and GDS (make gds),0.160,0.000,0.04,0,4 (router markers),,"slack from the electrical ECO pass (flow's extraction); global route 0 congested cells, setup +0.008 ns; detailed route 0 router markers after three antenna rounds; ECO passes: functional -0.460 to +0.050 ns, electrical -0.210 to +0.160 ns on the sign-off's parasitics before each; finish left one short of core_tree_net_1201 across u_store.u_slice0 on met2 (4 markers); clock report at ss core_clk 3.10 to 4.12 ns; sign-off run not finished when recorded"
cts-6a,7b300e5 with flow/core_clock_tree.tcl and flow/cts.tcl changed,clock tree (route-11's placement),,,,,,,"leaves within 300 um, taps doubled over 900 um, one branch level in TX and aclk trees, TX reference leaves: worst tree net 0.59 ns at ss (placement estimate); core_clk 3.12 to 3.75 ns at ss; aclk lead -0.29 ns"
cts-6b,7b300e5 with flow/core_clock_tree.tcl and flow/cts.tcl changed,clock tree (route-11's placement),,,,,,,"leaves within 350 um, last-level nodes doubled over 1200 um, two branch levels, divider on the root mux: worst tree net 0.60 ns; 2 clock pins over 150 ps at tt; core_clk 3.08 to 3.72 ns; aclk -0.35 ns"
cts-6c,7b300e5 with flow/core_clock_tree.tcl and flow/cts.tcl changed,clock tree (route-11's placement),,,,,,,"at most four taps to a last-level node, divider register and mux sized up: worst tree net 0.50 ns; 2 pins over at tt (divider register 159 ps); core_clk 2.93 to 3.66 ns; aclk -0.18 ns"
cts-6d,7b300e5 with flow/core_clock_tree.tcl and flow/cts.tcl changed,clock tree (route-11's placement),,,,,,,"every level below the top doubled: top node 0.59 ns; core_clk 3.30 to 4.15 ns at ss in one corner; not taken"
cts-6e,7b300e5 with flow/core_clock_tree.tcl and flow/cts.tcl changed,clock tree (route-11's placement),,,,,,,"cts-6c with the divider on the top node: aclk -0.61 ns; not taken"
cts-6f,ae0074d,clock tree (route-11's placement),,,,,,,"cts-6c with a clkbuf_2 before the divider register: worst tree nets 0.50 and 0.475 ns at ss; 1 clock pin over 150 ps at tt (calendar 0 clk1, 154 ps); core_clk 2.94 to 3.66 ns (0.73); aclk -0.34 ns; taken into the flow"
cts-7a,ae0074d with runs/cts-7-tap-balance.patch (first form),clock tree (route-12's placement),,,,,,,"tap balance with clkdlybuf4s25_1 or clkbuf_2 against each round's latest tap: diverged (tap means 4.42 to 4.90 ns); aclk delay cell at the mux added 2.3 ns"
cts-7b,ae0074d with runs/cts-7-tap-balance.patch (clkbuf_2 and 0.1 ns),clock tree (route-12's placement),,,,,,,"tap means 3.71 to 4.06 ns; core_clk 3.39 to 3.96 ns at ss (0.56); not taken"
cts-7c,ae0074d with runs/cts-7-tap-balance.patch (clkbuf_8 and 0.1 ns),clock tree (route-12's placement),,,,,,,"tap means 3.69 to 3.94 ns; core_clk 3.34 to 3.87 ns (0.54); not taken"
cts-7d,ae0074d with runs/cts-7-tap-balance.patch,clock tree (route-12's placement),,,,,,,"tap means 3.64 to 3.89 ns; core_clk 3.23 to 3.82 ns (0.59); aclk -0.17 ns; not taken"
route-11,"d96c6c1 to the detailed route, 7b300e5 for the ECO passes, 1bc2084 for finish",sign-off run (from a checkout of 1bc2084),-0.060,-0.07,0.014,0,0,1089591,"trial, no single commit builds it; GRT 0 congested, -0.03 ns; DRT 0 markers; ECO functional -0.24 to +0.07 ns, electrical -0.13 to +0.16 ns (flow extraction) with net54431 shorted into slice 3, routed round it in finish; SIGNOFF FAIL: setup -0.060 ns on 2 endpoints, hold met, port skew core_clk 0.615 ns, 97 clock pins over 150 ps at tt, 280 pins over the slew limit at ss, DRC and LVS clean; clock report core_clk 3.005 to 4.094 ns at ss"
route-12,"35e26a8 to the detailed route, 5117482 for the ECO passes and finish (cd8c364 builds the same)",sign-off run (from a checkout of c0ad1b4),0.105,0.000,0.024,0,0,1094277,"tree v5; GRT 0 congested, -0.09 ns on 2 endpoints; DRT 0 markers; ECO functional -0.15 to +0.15 ns, scan hold -0.27 to -0.02 ns, electrical -0.04 to +0.20 ns (flow extraction), no macro short; setup and hold met in every mode and corner; 383 pins over the slew limit at ss (322 antenna diodes on long signal nets), 32 clock pins over 150 ps at tt, port skew core_clk 0.633 ns, DRC and LVS clean; clock report core_clk 2.88 to 4.21 ns at ss; model check 0.042 ns off on rx_rst_n[2]"
route-13,9917fe6 (route-12 to the electrical pass),finish and GDS (trial),-0.090,-1.250,0.01,0,0 (router markers),,"fourth ECO pass eco_slew on route-12: 272 slew violations repaired, 741 nets routed again, setup +0.11 to -0.07 ns (23 endpoints) after its routes, -0.09 ns (35) after finish, flow extraction; one macro short routed round the macro in finish; sign-off run: setup -0.177 ns on 94 endpoints, 391 pins over the slew limit at ss (route-12: 383) and 1 at tt; pass taken out of the flow"
route-14a,f99e62b with repair_design -max_wire_length 500 at placement and global route,global route (trial),-0.690,-65.1,0.05,0,,,"936 long wires at placement, 1922 buffers in 1934 nets (route-12: 1002 in 1150); RSZ-0065 gives 3160 um as the length of least delay; stopped"
route-14b,f99e62b with repair_design -slew_margin 40 on the global routes,global route repair (trial),,,,,,,"repair had not reached its first progress row after 28 minutes; stopped"
route-14c,f99e62b with runs/route-14-tree-port.patch,global route (trial),-0.070,-0.78,0.05,0,,,"level 3 node doubled over 1200 um, leaves of 20, port buffer moved to its pin; tree stage core_clk 2.905 to 3.842 ns at ss (route-12: 3.664); global routes latest core_clk pin 4.732 ns (route-12: 4.025); not taken"
signoff-13,f99e62b,sign-off run of make signoff in a clean checkout (release 1.0),0.105,0.000,0.024,0,0,1094277,"final database and DEF byte for byte route-12's, hand-off views equal to handoff/; SIGNOFF OPEN, 28 checks pass, clocks and electrical open with signoff-12's figures; floorplan, scan shift and four-state checks pass, clock report and model check fail; make signoff 2 h 58 min (doc/release.rst)"
signoff-14,f99e62b,sign-off run with --record on release 1.0's build,0.105,0.000,0.024,0,0,1094277,"SIGNOFF OPEN, 27 checks pass (record not applicable in a recording run); the 16 figures written equal runs/signoff.csv, which is unchanged"
signoff-15,f99e62b,sign-off run with --release on release 1.0's build,0.105,0.000,0.024,0,0,1094277,"SIGNOFF FAIL: 28 checks pass, clocks and electrical fail as open in signoff-13; a first run was stopped by the out-of-memory handler beside signoff-14 and a trial build"
route-15,f99e62b with the detailed placement step of runs/route-14-tree-port.patch,finish and hand-off views (trial),0.180,0.000,0.01,0,0 (router markers),,"rx_rst_n[2]'s buffer moved 479 um to its pin; GRT -0.27 ns on 111 endpoints; ECO passes to +0.22 ns (flow extraction); model check PASS (0.012 ns); no sign-off run"
route-16,f0591e0 (RTL without the TX engine change of f768db9),functional ECO pass (stopped while rerouting),-0.550,-5.000,-0.08,0,0 (router markers),,"timing columns: the functional ECO pass before its repair, on the sign-off's parasitics; 66,364 cells after synthesis; GRT -0.52 ns on 108 endpoints from u_regs.address[2] to the local ingress; ECO repair +0.20 ns in its own view before rerouting 13,001 nets; no finish, views or sign-off run (runs/route-16.rst)"
sustain-1,0875447,simulation: the bench's sustained run,,,,,,,"ten runs of 4 or 20 ms at LINK_RATE 1111, 0000, 1001, 0110 and 0011, all pass; latency less delay against THROUGH_DELAY -11.75 to 31.76 words (runs/sustain-1.rst)"
sustain-2,53f086d,simulation: the bench's sustained run,,,,,,,"sustain-1's ten runs after the calendar meeting change, all pass with the same latency ranges (runs/sustain-2.rst)"
route-17,53f086d,sign-off run and make signoff's checks (signoff-16),-0.656,-3.164,0.010,0,0,1140100,"66,415 cells after synthesis; tree stage core_clk 3.007 to 3.883 ns at ss; GRT 2 congested gcells, -0.18 ns on 3 endpoints; DRT 0 markers; ECO functional -0.44 to -0.54 ns (+0.105 ns in its own view before the routes), electrical -0.44 ns (flow extraction); finish -0.52 ns on 9 endpoints; setup misses on 10 endpoints from u_regs.address[4] to the local ingress; 401 pins over the slew limit at ss, core_clk port skew 1.831 ns from one tree net of 0.487 pF; DRC and LVS clean; model check passes (0.020 ns); clock report core_clk to 5.446 ns at ss (runs/route-17.rst)"
signoff-16,484bcdd (build inputs of 53f086d),sign-off run of make signoff on route-17,-0.656,-3.164,0.010,0,0,1140100,"SIGNOFF FAIL: 25 checks pass; slack, gatesim (loopback from one start state, a testbench cause), rebuilt (its pending row only) and record fail; clocks and electrical open; make signoff's floorplan, scan shift, four-state, sustained (8 ms at LINK_RATE 9 and F) and model checks pass, the clock report fails"
gs-3,ec185f1 testbench on route-17's synthesized netlist,gate-level loopback from signoff-16's third start state,,,,,,,"passes (1473 TX messages, 0 errors) with the loopback run's discard of route indices 15 and 768; fails without it (signoff-16)"
gatesim-17,ea23b53 testbench (ec185f1) on route-17's netlists,sign-off gate-level check alone (signoff run --only gatesim),,,,,,,"every run on the synthesized and the final netlist passes from all four start states (24 items); the only failing item is the pending row of signoff-16's loopback miss, which is then removed"
ci-head,0b17fdf,sign-off RTL checks and sustained runs (make ci-rtl),,,,,,,"bench 18 of 18, 64.516 and 92.089/92.166 per us; 99.45% lines, 98.655% branches; mutants 90% and 95%, survivors 1, 10, 26 and 94; sustained 3 ms at LINK_RATE 9 and F pass with the message counts and latency ranges of route-17's RTL at 3 ms"
route-18,94cb480 (build inputs of bd621ba; second build from an empty folder),final database and hand-off views; sign-off parasitics slack electrical and clocks checks only (so-18),-0.066,-0.066,0.007,0,0,,"66,309 cells; GRT 0 congested gcells, 0.000 ns; DRT 0 markers, no clock net detour; electrical ECO pass before its repair -0.560 ns on 246 endpoints (sign-off parasitics of the scan pass database), after +0.160 ns (flow extraction); sign-off slack on the electrical pass database -0.068 ns on 1 endpoint; final: setup -0.066 ns on 1 endpoint (m_axis_tready to a u_regs counter clock gate), hold +0.007 ns; 175 slew pins at ss, 1 at tt; core_clk port skew 0.830 ns at ss; clock-pin slew 164.43 ps on 71 pins at tt; full sign-off run not made (runs/route-18.rst)"
so-18,bd621ba,sign-off parasitics slack electrical and clocks checks on route-18's 6_final.odb,-0.066,-0.066,0.007,,,,"SIGNOFF PARTIAL: slack, clocks and electrical open on the pending rows of route-17; see route-18"
checks-head,bd621ba (RTL of 94cb480),make sustain-sim at 8 ms (LINK_RATE 9 and F) and make xcheck-sim,,,,,,,"both sustained runs pass with the message counts and latency ranges of route-17 at 8 ms (319,075 and 372,469 TX messages); four-state: 0 control outputs unknown in 5,000 ns"
ci-c2,c2dfc33,"sign-off lock, design, bench, coverage and mutants checks (make ci-bench's checks)",,,,,,,"bench 18 of 18, 64.516 and 92.089/92.166 per us; 99.45% lines, 98.661% branches; mutants 90% and 95%, survivors 1, 10, 26 and 94 (survivor 1 now at rp3_regs.sv line 352, the same mutant ten lines lower)"
checks-c2,c2dfc33,make sustain-sim at 8 ms (LINK_RATE 9 and F) and make xcheck-sim,,,,,,,"both sustained runs pass with the message counts and latency ranges of checks-head (319,075 TX messages, -11.54 to +30.99 words; 372,469, -11.75 to +29.90); four-state: 0 control outputs unknown in 5,000 ns"
route-19,c2dfc33,electrical ECO pass (build stopped with the session; no final database),,,,0,0,,"66,304 standard cell and SRAM instances in the synthesized netlist (a count of its instance lines); CTS core_clk 2.998 to 3.825 ns at ss (flow estimate); GRT -0.033 ns, 0 congested gcells; DRT 0 markers, no clock net detour; functional ECO pass -0.290 ns on 10 endpoints before (sign-off parasitics, flow constraints), +0.100 ns after (flow extraction); electrical ECO pass -0.170 ns on 1 endpoint before its repair; no sign-off slack check run (runs/route-19.rst)"
clk-19,c2dfc33,sign-off parasitics and clocks checks on route-19's 5_2_route.odb,,,,,,,"core_clk port skew 0.530 ns at ss (1 of 1,252 over, u_local_ingress.s_axis_tready), clock-pin slew 151.98 ps at tt on 16 pins; every other clocks item passes"
route-19-leaf,c2dfc33 with runs/route-19-leaf-span.patch,detailed route (from route-19's detailed placement),,,,0,0,,"leaf span 250 um: 943 leaves, 237 clock gate clones; GRT -0.071 ns, 0 congested gcells; DRT 0 markers; core_tree_net_1275 routed 2,282 um for a pin spread of 243 um; not taken"
clk-19-leaf,c2dfc33 with runs/route-19-leaf-span.patch,sign-off parasitics and clocks checks on route-19-leaf's 5_2_route.odb,,,,,,,"clock-pin slew 137.47 ps at tt, 0 of 16,346 pins over; core_clk port skew 1.784 ns at ss (27 registers below core_tree_net_1275), 0.979 at tt, 0.608 at ff; scan_clk 1.796 ns"
early-19,c2dfc33,early sign-off run on route-19's 3_5_place_dp.odb (make ci-place's run),,,,,,,"lock, placement, exceptions, constrained and sdc pass"
route-20,648fb6c,final database and hand-off views; sign-off run so-20 and make signoff (signoff-17),0.060,0.000,0.018,0,0,1133397,"finish stage runs up to twelve antenna rounds (7 ran); stages before finish repeat route-19's figures; a rebuild of the finish stage at 40df183 gave a byte-identical final database, DEF and netlist (runs/route-20.rst)"
ant-20,648fb6c,sign-off antenna check on route-20's 6_final.odb,,,,,,,"passes: 0 nets over an antenna rule; finish ran 7 antenna rounds"
so-20,648fb6c,full sign-off run on route-20 (first build),0.060,0.000,0.018,0,0,1133397,"SIGNOFF FAIL: 26 checks pass; slack failed only on its pending row (nothing under it); clocks, electrical, record and rebuilt (route-17's views still committed) open; setup and hold met in every mode and corner; port skew 0.547 ns at ss on 1 register, clock-pin slew 155.04 ps at tt on 16 pins; slew 333 pins at ss, 50 at tt, 0 at ff"
clk-20,648fb6c,make clock-report on route-20's final database and sign-off parasitics,,,,,,,"core_clk 2.959 to 4.180 ns (spread 1.221 ns) at ss, 0.433 ns at ff; TX word clocks up to 3.944 ns, spreads 0.675 to 0.804 ns at ss; RX within; aclk with core_clk 1.221 ns at ss; fails on these, within route-12's figures"
checks-20,648fb6c,"make model-check, check-floorplan, scan-shift-sim, xcheck-sim and two sustain-sim runs of 8 ms on route-20",,,,,,,"all pass: models within 0.012 ns; 8 chains of 2,040 to 2,042 flops; every chain shifts; 0 control outputs unknown; 319,075 TX messages (-11.54 to +30.99 words) at LINK_RATE 9 and 372,469 (-11.75 to +29.90) at F"
signoff-17,1db6085 (build inputs of 40df183),make signoff in a clean checkout on route-20 (finish stage rebuilt at 40df183),0.060,0.000,0.018,0,0,1133397,"SIGNOFF OPEN: 28 checks pass; clocks, electrical and record open on their pending rows with so-20's figures; make signoff's floorplan, scan shift, four-state, sustained and model checks pass and the clock report fails (clk-20's figures)"
signoff-18,1db6085 (build inputs of 40df183),sign-off run with --record on signoff-17's build,0.060,0.000,0.018,0,0,1133397,"SIGNOFF FAIL: 28 checks pass, clocks and electrical open, and record failed only because its pending row had nothing under it in a recording run, which compares no figure (16 figures written); it wrote route-20's figures to runs/signoff.csv"
