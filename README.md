# raton-rp3

raton-rp3 is the OBSAI RP3 message router and delay engine of a remote radio unit's interface chip. It receives messages on four SerDes links (R4 at 3072 Mbps or R2 at 1536 Mbps) and on a local AXI4-Stream port, looks up each message's address in a route table, holds it in a 512-entry store and sends it on its output link in the slot given by its arrival slot plus a programmed delay. It is one flat hardened block, `raton_rp3`, in sky130hd at 92.16 MHz (ss, 1.60 V, 100 C), with eight SRAM macros, in three modes (func_r4, func_r2, scan_shift) on one layout.

![Routed layout of run signoff-6 (route-6)](runs/signoff-6.png)

**Status: not signed off.** The hand-off layout is route-6. Its full sign-off run, signoff-6 (`runs/route-6.rst`), judged it in all three modes: the layout that `make gds` built through every stage, with the three ECO passes of commit 78d83f3, from route-5's global route (its detailed route is byte for byte route-5's). It ends SIGNOFF OPEN: every failing check is on the pending list. signoff-6 passes DRC, LVS, antennas, routing, equivalence, the RTL and gate-level benches, coverage, mutants, crossings, power and IR drop, port skew and every constraint check, scan_shift setup and functional hold in every corner. It misses setup (-1.27 ns at ss in func_r4 and func_r2, 690 endpoints), hold by 14 ps on one scan_shift path, clock-pin slew at the typical corner, and slew and capacitance at ss (286 and 1 pins). The setup misses lie on the scheduler's slot bitmaps (326 endpoints), the store (220, the worst on its free-list clock gate enables), link paths that the router takes round the calendar island, which blocks every signal layer (99, `runs/grt-8.rst`), and the local egress (42). Five placement and RTL changes (runs place-8 to place-12), the ECO passes and the rebuilds of route-5 and route-6 have not met setup, so it stays open; the best figure before this flow's clock gate skew was signoff-5's -0.92 ns on route-5 (920 endpoints). The clock insertion and skew targets stay open in the same way (runs cts-1 to cts-3). A split of every stretched clock net (run clock-split-1, on route-5's data) met the clock-pin slew limit and halved the failing setup endpoints. A trial build with the split in the functional ECO pass (route-7, `runs/route-7.rst`) met clock-pin slew, and its sign-off run signoff-7 (not recorded) read -1.00 ns of setup on 515 endpoints, with new misses of core_clk port skew (0.56 ns), 12 ps of hold on one functional path and a few scan_shift paths. The flow now has a clock split that clones each stretched net's driver, a skew of the clock gates whose registers miss setup, a setup repair in the electrical pass and hold lists of every mode at each corner. Its trial build route-8 (`runs/route-8.rst`) and the latest full sign-off run, signoff-8, read setup -0.64 ns on 171 endpoints, the best so far, with port skew met and 44 clock pins over the slew limit; but route-8 failed LVS and the routing check on one short, which a load that the split moved left behind, and missed hold by up to 0.54 ns on five paths that its electrical pass's setup repair had stripped of their hold cells. route-8 is therefore not the hand-off layout, which stays route-6. The flow of the current commit fixes both causes; its functional pass has run once on the same detailed route (run eco-fix-1), and that database passes the sign-off's routing check where route-8's failed on the short, but the flow has not been built to GDS. Every open item stands in `signoff/pending` with its figure and in the table below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on the TX links | at least 64.5 M messages/s | 64.516 per us | signoff-6 (3a4e27f, bench workload) |
| Store writes and reads | at least 90 per us each | 92.089 and 92.166 per us | signoff-6 (3a4e27f) |
| Testbench | twelve self-checking runs on the RTL | all pass (18 of 18 items), with the checks of 3e87996 | signoff-6 (3a4e27f) |
| Gate-level bench | every run on both netlists | every run passes on the synthesized and the final netlist, from four start states (24 of 24 items), with the checks of 3e87996 | signoff-6 (3a4e27f) |
| Coverage | 90% of lines and branches | 99.25% and 98.17%, no exclusion | signoff-6 (3a4e27f) |
| Mutants | 85%, and 70% in control logic | 27 of 30 (90%), 19 of 20 (95%); four survivors listed in `tb/README.rst` | signoff-6 (3a4e27f) |
| Rate switch | no tx_clk pulse under 6.51 ns, no loss on other links | passes | bench rate_switch |
| Round trip | within one word period | 36 for a 37-word loop at R4 and R2 | bench loopback |
| Ingress register to calendar | at most 6 core cycles | 5 cycles by design (I0 to I4) | specification |
| Setup, 92.16 MHz at ss, every mode | met | -1.27 ns in func_r4 and func_r2 (690 endpoints, -136.4 ns); scan_shift met (+0.47 ns) | signoff-6 on route-6 (3a4e27f); best -0.636 ns (171 endpoints, -33.7 ns), with scan_shift -0.39 ns, in signoff-8 on route-8, a layout that failed LVS |
| Hold, 50 ps uncertainty | met | met in func_r4 and func_r2 at every corner; -0.014 ns at ss and -0.012 ns at tt on one scan_shift path | signoff-6 (3a4e27f); signoff-5 missed by 11 ps on s_axil_araddr[9] at tt; signoff-8 by 0.54 ns at ss on five scheduler paths |
| core_clk insertion and skew | 3.5 ns, 0.5 ns | 6.51 ns, 1.20 ns at ss; 2.56 ns, 0.49 ns at ff | clock report on route-6's final layout; 8.13 ns and 2.10 ns at ss on route-8, whose clock gate skew delays groups on purpose |
| TX word clocks, muxes included | 4.0 ns, 0.5 ns at both rates | 4.22 to 4.78 ns, up to 0.48 ns at ss; within both at ff | clock report on route-6 |
| RX word clocks | 4.0 ns, 0.5 ns | within both at ss and ff (about 2.0 ns and 0.2 ns at ss) | clock report on route-6 |
| aclk with core_clk | one skew group within 0.5 ns | 2.08 ns at ss, 0.94 ns at ff (aclk leaves early) | clock report on route-6 |
| Clock-pin slew | 150 ps at typical | 590 ps (285 of 15,648 pins over) | signoff-6 (3a4e27f); met in run clock-split-1 and in signoff-7 (trial build route-7); 469 ps on 44 pins in signoff-8 (route-8) |
| Starting utilization | 48% | 48.00% at the floorplan (57.8% with taps, scan, buffers and tree after routing) | route-6 |
| Aspect ratio | 1.4:1 | 1.400 (core) | route-6 |
| Cell count | about 38,000 (an estimate) | 64,118 after synthesis at W = 8 (60,225 without buffers and ties) | signoff-6 (3a4e27f) |
| DRC and LVS | clean | 0 DRC violations, LVS clean | signoff-6 (3a4e27f); signoff-8 found one short on route-8 (LVS and routing checks) |
| Antennas | clean | clean | signoff-6 (3a4e27f) |
| Static IR drop | 3% per rail | 0.05% on VPWR and VGND, an estimate (typical-only SRAM models, 247.4 mW on the workload at tt) | signoff-6 (3a4e27f) |
| Slew and capacitance | the SDC's 0.5 ns and the cells' limits | 286 pins over the slew limit and 1 over capacitance at ss, 34 over the slew limit at tt | signoff-6 (3a4e27f); 570 and 1 in signoff-5; 471 and 1 in signoff-8 |
| Scan | eight chains, shift through every chain | 8 chains of 1,952 to 1,955 elements with 20 lockup latches, every chain shifts its pattern | scan shift simulation and floorplan check on route-6's final layout |
| No control output unknown after reset | none | none in 5,000 ns after reset | four-state simulation (route-6) |
| Port budgets, derates, uncertainty | as specified | the constraints pass the sdc, constrained and exceptions checks, and port skew passes in every mode and corner | signoff-6 (3a4e27f) |

On global routes, setup was first limited by the TX framers: each framer's entry registers loaded from the store's read data, which comes from five SRAM slices along the north and south rows, so placement spread a framer's registers over the die and its control paths missed by 2.7 to 4 ns on the global routes of place-5 (grt-5, grt-6). A fenced band (place-7) made placement far worse. A register of the read data in each framer put each TX framer beside its FIFO (place-8), and the RX framers then limited (grt-7, -1.42 ns after repair): their stall waited for the arbiter's answer from 1.5 mm west. A spare message register took that answer out of the stall (place-10). On place-10's global routes (grt-8, -1.67 ns after a repair bounded at 300 iterations) the worst paths cross the calendar island: the SRAMs block met1 to met4, which are all the signal layers, and the router takes a path between an RX framer's halves round the island over the north edge, about 3.5 mm of wire for 1.4 mm of distance. Placement does not see the detour. Keeping each unit on one side of the island was tried with placement regions: one for the RX framers east of the island failed in legalization (place-11), and regions for the RX framers and the ingress arbiter (place-12) made the placer keep every other cell out of the east of the die, the RX ports and TX framers included, which left -2.17 ns after detailed placement. The global placer kept every cell outside a region's group out of the region, so such a region would have to hold every unit that belongs in it. The scheduler's slot search at I3 is the next path behind them at placement. A change that selects the link's occupancy a stage earlier (run place-6) passes the bench, coverage and mutant checks with the same throughput figures, and `make formal` proves it equal to the frozen scheduler at its ports, including the one term that the bench cannot observe; but its global route overflowed ten times as much as the frozen RTL's (grt-5s), so it stays a patch in `runs/` and out of the RTL. route-5, rebuilt from synthesis with new constraints, a scan port moved and another thread count, reached -0.53 ns on its global routes where route-4 had -1.67 ns, and -0.92 ns at sign-off; its misses moved to the store's free-list clock gate enables and the scheduler's slot bitmaps, with more failing endpoints than route-4 (920 against 313). route-6, from the same global route with a third ECO pass and the unchanged cells held in place during each pass's legalization, has fewer failing endpoints (690) but a worse worst path (-1.27 ns), which was already there before its electrical pass; the cause was not traced.

Insertion delay, skew and the aclk balance are targets that three different attempts have missed (runs cts-1, cts-2 and cts-3). The tree has to reach 12,400 core_clk sinks over a 2.8 x 2.0 mm core behind 99 clock gates, and the stock tree with its gate balancing gives about 6.2 to 6.5 ns at ss (route-4 to route-6). Clock-pin slew is open too (590 ps in signoff-6): the tree builder stretched leaf nets across the calendar island, and a buffer for the far sinks of each long leaf in the ECO pass (run eco-split) made setup far worse. A buffer for every 150 um square of each stretched net's loads, all of its loads alike (run clock-split-1), met the limit on route-5's data and halved the failing setup endpoints there, but it ran after the repair passes and left new hold and recovery misses, so it has still to be built into the functional pass. They stay open with their best figures.

route-8 took the split, the gate skew and the new electrical pass through the whole flow from route-6's detailed route. The skew moved the worst setup paths off the scheduler's slot bitmaps (326 failing endpoints in signoff-6, 1 in signoff-8) and the store's free-list clock gates; what limits setup now are the RX framers (59 endpoints, the worst -0.636 ns inside `g_link[1].u_rx_framer`), the local ingress (63) and the store (38). Cloning the split nets' drivers kept the port registers within the sign-off's port skew limit, where route-7's stage split had not. The clones' input nets are long, though: their inputs are the worst slew pins (1.31 ns at ss), and 44 clock pins stay over 150 ps at tt. The skew also widens the core_clk spread that the clock report measures, from 1.20 to 2.10 ns at ss, against a 0.5 ns target that was missed already.

signoff-8 judged route-8 with the sign-off configuration and pending list of commit eaa5afe, from commit 724af32, and wrote its figures to `runs/signoff.csv`, so the record now holds a layout that is not the hand-off one. signoff-6 judged route-6 with the sign-off configuration and pending list of commit 3a4e27f and wrote its figures to `runs/signoff.csv` then. route-6 was built by `make gds` at commit 78d83f3 from route-5's global route (the detailed route stage ran again and wrote the same database), with no step by hand (`runs/route-6.rst`); it is the layout in `make handoff`'s views. signoff-5 judged route-5 with the sign-off configuration and pending list of commit 3b191df. route-5 was built by `make gds` from synthesis at commit d7e6356 up to the scan ECO pass, which stopped; its finish stage is that of 3b191df, run by `make -o <build>/5_4_eco_scan.odb gds` on the scan pass's database (`runs/route-5.rst`). Its antenna check failed only on the pending list's antenna row, which no longer matched a miss: with the row removed, the antenna check passes on the same layout (run antenna-5). signoff-4 judged route-4, which `make gds` built at commit 705afdf, with the configuration and pending list of a2a01f2. signoff-3 judged route-3 with the sign-off configuration and pending list of commit 705afdf; its finish stage was that commit's, run by `make -o 5_4_eco_scan.odb gds` on a copy of the detailed route, so that the ECO passes were left out. The sign-off run signoff-1 judged the layout of route-1 with the sign-off configuration of commit c388e63 and the pending list of that time; route-1 itself was built by the stage scripts of commit f2296a4 from the global route of grt-2 (d8eb7d9). signoff-2 judged route-2 after the ECO stage of commit 3f87cd8 and the finish stage of 4f844d7, with the configuration of 4f844d7 (changed since c388e63 only by the `[[timing.offset]]` entry for the aclk divider's register), and did not replace the recorded figures of signoff-1 in `runs/signoff.csv`, so its check `record` failed. `runs/runs.csv` gives the commit of every run. The design is flat, so its own timing is the level's flat timing: the sign-off run times the whole block in each mode and corner from its extracted parasitics.

## RTL freeze

The RTL and the testbench are frozen at commit e259c13. Coverage runs in CI from then on, and every change to the RTL needs its reason from a report, a review or a failing test. The specification says the same under its own heading. Since the freeze the RTL has changed twice, each time for the reason that a global route gave (the specification lists both): each TX framer registers its link's store read data before its queue (grt-5 and grt-6), and each RX framer holds a spare message register so that its stall no longer waits for the arbiter's answer (grt-7). On the RTL of both changes (commit 0d66138) the bench passed all 18 runs, coverage reached 99.06% of lines and 97.95% of branches, and the mutant check caught 90% of both draws (signoff-3 and signoff-4).

The testbench gained checks after the freeze for the mutants that survived signoff-3 (commit 3e87996): the loopback run loops back and checks every link, and the frames run makes every link lose group lock and lock again. That caught one more mutant in control logic. With these checks the gate-level bench passes on route-4's and route-5's netlists (gatesim-r4, signoff-5).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks beside the flow through detailed placement, then the early sign-off run on the placed database and the floorplan check with its bad cases |
| `make place-report` | synthesis, floorplan, power grid, scan, placement and the placement report |
| `make route`, `make eco`, `make gds` | clock tree, scan clock balance, global and detailed routing, the three ECO passes on the routed block (clock net split, clock gate skew and functional timing; scan_shift hold; then slew, capacitance, setup and hold in every mode at each corner; each timed on the sign-off's parasitics of its input), antenna repair, fill, final views, GDS and its picture |
| `make handoff` | abstract LEF, netlist, SPEF, GDS, and a Liberty timing model and SDC for each mode and corner |
| `make signoff` | everything above from a clean checkout, the sign-off run, and the project's own checks on the final layout (outside CI, hours) |
| `make model` | the Murphi models of the pointer and slot protocol (outside CI, about 10 minutes) |
| `make formal` | the equivalence proof of the slot search change of `runs/place-6-slot-search.patch` with the frozen scheduler, and the two faulted copies that it must reject (SymbiYosys, about 3 minutes) |

The project needs the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), rumur for `make model`, and SymbiYosys with yices for `make formal`.

The project's own checks, which `make signoff` runs after the sign-off command:

| Check | Script | What fails it |
|---|---|---|
| scan shift | `scripts/scan_shift_sim` | a pattern that does not come out of a chain after its traced length |
| unknown outputs after reset | `scripts/xcheck_sim` (Icarus, four-state) | any control output that is X after reset |
| clock insertion, skew and slew | `scripts/clock_report.tcl`, one corner per session | a clock over its insertion or skew target, or a clock pin over an SDC clock-path slew limit |
| floorplan, utilization, aspect and scan | `scripts/check_floorplan.tcl` | utilization, aspect, macro rows, spacing and grid, pin edges, routing layers, east-strip density, chain count and lengths |

Each of them is seen to fail on a bad input in `tests/cases/` (`make checks-cases`, `make check-floorplan-cases`). CI runs the floorplan check on the placed database, and `make signoff` on the final layout, where fill and decap cells are left out of the east-strip density. `make signoff` runs every check even when one fails, and fails at the end if any did.

## Documents

- `doc/specification.rst`: the specification, with clocks, modes, resets, units, memories, floorplan, budgets and the RTL freeze
- `doc/interface.rst`: ports, formats, registers and where requests meet
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review table
- `tb/README.rst`: the testbench runs, coverage and known misses
- `model/README.rst`: the Murphi models
- `formal/`: the equivalence check of the slot search change (`make formal`), whose weaknesses are listed in `runs/place-6.rst`
- `flow/README.md`: the flow stages
- `runs/`: the run table (`runs.csv`), the sign-off record (`signoff.csv`) and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
