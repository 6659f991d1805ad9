# raton-rp3

raton-rp3 is the OBSAI RP3 message router and delay engine of a remote radio unit's interface chip. It receives messages on four SerDes links (R4 at 3072 Mbps or R2 at 1536 Mbps) and on a local AXI4-Stream port, looks up each message's address in a route table, holds it in a 512-entry store and sends it on its output link in the slot given by its arrival slot plus a programmed delay. It is one flat hardened block, `raton_rp3`, in sky130hd at 92.16 MHz (ss, 1.60 V, 100 C), with eight SRAM macros, in three modes (func_r4, func_r2, scan_shift) on one layout.

![Cells of route-12 by unit](runs/route-12-units.png)

*route-12, the hand-off layout (record `runs/route-12.rst`), drawn by `flow/layout_image.py`: standard cells coloured by unit, SRAM macros outlined. Gates without a hierarchical name take the unit of most of their neighbours.*

## Targets and results

Release 1.0 is commit f99e62b (release notes: `doc/release.rst`). signoff-13 is the sign-off run of `make signoff` in a clean checkout of that commit, which rebuilt route-12, the hand-off layout (record `runs/route-12.rst`), byte for byte from the RTL. The block is flat, so the sign-off run times the whole block in each mode and corner from its extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on the TX links | at least 64.5 M messages/s | 64.516 per us | signoff-13 (bench workload) |
| Store writes and reads | at least 90 per us each | 92.089 and 92.166 per us | signoff-13 |
| Testbench | twelve self-checking runs on the RTL | all pass (18 of 18 items) | signoff-13 |
| Gate-level bench | every run on both netlists | every run passes on the synthesized and the final netlist, from four start states (24 of 24 items) | signoff-13 |
| Coverage | 90% of lines and branches | 99.25% and 98.17%, no exclusion | signoff-13 |
| Mutants | 85%, and 70% in control logic | 90% and 95%; the survivors are listed in `tb/README.rst` | signoff-13 |
| Rate switch (exit criterion 2) | no tx_clk pulse under 6.51 ns, no loss on other links | passes on the RTL and the final netlist | signoff-13 (bench and gate-level bench, run rate_switch) |
| Round trip (exit criterion 3) | within one word period | 36 for a 37-word loop at R4 and R2 | signoff-13 (run loopback) |
| Ingress register to calendar | at most 6 core cycles | 5 cycles by design (I0 to I4) | specification |
| Setup, 92.16 MHz at ss, every mode | met | +0.105 ns in func_r4 and func_r2, scan_shift met | signoff-13 |
| Hold, 50 ps uncertainty | met | met in every mode and corner, least +0.024 ns (scan_shift at ff) | signoff-13 |
| core_clk insertion and skew | 3.5 ns, 0.5 ns | 4.21 ns and 1.33 ns at ss; 1.75 ns and 0.55 ns at ff | clock report in signoff-13's build |
| TX word clocks, muxes included | 4.0 ns, 0.5 ns at both rates | up to 4.03 ns, spreads 0.68 to 0.89 ns at ss in func_r4 and func_r2; within both at ff | clock report in signoff-13's build |
| RX word clocks | 4.0 ns, 0.5 ns | within both at ss and ff (about 2.0 ns and 0.25 ns at ss) | clock report in signoff-13's build |
| aclk with core_clk | one skew group within 0.5 ns | aclk inside core_clk's range, whose own spread misses | clock report in signoff-13's build |
| Clock-pin slew | 150 ps at typical | 157 ps (32 of 15,648 pins over) | signoff-13 |
| Port skew at port registers | 0.5 ns | core_clk 0.633 ns at ss (77 of 1,250 port registers); every other clock met | signoff-13 |
| Starting utilization | 48% | 48.00% at the floorplan (56.6% with taps, scan, buffers and trees after routing) | route-12 |
| Aspect ratio | 1.4:1 | 1.400 (core) | route-12 |
| Die area | at most 5.70e6 um2 | 5.68e6 um2 (2,815.20 x 2,018.24 um), the outline of the RTL freeze, fixed in the floorplan script | route-12 |
| Cell count | about 38,000 (an estimate) | 64,118 after synthesis at W = 8 (60,225 without buffers and ties) | signoff-13 |
| DRC and LVS | clean | 0 DRC violations, LVS clean | signoff-13 |
| Antennas | clean | clean | signoff-13 |
| Static IR drop | 3% per rail | 0.05% on VPWR and VGND, an estimate (typical-only SRAM models, 224.0 mW on the workload at tt) | signoff-13 |
| Slew and capacitance | the SDC's 0.5 ns and the cells' limits | 383 pins over the slew limit at ss and 15 at tt (322 of those at ss are antenna diodes on about 20 long signal nets); capacitance met | signoff-13 |
| Scan | eight chains, shift through every chain | 8 chains of 1,952 to 1,954 flops, every chain shifts its pattern | scan shift simulation and floorplan check in signoff-13's build |
| No control output unknown after reset | none | none in 5,000 ns after reset | four-state simulation in signoff-13's build |
| Hand-off timing models | each port within 0.02 ns of the flat block | every port but rx_rst_n[2] setup at slow, 0.042 ns apart | model check in signoff-13's build |
| Port budgets, derates, uncertainty | as specified | the constraints pass the sdc, constrained and exceptions checks | signoff-13 |

The run history (`runs/history.rst`) gives the figures of other runs, and the run table (`runs/runs.csv`) the commit of every run.

## Status

The block is not signed off. signoff-13 ends SIGNOFF OPEN, with every check passing but clocks and electrical, whose misses stand in `signoff/pending` with the project's own clock report and model check, and `make signoff` fails on those two checks:

- 383 pins over the slew limit at ss, most of them antenna diodes and loads on about 20 long signal nets whose detailed routes run longer and lower than every estimate before routing, and 5 on one clock tree net. Three attempts missed it (the electrical ECO pass, route-13 and route-14).
- 32 clock pins at 157 ps at tt, against 150 ps, and core_clk port skew 0.633 ns, whose latest registers hang below one slow level 3 tree node (route-14 tried doubling it and made the latest pin 0.7 ns later).
- core_clk and TX word clock insertion and skew, after three attempts at the core_clk targets (runs cts-4, cts-5 and cts-7).
- The hand-off model of rx_rst_n[2], 0.042 ns more pessimistic than the flat block, because its first buffer sits 175 um from its pin; with that buffer moved to its pin (run route-15, not in this release and not yet judged by a sign-off run) the model check passes with every port within 0.012 ns.

The hand-off views of route-12 (abstract, Liberty models and SDCs of each mode) are committed in `handoff/`, and the sign-off's rebuilt check compares them with every build's. Release 1.0 (`doc/release.rst`) is commit f99e62b, built by `make signoff` in a clean checkout; its release notes give the verdicts, what is open and the checksums of the hand-off files.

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
| hand-off timing models | `scripts/model_check.tcl` | a port whose setup or hold slack, or a forwarded clock whose arrival, in a top that reads the Liberty model differs from the flat block's by more than 0.02 ns, or is missing |

Each check is seen to fail on a bad input in `tests/cases/` (`make checks-cases`, `make check-floorplan-cases`). CI runs the floorplan check on the placed database, and `make signoff` on the final layout, where fill and decap cells are left out of the east-strip density.

## Documents

`doc/` holds the specification, the interface, the integration notes, the review table and the release notes, and `tb/`, `model/` and `flow/` describe the testbench, the Murphi models and the flow.
