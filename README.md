# raton-rp3

raton-rp3 is the OBSAI RP3 message router and delay engine of a remote radio unit's interface chip. It receives messages on four SerDes links (R4 at 3072 Mbps or R2 at 1536 Mbps) and on a local AXI4-Stream port, looks up each message's address in a route table, holds it in a 512-entry store and sends it on its output link in the slot given by its arrival slot plus a programmed delay. It is one flat hardened block, `raton_rp3`, in sky130hd at 92.16 MHz (ss, 1.60 V, 100 C), with eight SRAM macros, in three modes (func_r4, func_r2, scan_shift) on one layout.

![Cells of route-11 by unit](runs/route-11-units.png)

*route-11, a trial build whose finish ran at commit 1bc2084 (record `runs/route-11.rst`), drawn by `flow/layout_image.py`: standard cells coloured by unit, SRAM macros outlined. Gates without a hierarchical name take the unit of most of their neighbours.*

## Targets and results

signoff-6 is the sign-off run of commit 3a4e27f on route-6. The block is flat, so the sign-off run times the whole block in each mode and corner from its extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on the TX links | at least 64.5 M messages/s | 64.516 per us | signoff-6 (bench workload) |
| Store writes and reads | at least 90 per us each | 92.089 and 92.166 per us | signoff-6 |
| Testbench | twelve self-checking runs on the RTL | all pass (18 of 18 items), with the checks of 3e87996 | signoff-6 |
| Gate-level bench | every run on both netlists | every run passes on the synthesized and the final netlist, from four start states (24 of 24 items), with the checks of 3e87996 | signoff-6 |
| Coverage | 90% of lines and branches | 99.25% and 98.17%, no exclusion | signoff-6 |
| Mutants | 85%, and 70% in control logic | 27 of 30 (90%), 19 of 20 (95%); four survivors listed in `tb/README.rst` | signoff-6 |
| Rate switch | no tx_clk pulse under 6.51 ns, no loss on other links | passes | bench rate_switch |
| Round trip | within one word period | 36 for a 37-word loop at R4 and R2 | bench loopback |
| Ingress register to calendar | at most 6 core cycles | 5 cycles by design (I0 to I4) | specification |
| Setup, 92.16 MHz at ss, every mode | met | -1.27 ns in func_r4 and func_r2 (690 endpoints, -136.4 ns); scan_shift met (+0.47 ns) | signoff-6 (best so far in signoff-8 on route-8) |
| Hold, 50 ps uncertainty | met | met in func_r4 and func_r2 at every corner; -0.014 ns at ss and -0.012 ns at tt on one scan_shift path | signoff-6 |
| core_clk insertion and skew | 3.5 ns, 0.5 ns | 6.51 ns, 1.20 ns at ss; 2.56 ns, 0.49 ns at ff | clock report on route-6 |
| TX word clocks, muxes included | 4.0 ns, 0.5 ns at both rates | 4.22 to 4.78 ns, up to 0.48 ns at ss; within both at ff | clock report on route-6 |
| RX word clocks | 4.0 ns, 0.5 ns | within both at ss and ff (about 2.0 ns and 0.2 ns at ss) | clock report on route-6 |
| aclk with core_clk | one skew group within 0.5 ns | 2.08 ns at ss, 0.94 ns at ff (aclk leaves early) | clock report on route-6 |
| Clock-pin slew | 150 ps at typical | 590 ps (285 of 15,648 pins over) | signoff-6 |
| Starting utilization | 48% | 48.00% at the floorplan (57.8% with taps, scan, buffers and tree after routing) | route-6 |
| Aspect ratio | 1.4:1 | 1.400 (core) | route-6 |
| Die area | at most 5.70e6 um2 | 5.68e6 um2 (2,815.20 x 2,018.24 um), the outline of the RTL freeze, fixed in the floorplan script | route-6, route-9 |
| Cell count | about 38,000 (an estimate) | 64,118 after synthesis at W = 8 (60,225 without buffers and ties) | signoff-6 |
| DRC and LVS | clean | 0 DRC violations, LVS clean | signoff-6 |
| Antennas | clean | clean | signoff-6 |
| Static IR drop | 3% per rail | 0.05% on VPWR and VGND, an estimate (typical-only SRAM models, 247.4 mW on the workload at tt) | signoff-6 |
| Slew and capacitance | the SDC's 0.5 ns and the cells' limits | 286 pins over the slew limit and 1 over capacitance at ss, 34 over the slew limit at tt | signoff-6 |
| Scan | eight chains, shift through every chain | 8 chains of 1,952 to 1,955 elements with 20 lockup latches, every chain shifts its pattern | scan shift simulation and floorplan check on route-6 |
| No control output unknown after reset | none | none in 5,000 ns after reset | four-state simulation (route-6) |
| Port budgets, derates, uncertainty | as specified | the constraints pass the sdc, constrained and exceptions checks, and port skew passes in every mode and corner | signoff-6 |

The run history (`runs/history.rst`) gives the figures of other runs, and the run table (`runs/runs.csv`) the commit of every run.

## Status

The block is not signed off. The hand-off layout is still route-6, built by `make gds` at commit 78d83f3, and its sign-off run signoff-6 ends SIGNOFF OPEN. Every check that fails there fails only on items of `signoff/pending`, which gives each open item with its figure:

- Setup misses by 1.27 ns at ss in func_r4 and func_r2.
- Hold misses by 14 ps on one scan_shift path.
- Clock-pin slew reaches 590 ps at the typical corner.
- 286 pins are over the slew limit and 1 over capacitance at ss.
- core_clk insertion and skew, TX word clock insertion and the aclk balance miss their targets.
- route-6's hand-off timing models disagree with the flat block's timing at the ports (the project's model check). The models that the current hand-off writes from the same layout agree, but route-6's views have not been written again.

The flow has changed since route-6: the route table and both calendars stand in a column at the west end of the south row, so that no macro stands in the band between the macro rows (run floorplan-1), the clock trees are built by script (runs cts-4 to cts-6), every SRAM read capture register is placed beside its data pin, and scan chain 0 starts on rising-edge flops (run scan-head-1). No layout of this flow is signed off yet, and none was built by one commit from a clean checkout, so the table above still gives route-6's figures.

The latest finished trial is route-11 (record `runs/route-11.rst`), with clock tree v4. Its sign-off run ends SIGNOFF FAIL with setup -0.060 ns at ss on 2 of 42,310 endpoints, hold met in every mode and corner, DRC and LVS clean, 280 pins over the slew limit at ss, 97 clock pins over 150 ps at tt and core_clk port skew 0.615 ns, while the bench, the gate-level bench, coverage, mutants, equivalence, crossings, the constraint checks, power and IR drop pass. Its clock report reads core_clk 3.005 to 4.094 ns at ss. The current commit builds route-12 with clock tree v5 (run cts-6), which sizes the trees for the slew limits at ss and tt. Balancing its taps (run cts-7), the third attempt at the core_clk skew target, was not taken, because the spread at the tree stage stayed over 0.5 ns while insertion grew.

## RTL freeze

The RTL and the testbench are frozen at commit e259c13. Coverage runs in CI from then on, and every change to the RTL needs its reason from a report, a review or a failing test (specification, section RTL freeze). The RTL has changed twice since, each time for a reason that a global route gave:

- each TX framer registers its link's store read data before its queue (grt-5 and grt-6)
- each RX framer holds a spare message register, so that its stall no longer waits for the arbiter's answer (grt-7)

On that RTL (commit 0d66138) the bench passed all 18 runs, coverage reached 99.06% of lines and 97.95% of branches, and the mutant check caught 90% of both draws (signoff-3 and signoff-4). Commit 3e87996 added testbench checks for the mutants that survived signoff-3: the loopback run checks every link, and the frames run makes every link lose group lock and lock again.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks beside the flow through detailed placement, then the early sign-off run on the placed database and the floorplan check with its bad cases |
| `make place-report` | synthesis, floorplan, power grid, scan, placement and the placement report |
| `make route`, `make eco`, `make gds` | clock tree, scan clock balance, global and detailed routing, the three ECO passes on the routed block (clock gate skew and functional timing; scan_shift hold; then slew, capacitance, setup and hold in every mode at each corner; each timed on the sign-off's parasitics of its input), antenna repair, fill, final views, GDS and its picture |
| `make handoff` | abstract LEF, netlist, SPEF, GDS, and a Liberty timing model and SDC for each mode and corner |
| `make signoff` | everything above from a clean checkout, the sign-off run, and the project's own checks on the final layout (outside CI, hours) |
| `make model` | the Murphi models of the pointer and slot protocol (outside CI, about 10 minutes) |
| `make formal` | the equivalence proof of the slot search change of `runs/place-6-slot-search.patch` with the frozen scheduler, and the two faulted copies that it must reject (SymbiYosys, about 3 minutes) |

The project needs the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), rumur for `make model`, and SymbiYosys with yices for `make formal`.

`make signoff` runs the project's own checks after the sign-off command, every one even when one fails, and fails at the end if any did:

| Check | Script | What fails it |
|---|---|---|
| scan shift | `scripts/scan_shift_sim` | a pattern that does not come out of a chain after its traced length |
| unknown outputs after reset | `scripts/xcheck_sim` (Icarus, four-state) | any control output that is X after reset |
| clock insertion, skew and slew | `scripts/clock_report.tcl`, one corner per session | a clock over its insertion or skew target, or a clock pin over an SDC clock-path slew limit |
| floorplan, utilization, aspect and scan | `scripts/check_floorplan.tcl` | utilization, aspect, macro rows, spacing and grid, pin edges, routing layers, east-strip density, chain count and lengths |

Each check is seen to fail on a bad input in `tests/cases/` (`make checks-cases`, `make check-floorplan-cases`). CI runs the floorplan check on the placed database, and `make signoff` on the final layout, where fill and decap cells are left out of the east-strip density.

## Documents

`doc/` holds the specification, the interface, the integration notes and the review table, and `tb/`, `model/` and `flow/` describe the testbench, the Murphi models and the flow.
