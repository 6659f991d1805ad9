# raton-rp3

raton-rp3 is the OBSAI RP3 message router and delay engine of a remote radio unit's interface chip. It receives messages on four SerDes links (R4 at 3072 Mbps or R2 at 1536 Mbps) and on a local AXI4-Stream port, looks up each message's address in a route table, holds it in a 512-entry store and sends it on its output link in the slot given by its arrival slot plus a programmed delay. It is one flat hardened block, `raton_rp3`, in sky130hd at 92.16 MHz (ss, 1.60 V, 100 C), with eight SRAM macros, in three modes (func_r4, func_r2, scan_shift) on one layout.

![Cells of route-20 by unit](runs/route-20-units.png)

*route-20, the layout of the head's RTL (record `runs/route-20.rst`), drawn by `flow/layout_image.py`: standard cells coloured by unit, SRAM macros outlined. Gates without a hierarchical name take the unit of most of their neighbours.*

## Targets and results

The figures below are those of route-20, the layout of the RTL of commit c2dfc33, which holds every RTL repair listed in the run history (section RTL changes after the freeze). It was built from an empty build folder by `make gds handoff` at commit 648fb6c, its finish stage was run again at commit 40df183 and wrote a byte-identical final database, DEF and netlist, and it was judged by `make signoff` in a clean checkout of commit 1db6085, whose build inputs are those of 40df183 (sign-off run signoff-17, record `runs/route-20.rst`). The block is flat, so the sign-off run times the whole block in each mode and corner from its extracted parasitics. The setup, hold and IR drop figures are estimates, because the SRAMs have typical Liberty only (specification, section Memories). Release 1.0 (route-12) gave the figures in `doc/release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on the TX links | at least 64.5 M messages/s | 64.516 per us | signoff-17 (bench workload) |
| Store writes and reads | at least 90 per us each | 92.089 and 92.166 per us | signoff-17 |
| Testbench | twelve self-checking runs on the RTL | all pass (18 of 18 items) | signoff-17 |
| Gate-level bench | every run on both netlists | every run passes on the synthesized and the final netlist from all four start states (24 of 24 items) | signoff-17 |
| Sustained traffic | whole groups, every message, latency in range | 8 ms at LINK_RATE 9 and 8 ms at F pass (319,075 and 372,469 TX messages), latency less delay -11.75 to +30.99 words against THROUGH_DELAY | make signoff after signoff-17 |
| Coverage | 90% of lines and branches | 99.45% and 98.66%, no exclusion | signoff-17 |
| Mutants | 85%, and 70% in control logic | 90% and 95%; the survivors are listed in `tb/README.rst` | signoff-17 |
| Rate switch (exit criterion 2) | no tx_clk pulse under 6.51 ns, no loss on other links | passes on the RTL and on both netlists from every start state | signoff-17 (bench and gate-level bench, run rate_switch) |
| Round trip (exit criterion 3) | within one word period | 36 for a 37-word loop at R4 and R2, 794 to 798 for loops of 795 to 799 words in 800-word frames | signoff-17 (bench, run loopback) |
| Ingress register to calendar | at most 6 core cycles | 5 cycles by design (I0 to I4) | specification |
| Setup, 92.16 MHz at ss, every mode | met | met: +0.060 ns in func_r4 and func_r2 at ss, +2.85 ns at tt, +3.49 ns at ff; scan_shift +14.05 ns at ss; an estimate | signoff-17 |
| Hold, 50 ps uncertainty | met | met in every mode and corner, least +0.018 ns (scan_shift at ff), +0.044 ns in func_r4 and func_r2 (ff); an estimate | signoff-17 |
| core_clk insertion and skew | 3.5 ns, 0.5 ns | **missed**: 2.96 to 4.18 ns (spread 1.221 ns) at ss, 1.14 to 1.57 ns (0.433 ns) at ff | clock report after signoff-17 |
| TX word clocks, muxes included | 4.0 ns, 0.5 ns at both rates | **spread missed**: up to 3.944 ns, spreads 0.675 to 0.804 ns at ss in func_r4 and func_r2; within both at ff | clock report after signoff-17 |
| RX word clocks | 4.0 ns, 0.5 ns | within both at ss and ff (1.78 to 2.06 ns, spreads up to 0.267 ns at ss) | clock report after signoff-17 |
| aclk with core_clk | one skew group within 0.5 ns | **missed** at ss: 1.221 ns; 0.446 ns at ff | clock report after signoff-17 |
| Clock-pin slew | 150 ps at typical | **missed**: 155.04 ps at tt on 16 of 16,346 pins | signoff-17 |
| Port skew at port registers | 0.5 ns | **missed** at ss: core_clk 0.547 ns (1 of 1,252 port registers, `u_local_ingress.s_axis_tready`), 0.336 ns at tt, 0.228 ns at ff; every other clock met, scan_clk 0.551 ns against 1.2 ns | signoff-17 |
| Starting utilization | 48% | 48.50% at the floorplan on the outline of the RTL freeze (57.3% with taps, scan, buffers and trees after routing) | route-20 |
| Aspect ratio | 1.4:1 | 1.400 (core) | route-20 |
| Die area | at most 5.70e6 um2 | 5.68e6 um2 (2,815.20 x 2,018.24 um), fixed in the floorplan script | route-20 |
| Cell count | about 38,000 (an estimate) | 66,296 after synthesis at W = 8 (62,221 without buffers and ties) | signoff-17 |
| DRC and LVS | clean | 0 DRC violations, LVS clean | signoff-17 |
| Antennas | clean | clean | signoff-17 |
| Static IR drop | 3% per rail | 0.050% on VPWR and VGND, an estimate (typical-only SRAM models, 229.2 mW on the workload at tt) | signoff-17 |
| Slew and capacitance | the SDC's 0.5 ns and the cells' limits | **missed**: 333 pins over the slew limit at ss, 50 at tt, 0 at ff; capacitance met | signoff-17 |
| Scan | eight chains, shift through every chain | 8 chains of 2,040 to 2,042 flops, every chain shifts its pattern | scan shift simulation and floorplan check after signoff-17 |
| No control output unknown after reset | none | none in 5,000 ns after reset | four-state simulation after signoff-17 |
| Hand-off timing models | each port within 0.02 ns of the flat block | every port within 0.012 ns in every mode and corner, each corner's model and the flat block on that corner's sign-off parasitics | model check after signoff-17 |
| Port budgets, derates, uncertainty | as specified | the constraints pass the sdc, constrained and exceptions checks | signoff-17 |

The run history (`runs/history.rst`) gives the figures of other runs, and the run table (`runs/runs.csv`) the commit of every run.

## Status

The block is not signed off. route-20 carries every RTL repair, and its hand-off views are the ones committed in `handoff/`. signoff-17, the sign-off run of `make signoff` on route-20, ends SIGNOFF OPEN: 28 checks pass, and clocks, electrical and record are open on their pending rows. Setup and hold are met at ss, tt and ff in every mode. The recording run signoff-18 then wrote route-20's figures to `runs/signoff.csv`, so the record row is removed. No sign-off run has yet compared a layout's figures with that record. Of `make signoff`'s own checks, all pass but the clock report. What stays open, each with its figure and reason in `signoff/pending`:

- Clock-pin slew at tt, 155.04 ps on 16 pins, and core_clk port skew at ss, 0.547 ns on one port register (`u_local_ingress.s_axis_tready`), against 150 ps and 0.5 ns. Both are within release 1.0's figures (157 ps on 32 pins; 0.633 ns on 77 registers).
- Clock insertion and spread in the clock report: core_clk up to 4.180 ns with a spread of 1.221 ns at ss against 3.5 and 0.5 ns, the TX word clocks' spreads of 0.675 to 0.804 ns at ss, and aclk with core_clk 1.221 ns at ss. These are within release 1.0's figures (4.21 ns, 1.33 ns; 0.68 to 0.89 ns). Three attempts at the tree are listed in the pending row.
- Slew on signal nets: 333 pins over 0.5 ns at ss, within release 1.0's 383, but 50 at tt, past release 1.0's 15. 48 of the 50 at tt lie on three nets into the ingress arbiter's I0 message register, each one buffer driving one register over 1,357 to 1,402 um of routed wire with 11 to 22 antenna diodes; the other 2 are loads of one clock tree net with 2,300 um of wire. The electrical ECO pass, which times the sign-off's parasitics, leaves the three nets with the wire and diodes that they have in the final layout (within 21 um and one diode). On its input database the placement estimate reads their slew at 0.23 to 0.25 ns and the sign-off's parasitics at 0.50 to 0.72 ns (`runs/route-20.rst`). Three attempts at long nets are listed in the pending row, and no mend has yet been tried for the tt figure.

## RTL freeze

The RTL and the testbench are frozen at commit e259c13. Coverage runs in CI from then on, and every change to the RTL needs its reason from a report, a review or a failing test (specification, section RTL freeze). The run history (`runs/history.rst`, section RTL changes after the freeze) lists each change since then with its reason and its test. The last two RTL changes register the route index compare that route-17's failing setup paths ran through (commit 94cb480) and every counter's event before its clock gate, which route-18's one failing setup path reached from a port (commit c2dfc33).

## Trial patches and scripts

These files in `runs/` belong to trials and readings that the current flow does not use. They stay outside the build and CI, and each applies to, or runs at, the commit below (its run record gives the details). `make formal` applies the slot search patch to the RTL of the head.

| File | Runs | Commit |
|---|---|---|
| `runs/floorplan-trials.tcl` | floorplan-1 | 582879b |
| `runs/place-6-slot-search.patch` | place-6, grt-5s | 882edb2, 4f844d7 |
| `runs/place-7-framer-fence.patch` | place-7 | 4f844d7 |
| `runs/place-12-regions.patch` | place-12 | 705afdf |
| `runs/eco-clock-split.patch` | eco-split | a2a01f2 |
| `runs/clock-split-1.patch` | clock-split-1 | 78d83f3 |
| `runs/route-7-clock-split.patch` | route-7 | 76b3315 |
| `runs/eco-skew-1.tcl` | eco-skew-1 | 3bd8f49 |
| `runs/route-13-eco-slew.patch` | route-13 | 9917fe6 |
| `runs/route-14-tree-port.patch` | route-14c, route-15 | f99e62b |
| `runs/cts-7-tap-balance.patch` | cts-7a to cts-7d | ae0074d |
| `runs/route-19-leaf-span.patch` | route-19-leaf | c2dfc33 |
| `runs/route-20-nets.py` | route-20 (its stage databases) | 648fb6c |
| `runs/route-20-slew-view.tcl` | route-20 (its electrical ECO pass's input) | 648fb6c |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks and then the bench's sustained run for 3 ms at mixed rates and at R4 on every link, beside the flow through detailed placement and the early sign-off run on the placed database, then the floorplan check with its bad cases |
| `make sustain-sim` | the bench's sustained full-traffic run on every link with free-running references (SUSTAIN_MS, 3 by default, SUSTAIN_RATES, the LINK_RATE value in hexadecimal, 9 by default for links 0 and 3 at R4 and 1 and 2 at R2, and SUSTAIN_SEED), outside the sign-off's bench check because it runs for milliseconds |
| `make place-report` | synthesis, floorplan, power grid, scan, placement and the placement report |
| `make route`, `make eco`, `make gds` | clock tree, scan clock balance, global and detailed routing, the three ECO passes on the routed block (clock gate skew and functional timing; scan_shift hold; then slew, capacitance, setup and hold in every mode at each corner; each timed on the sign-off's parasitics of its input), antenna repair, fill, final views, GDS and its picture |
| `make handoff` | abstract LEF, netlist, SPEF, GDS, and a Liberty timing model and SDC for each mode and corner |
| `make signoff` | everything above from a clean checkout, the sign-off run, and the project's own checks on the final layout (outside CI, hours) |
| `make model` | the Murphi models of the pointer and slot protocol (outside CI, about 15 minutes) |
| `make formal` | the equivalence proof of the slot search change of `runs/place-6-slot-search.patch` with the frozen scheduler, and the two faulted copies that it must reject (SymbiYosys, about 3 minutes) |

The project needs the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), rumur for `make model`, and SymbiYosys with yices for `make formal`.

`make signoff` runs the project's own checks after the sign-off command, every one even when one fails, and fails at the end if any did:

| Check | Script | What fails it |
|---|---|---|
| scan shift | `scripts/scan_shift_sim` | a pattern that does not come out of a chain after its traced length |
| unknown outputs after reset | `scripts/xcheck_sim` (Icarus, four-state) | any control output that is X after reset |
| clock insertion, skew and slew | `scripts/clock_report.tcl`, one corner per session | a clock over its insertion or skew target, or a clock pin over an SDC clock-path slew limit |
| floorplan, utilization, aspect and scan | `scripts/check_floorplan.tcl` | utilization, aspect, macro rows, spacing and grid, pin edges, routing layers, east-strip density, chain count and lengths |
| sustained traffic | `make sustain-sim`, 8 ms at LINK_RATE 9 and 8 ms at LINK_RATE F | a group out of alignment, a message lost, changed or sent twice, a latency outside the testbench's bounds, or a counter that disagrees |
| hand-off timing models | `scripts/model_check.tcl` | a port whose setup or hold slack, or a forwarded clock whose arrival, in a top that reads the Liberty model differs from the flat block's by more than 0.02 ns, or is missing |

Each check is seen to fail on a bad input in `tests/cases/` (`make checks-cases`, `make check-floorplan-cases`). CI runs the floorplan check on the placed database, and `make signoff` on the final layout, where fill and decap cells are left out of the east-strip density.

## Documents

`doc/` holds the specification, the interface, the integration notes, the review table and the release notes, and `tb/`, `model/` and `flow/` describe the testbench, the Murphi models and the flow.
