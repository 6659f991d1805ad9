# raton-rp3

raton-rp3 is the OBSAI RP3 message router and delay engine of a remote radio unit's interface chip. It receives messages on four SerDes links (R4 at 3072 Mbps or R2 at 1536 Mbps) and on a local AXI4-Stream port, looks up each message's address in a route table, holds it in a 512-entry store and sends it on its output link in the slot given by its arrival slot plus a programmed delay. It is one flat hardened block, `raton_rp3`, in sky130hd at 92.16 MHz (ss, 1.60 V, 100 C), with eight SRAM macros, in three modes (func_r4, func_r2, scan_shift) on one layout.

![Routed layout, run route-1](runs/route-1.png)

**Status: not signed off.** The whole flow has run once to GDS and through a full sign-off run in all three modes (run signoff-1 on the layout of run route-1). That layout passes DRC, LVS, routing, equivalence, the RTL comparison and the timing constraint checks, but misses setup, hold, slew, antennas and the clock targets, and its scan outputs broke the gate-level bench. The fixes found since are committed but none is in a finished layout yet: scan outputs gated and chains ending in core_clk, a tie cell for every constant pin, repair after global route, antenna repair in both route stages, a scan clock balance stage that ends the twelve clock trees together in scan_shift (run sb-1), and a timing ECO stage that now runs end to end on a routed database (seven trials on route-2's database, `runs/eco-trials.rst`; the last improved the worst setup slack from -0.50 to -0.33 ns but left more failing endpoints and 75 antenna nets, and was not judged by the sign-off). The global route of the newest tree (grt-4) ended its setup repair at -1.00 ns, against the flow's gate of -0.54 ns, after its repair stopped converging on the scheduler's slot search, so it was not routed. Every open item stands in `signoff/pending` with its figure and in the table below; the sign-off figures are still those of signoff-1.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput on the TX links | at least 64.5 M messages/s | 64.516 per us | signoff-1, configuration of c388e63 (bench workload) |
| Store writes and reads | at least 90 per us each | 92.089 and 92.166 per us | signoff-1 (c388e63) |
| Testbench | twelve self-checking runs on the RTL | all pass (18 of 18 items) | signoff-1 (c388e63) |
| Gate-level bench | every run on both netlists | synthesized netlist passes; final netlist fails every run (scan_out in functional use) | signoff-1; fix in place-5 (f457671), not yet routed |
| Coverage | 90% of lines and branches | 99.8% and 99.1%, no exclusion | signoff-1 (c388e63) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 90% and 90% | signoff-1 (c388e63) |
| Rate switch | no tx_clk pulse under 6.51 ns, no loss on other links | passes | bench rate_switch |
| Round trip | within one word period | 36 for a 37-word loop at R4 and R2 | bench loopback |
| Ingress register to calendar | at most 6 core cycles | 5 cycles by design (I0 to I4) | specification |
| Setup, 92.16 MHz at ss, every mode | met | -6.18 ns (func_r4, func_r2), -9.60 ns recovery (scan_shift) | signoff-1 on route-1 (f2296a4); -0.73 ns in the flow after route-2 (f2296a4); -1.00 ns at global route in grt-4 (2ba6c47), not routed |
| Hold, 50 ps uncertainty | met | -2.12 ns (func), -4.89 ns (scan_shift) | signoff-1 (c388e63); scan_shift -1.10 ns at ss in the scan clock balance stage, placement parasitics (sb-1, 2ba6c47) |
| core_clk insertion and skew | 3.5 ns, 0.5 ns | 7.60 ns, 1.28 ns at ss; 2.99 ns, 0.54 ns at ff | clock report on route-1 (f2296a4) |
| TX word clocks, muxes included | 4.0 ns, 0.5 ns at both rates | 4.13 to 4.86 ns, up to 0.53 ns at ss | clock report on route-1 (f2296a4) |
| RX word clocks | 4.0 ns, 0.5 ns | 1.97 ns, 0.20 ns at ss | clock report on route-1 (f2296a4) |
| aclk with core_clk | one skew group within 0.5 ns | 1.52 ns at ss, 0.54 ns at ff | clock report on route-1 (f2296a4) |
| Clock-pin slew | 150 ps at typical | 692 ps (188 pins over) | signoff-1 (c388e63) |
| Starting utilization | 48% | 47.99% at the floorplan (56.5% with taps, buffers and tree after routing) | place-4 (d8eb7d9), signoff-1 |
| Aspect ratio | 1.4:1 | 1.400 (core) | place-4 (d8eb7d9) |
| Cell count | about 38,000 (an estimate) | 60,799 after synthesis at W = 8 | signoff-1 (c388e63) |
| DRC and LVS | clean | 0 DRC violations, LVS clean | signoff-1 (c388e63) |
| Antennas | clean | 1,034 nets over | signoff-1 (c388e63) |
| Static IR drop | 3% per rail | not measured: the workload fails on the final netlist | signoff-1 (c388e63) |
| Scan | eight chains, shift through every chain | 8 chains of 1,800 or 1,801 flops, 13 lockup latches, every chain shifts its pattern | scan shift simulation on route-1 (f2296a4) |
| No control output unknown after reset | none | none | four-state simulation |
| Port budgets, derates, uncertainty | as specified | the constraints pass the sdc, constrained and exceptions checks | signoff-1 (c388e63) |

Setup is limited by the scheduler's slot search at I3 (`rp3_scheduler`): from `i3_link_select` through a buffer tree of seven stages (2.6 ns at ss) and about twenty logic levels to `group_state`, 9 ns of a 10.85 ns period, +0.35 ns with the built clock tree on placement parasitics and -1.00 ns on global routes in grt-4, where the repair oscillated for an hour without gaining. A change that selects the link's occupancy a stage earlier (run place-6) passes the bench, coverage and mutant checks with the same throughput figures, but at detailed placement (ideal clocks) it gains nothing in worst slack (+0.43 ns against +0.59 ns) and was not judged on global routes, so it is kept as a patch in `runs/` and not in the RTL. The bench does not observe one of its terms (the clear of a slot in the cycle before a search of the same link), which a new bench run would have to cover first.

Insertion delay, skew and the aclk balance are targets that three different attempts have missed (runs cts-1, cts-2 and cts-3). The tree has to reach 11,000 sinks over a 2.8 x 2.0 mm core behind 99 clock gates, and the stock tree with its gate balancing gives about 7 ns at ss. They stay open with their best figures.

The sign-off run signoff-1 judged the layout of route-1 with the sign-off configuration of commit c388e63 (changed since only by the `[[timing.offset]]` entry of commit ce86e0a for the aclk divider's register) and the pending list of that time; route-1 itself was built by the stage scripts of commit f2296a4 from the global route of grt-2 (d8eb7d9). `runs/runs.csv` gives the commit of every run. The design is flat, so its own timing is the level's flat timing: the sign-off run times the whole block in each mode and corner from its extracted parasitics.

## RTL freeze

The RTL and the testbench are frozen at commit e259c13. Coverage runs in CI from then on, and every change to the RTL needs its reason from a report, a review or a failing test. The specification says the same under its own heading.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks beside the flow through detailed placement, then the early sign-off run on the placed database and the floorplan check with its bad cases |
| `make place-report` | synthesis, floorplan, power grid, scan, placement and the placement report |
| `make route`, `make eco`, `make gds` | clock tree, scan clock balance, global and detailed routing, the two timing ECO passes on the routed block (functional, then scan_shift hold), fill, final views, GDS and its picture |
| `make handoff` | abstract LEF, netlist, SPEF, GDS, and a Liberty timing model and SDC for each mode and corner |
| `make signoff` | everything above from a clean checkout, the sign-off run, and the project's own checks on the final layout (outside CI, hours) |
| `make model` | the Murphi models of the pointer and slot protocol (outside CI, about 10 minutes) |

The project needs the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and rumur for `make model`.

The project's own checks, which `make signoff` runs after the sign-off command:

| Check | Script | What fails it |
|---|---|---|
| scan shift | `scripts/scan_shift_sim` | a pattern that does not come out of a chain after its traced length |
| unknown outputs after reset | `scripts/xcheck_sim` (Icarus, four-state) | any control output that is X after reset |
| clock insertion, skew and slew | `scripts/clock_report.tcl`, one corner per session | a clock over its insertion or skew target, or a clock pin over an SDC clock-path slew limit |
| floorplan, utilization, aspect and scan | `scripts/check_floorplan.tcl` | utilization, aspect, macro rows, spacing and grid, pin edges, routing layers, east-strip density, chain count and lengths |

Each of them is seen to fail on a bad input in `tests/cases/` (`make checks-cases`, `make check-floorplan-cases`).

## Documents

- `doc/specification.rst`: the specification, with clocks, modes, resets, units, memories, floorplan, budgets and the RTL freeze
- `doc/interface.rst`: ports, formats, registers and where requests meet
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: the review table
- `tb/README.rst`: the testbench runs, coverage and known misses
- `model/README.rst`: the Murphi models
- `flow/README.md`: the flow stages
- `runs/`: the run table (`runs.csv`), the sign-off record (`signoff.csv`) and a record of each run that decided something
- `signoff/pending`: every open sign-off item with its figure
