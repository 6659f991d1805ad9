# raton-rp3

raton-rp3 is the OBSAI RP3 message router and delay engine of a remote radio unit's interface chip. It receives messages on four SerDes links (R4 at 3072 Mbps or R2 at 1536 Mbps) and on a local AXI4-Stream port, looks up each message's address in a route table, holds it in a 512-entry store and sends it on its output link in the slot given by its arrival slot plus a programmed delay. It is one flat hardened block, `raton_rp3`, in sky130hd at 92.16 MHz (ss, 1.60 V, 100 C), with eight SRAM macros, in three modes (func_r4, func_r2, scan_shift) on one layout.

![Cells of route-12 by unit](runs/route-12-units.png)

*route-12, the hand-off layout (record `runs/route-12.rst`), drawn by `flow/layout_image.py`: standard cells coloured by unit, SRAM macros outlined. Gates without a hierarchical name take the unit of most of their neighbours.*

## Targets and results

The figures below are release 1.0's, and the RTL has changed since (section Status). Release 1.0 is commit f99e62b (release notes: `doc/release.rst`). signoff-13 is the sign-off run of `make signoff` in a clean checkout of that commit, which rebuilt route-12, the hand-off layout (record `runs/route-12.rst`), byte for byte from the RTL. The block is flat, so the sign-off run times the whole block in each mode and corner from its extracted parasitics.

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
| Setup, 92.16 MHz at ss, every mode | met | +0.105 ns in func_r4 and func_r2, scan_shift met, an estimate (typical-only SRAM model, derated on its delays only) | signoff-13 |
| Hold, 50 ps uncertainty | met | met in every mode and corner, least +0.024 ns (scan_shift at ff), an estimate as setup is | signoff-13 |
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
| Hand-off timing models | each port within 0.02 ns of the flat block | every port but rx_rst_n[2] setup at slow, 0.042 ns apart, both sides on the flow's nominal extraction | model check in signoff-13's build |
| Port budgets, derates, uncertainty | as specified | the constraints pass the sdc, constrained and exceptions checks | signoff-13 |

The run history (`runs/history.rst`) gives the figures of other runs, and the run table (`runs/runs.csv`) the commit of every run.

## Status

The block is not signed off, and the RTL at the head of main has not been laid out. The figures above are those of release 1.0 (route-12, commit f99e62b). Since then the RTL changed for five defects (section RTL freeze below), the SRAM derate covers the macros' setup checks as well as their delays (their hold checks keep the Liberty's negative value, because the sign-off's constraint check rejects an early check derate below 1, section Memories of the specification), each timing model is written from the sign-off's parasitics of its corner, and detailed placement moves an input port's only buffer to its pin. A new layout with every one of these changes, and `make signoff` on it, are still to be run.

At commit 6c90e8a, the sign-off's RTL checks in a clean clone (`make ci`'s bench, coverage and mutant checks) pass: every run of the bench, 64.516 messages per us on the TX links and 92.089 and 92.166 per us into and out of the store, 99.45% of lines and 98.42% of branches, and 90% of the mutants (95% in control logic), and the 3 ms sustained run passes. The sustained run fails on commit 08af424 (a latency 0.08 words under the testbench's bound at 2.77 ms, seed 1).

route-16 is a layout of commit f0591e0, which has every change above except the TX engine's (the framer queue of four slots is in, the engine still waits for its store read grant). Its build reached the first ECO pass: global route -0.52 ns at ss on 108 core_clk endpoints (from the route table write's index compare in the AXI4-Lite unit to the local ingress), 0 router markers after detailed routing and three antenna rounds, and the pass's repair at +0.20 ns on the sign-off's parasitics, before the build was stopped while it routed the repaired nets again (record `runs/route-16.rst`). It has no finished database and no sign-off run.

signoff-13 ends SIGNOFF OPEN, with every check passing but clocks and electrical, whose misses stand in `signoff/pending` with the project's own clock report and model check, and `make signoff` fails on those two checks:

- 383 pins over the slew limit at ss, most of them antenna diodes and loads on about 20 long signal nets whose detailed routes run longer and lower than every estimate before routing, and 5 on one clock tree net. Three attempts missed it (the electrical ECO pass, route-13 and route-14).
- 32 clock pins at 157 ps at tt, against 150 ps, and core_clk port skew 0.633 ns, whose latest registers hang below one slow level 3 tree node (route-14 tried doubling it and made the latest pin 0.7 ns later).
- core_clk and TX word clock insertion and skew, after three attempts at the core_clk targets (runs cts-4, cts-5 and cts-7).
- The hand-off model of rx_rst_n[2], 0.042 ns more pessimistic than the flat block, because its first buffer sits 175 um from its pin. The placement step that moves it to its pin is now in the flow (run route-15 passed the model check with it, every port within 0.012 ns, on the flow's extraction).

Release 1.0's setup and hold figures are estimates, because the SRAMs have typical Liberty only, and in that release the 10% derate scaled the macros' delays but not their setup and hold checks. Its model check and clock report read the flow's nominal extraction, not the sign-off's extraction at each corner, which differs by 0.2 to 0.36 ns on some paths (`runs/eco-trials.rst`, trial 9), so they could not see that difference. The setup check derate and the per-corner parasitics are in the flow now and take effect with the next layout.

The hand-off views of route-12 (abstract, Liberty models and SDCs of each mode) are committed in `handoff/`, and the sign-off's rebuilt check compares them with every build's, so a build of the present RTL fails that check until its views are committed. Release 1.0 (`doc/release.rst`) is commit f99e62b, built by `make signoff` in a clean checkout; its release notes give the verdicts, what is open and the checksums of the hand-off files. The trial patches in `runs/` are kept outside the build; each applies at the commit that its run record gives.

## RTL freeze

The RTL and the testbench are frozen at commit e259c13. Coverage runs in CI from then on, and every change to the RTL needs its reason from a report, a review or a failing test (specification, section RTL freeze). The RTL has changed twice since, each time for a reason that a global route gave:

- each TX framer registers its link's store read data before its queue (grt-5 and grt-6)
- each RX framer holds a spare message register, so that its stall no longer waits for the arbiter's answer (grt-7)

On that RTL (commit 0d66138) the bench passed all 18 runs, coverage reached 99.06% of lines and 97.95% of branches, and the mutant check caught 90% of both draws (signoff-3 and signoff-4). Commit 3e87996 added testbench checks for the mutants that survived signoff-3: the loopback run checks every link, and the frames run makes every link lose group lock and lock again.

After release 1.0 the RTL changed for five defects, each found by simulation against the interface specification, each with a testbench check that fails on commit 08af424 and passes now:

| Defect | Change | Testbench check |
|---|---|---|
| Under sustained full traffic a TX framer waited for message data, its TX word FIFO ran dry, latencies fell below THROUGH_DELAY less 13 words and the port sent zero words inside a group | the TX framer queue holds four slots, and the TX engine enters the next slot on its calendar answer and holds its store read apart; THROUGH_DELAY_R4 and THROUGH_DELAY_R2 read 53 and 51 words | `make sustain-sim` (the bench's sustain run, outside the twelve runs of the sign-off's bench check) |
| A local message for a TX link waited while m_axis was stalled, and s_axis_tready stayed high with the local queue full | s_axis_tready follows the local queue's level for the next cycle, and local messages are no longer held at the arbiter for the queue | local message cases at the end of the registers run |
| A round trip of a loop just under a frame read a valid 0 | the count starts five TX words after the TX marker and nothing is subtracted | loopback run, loops of 795 to 799 words in 800-word frames |
| rst_n cut the high phase of aclk and tx_clk[N] short | the clock mux enables and the aclk divider take rst_n on their own clock edge | resets run, rst_n swept against tx_clk and aclk edges |
| DELAY writes of 256 and above did not saturate | the saturation takes the whole written word | slots run |

A review of the egress change then showed that one link of a calendar could lose every meeting at the calendar's read port, and with a row hold wait two cycles on every slot, which at R4 would starve its TX framer again (design review, row E1). Meetings now alternate between the two links (commit 53f086d). No test constructs that sequence, so no test fails on the commit before. The sustained run at every rate setting, with both links of each calendar at R4 as well, passes before and after (runs sustain-1 and sustain-2).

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
