# raton_rp3 physical flow

raton_rp3 is hardened as one flat block in sky130hd, with eight SRAM macros and about 64,000 cells after synthesis (64,126 in run abc-speed-1). Synthesis runs in OpenROAD-flow-scripts (`flow/config.mk`). Every later stage is a Tcl script of this folder, run by `openroad`, that reads the previous stage's database from `build/raton_rp3/` and writes its own.

| stage | script | writes |
|---|---|---|
| synthesis | `config.mk` (ORFS) | `1_synth.v` |
| floorplan | `floorplan.tcl` | `2_1_floorplan.odb` |
| power grid | `pdn.tcl` | `2_2_pdn.odb` |
| scan replacement | `scan.tcl` | `2_3_scan.odb` |
| global placement | `global_place.tcl` | `3_3_place_gp.odb` |
| scan stitching | `scan_stitch.tcl` | `3_4_place_stitched.odb` |
| repair and detailed placement | `detail_place.tcl` | `3_5_place_dp.odb` |
| placement report | `place_report.tcl`, `place_image.py` | `place_report.txt`, `3_5_place_dp.png` |

## Running the flow

Run `make place` for everything up to detailed placement, `make place-report` for the timing, density and congestion report and the picture, and `make check-floorplan` for the floorplan and scan check. `make ci` runs what CI runs. Each stage keeps a stamp of the content of its inputs (`*.inputs`, their hashes without paths), so a stage is redone only when a script, the RTL, the constraints or the previous database really changed. Logs are in `build/raton_rp3/logs/` and the time of each stage is appended to `build/raton_rp3/stage_times.txt`.

The thread count of each stage is pinned (8 up to placement and for the clock tree, 10 for routing and the later stages, which leaves cores of the 15-core build machine for the bench beside a build), so that two runs from the same inputs give the same database. Runs up to route-4 used 5 and 7. The flow reads `constraints/raton_rp3.flow.sdc`, which leaves `scan_en` free so that hold repair also covers the shift paths.

## Synthesis

Synthesis is flat and maps at the slow corner (ss, 1.60 V, 100 C). `ABC_AREA = 1` selects the flow's area script, whose mapping targets the clock period. With an empty `ADDER_MAP_FILE` and `SYNTH_ARGS = -noabc` it gives the faster logic here: on the same floorplan it placed with core_clk setup at +0.53 ns, where the speed script (`ABC_AREA = 0`) gave -0.47 ns on 260 endpoints with fewer cells (run abc-speed-1). Registers keep their RTL names, with a `$_DFF_*` suffix. The hierarchy separator is `.`, so the macros are named `u_store.u_slice0.u_macro` and so on, as the constraints expect.

The SRAMs are read as macros from run-time copies in `build/flow/macros/`. The Liberty copy drops the 0.04 ns slew limit on the address and mask pins, which no cell meets and which stops repair at the slow corner. The constraints set a 0.5 ns limit on the whole design instead. The LEF copy gives each input pin a gate area of 0.06 um2, which the kit's LEF lacks, so that antenna repair can see the pins.

## Floorplan

The floorplan follows the data flow. Messages come in on the east edge (links) and the west edge (local stream), are written into the store, wait in the scheduler, and are read out again towards the same edges.

- The route table, calendar 1 and calendar 0 stand in a column at the west end of the south row, from south to north (R0). Their write ports face down into the channels between them, their read ports face up, and most of their read-address pins lie on the east side (see Macro pins).
- Slices 3 and 4 stand east of the column on the south write channel (R0). Their read ports face north into the band, and their write ports face the write channel along the south edge.
- Slices 0 to 2 form the north row, mirrored (MX), so that their write ports face a write channel along the north edge and their read ports face the band. The row starts at the same x as slice 3, east of the column, which leaves the north-west corner to the band.
- The band between the rows holds no macro. It is one field from the local ports on the west edge to the link pins on the east edge, and it takes in the north-west corner above the column. No region is fenced. On trial fp-column of run floorplan-1 the placer put the local ingress and egress in the north-west corner, the scheduler beside the calendars, the RX framers in the middle between their ports and the ingress arbiter, and the TX framers and the link ports towards the east.

The column replaced the calendar island of the first floorplan, which stood in the middle of the band and cut it in two. Run floorplan-1 compared the column with an arrangement of the calendars in the rows on their global routes. Both routed without a congested routing cell, and after repair the column left core_clk 0.06 ns short on 11 endpoints where the rows left 0.77 ns on 386.

### Sizes

The outline is fixed at the RTL freeze, and `floorplan.tcl` does not size the core from the netlist. It was set for 48% utilization of the 2.678 mm2 of cells and macros of that synthesis, at an aspect of 1.4:1, on whole sites and rows. A later synthesis moves the utilization, not the outline. Utilization counts every cell of the netlist and the macros, without taps. The stage prints it, and the floorplan check holds it to 48% +/- 1 (see Checks). Positions below are in die coordinates, as the stage prints them.

| quantity | value |
|---|---|
| macro area | 2,007,391 um2 |
| core | 6,076 sites x 734 rows, 2794.96 x 1996.48 um (5.58 mm2) |
| core margin | 10.12 um (22 sites) left and right, 10.88 um (4 rows) top and bottom |
| die | 2815.20 x 2018.24 um (5.68 mm2) |
| channel between neighbouring macros | at least 60 um (60.26 um in the rows on the site grid, 64.8 um in the column, 84.7 um from the route table to slice 3) |
| write channels, north and south | at least 60 um (60.76 um north, 60.96 um below the route table, 63.28 um below slices 3 and 4) |
| gap from the column to the west core edge | (core width - 3 x 683.10 - 3 x 60 - 479.78) / 2 = 42.9 um, 42.78 um on the site grid |
| column | x 52.90 to 532.68 um. Route table y 71.84 to 518.30, calendar 1 y 583.10 to 980.60, calendar 0 y 1045.40 to 1442.90 |
| south row | slices 3 and 4 from x = 592.94 and 1336.30 um, y 74.16 to 490.70 um |
| north row | slices 0 to 2 from x = 592.94, 1336.30 and 2079.66 um, y 1530.06 to 1946.60 um |
| gap from slice 2 to the east core edge | 42.32 um |

The column and the three slices of a row, with three 60 um channels, are centred in the core width, which gives the gap to the west core edge. Each macro's top edge lies 0.8 um above a multiple of 6.9 um, which routed well on sky130hd, and every macro lies on the site grid. The write channels and the channels in the column are at least 60 um, and each grows by up to 6.9 um to meet that rule. Calendar 0 ends at y = 1442.90 um, 87 um below the north row, so the north-west corner above the column is open to the band. No macro touches the core edge, and every gap to it is wider than 14 um, so no short rows without taps remain.

### Macro pins

The pin sides below were read from the kit's LEFs, before any mirroring. Port 0 is the write port (read and write on the route table), and port 1 the read port.

| macro | port 0 | port 1 |
|---|---|---|
| store, 32x512 | din0, wmask0, dout0 on the bottom edge; addr0 7 on the west side, 2 on the bottom; csb0, web0, clk0 on the west side | dout1 and clk1 on the top edge; addr1[0:1] on the top edge, addr1[2:6] on the east side 68 to 97 um above the bottom, addr1[7:8] on the bottom edge; csb1 on the east side near the top |
| calendar, 32x256 | din0, wmask0, dout0, clk0 on the bottom edge; addr0 7 on the west side, 1 on the bottom; csb0, web0 on the west side | dout1 and clk1 on the top edge; addr1[0] on the top edge, addr1[1:3] on the east side 68 to 83 um above the bottom, addr1[4:7] on the bottom edge; csb1 on the east side near the top |
| route table, 8x1024 | din0, wmask0, dout0 on the bottom edge; addr0 7 on the west side, 3 on the bottom; csb0, web0, clk0 on the west side | dout1 on the top edge; addr1[0:2] on the top edge, addr1[3:9] on the east side 55 to 99 um above the bottom; csb1 and clk1 on the east side near the top |

Note that most read-address pins sit at the corner of the write side, on the east side and the bottom edge, not beside the read data. The read address of each macro must therefore run from the band down the macro's east side to the far corner. The channels between neighbouring macros are kept free for these nets by soft placement blockages: between slices 0 and 1, 1 and 2, and 3 and 4, between the route table and slice 3, and between the macros of the column. East of slice 2 lies the 42 um gap to the core edge, east of slice 4 the open area of the south-east corner, and east of the calendars the band itself. The soft blockages keep the global placer out of the channels, but repair buffers may still be placed there.

Rows are cut 10 um around every macro, and taps are placed every 14 um. `conb_1` gets one site of padding on each side in every placement stage, because beside some cells it breaks npc.2.

### Pins

Pins are placed by `floorplan.tcl`, evenly along each edge segment, on the met3 tracks on the east and west edges and on the met2 tracks on the south edge. No pin is on the north edge.

| edge | ports | place |
|---|---|---|
| east | link N: rxN_data, rxN_k, rx_clk[N], rx_rst_n[N], txN_data, txN_k, tx_clk[N] | below the north row, from y = 20 um to 10 um below the row (1520.06 um), one quarter of that span per link, link 0 in the north and each link's RX pins above its TX pins |
| west | s_axis_* | above the column, from 20 um above calendar 0 (1462.90 um) to 5 um below the middle of the span |
| west | m_axis_* | above the column, from 5 um above the middle of the span to 20 um below the die's top edge |
| south | scan_clk, test_mode, scan_en, rst_n, scan_in[7:1], scan_out | 5 to 30% of the width from the west |
| south | core_clk | 49 to 51% of the width |
| south | aclk, s_axil_*, irq, rp1_fcb | 56 to 80% of the width |
| south | txref_r4, txref_r2 | 86 to 92% of the width |
| south | scan_in[0] | 93 to 94% of the width, east of txref_r4 and txref_r2, since chain 0 begins at the TX clock muxes |

## Power grid

The supplies are VPWR and VGND. The cells' rails are on met1 (0.48 um), joined to vertical met4 straps (1.6 um wide, 27.14 um pitch). Horizontal met5 straps (1.6 um wide, 27.2 um pitch) cross the whole block, over the macros too, and are the block's supply pins, which the chip's straps meet. Each SRAM's vccd1 and vssd1 ring is joined to the met5 straps that cross it, through a macro grid with vias on its met4 ring. Signals are routed on met1 to met4 only.

`pdngen` reports that it cannot place a met4 to met5 via where a met5 strap only grazes the halo of a macro (PDN-0110, at the north row's halo on the first layout). These straps are fed at their other crossings.

## Scan

Scan is inserted in two steps. `scan.tcl` swaps every flop for its scan twin of the same drive (`dfrtp` for `sdfrtp`, `edfxtp` for `sedfxtp`, and so on). OpenROAD's `scan_replace` picks the twins with an extra Q_N output, which are larger, so the script does the swap itself. The scan data and enable inputs stay open until stitching, because a 14,000-pin `scan_en` net stalls the parasitics estimate in timing-driven placement.

After global placement, `scan_stitch.tcl` sorts the flops by clock tree (traced back through clock gates and buffers to the clock root mux) and by edge. Within each domain the flops are ordered in serpentine bands of 100 um. Each chain k takes one eighth of the flops of the other clock trees followed by one eighth of core_clk, scan_in[k] to scan_out[k], so that every chain ends in core_clk, on which scan_out is timed. A cut that would end a chain on a synchronizer's first stage (`rp3_sync` first_stage, `rp3_reset_sync` stages[0], and the syncs in `rp3_clock_mux`) is moved by one flop.

Where a chain passes from one clock tree or edge to another, a lockup latch is inserted: a `dlxtn` after a rising-edge flop, closed while its clock is high, or a `dlxtp` after a falling-edge flop. The only falling-edge flops are the eight enable registers of the TX clock muxes (`slow_enable` on the txref_r2 tree and `fast_enable` on the txref_r4 tree, four each). The trees that have them come first, the first with its rising-edge flops ahead of its falling-edge ones and the next the other way round, so chain 0 begins as below (run scan-head-1).

| part of chain 0 | tree and edge | flops | lockup latch after it |
|---|---|---|---|
| TX clock mux synchronizers, txref_r2 reset synchronizer | txref_r2, rising | 18 | `dlxtn` |
| `slow_enable` | txref_r2, falling | 4 | `dlxtp` |
| `fast_enable` | txref_r4, falling | 4 | `dlxtp` |
| TX clock mux synchronizers, txref_r4 reset synchronizer | txref_r4, rising | 18 | `dlxtn` |
| part of link 0 RX, then core_clk | rx_clk0 and core_clk, rising | the rest | `dlxtn` between the two |

scan_in[0] is therefore sampled on the rising edge, a whole scan_clk period after launch. With the falling-edge flops at the head of the chain, the port had half a period, and signoff-8 found scan_in[0] 0.393 ns short of setup at ss. Both changes of edge stay on one tree, where the latch opens on the edge at which the next flop samples and its gate-to-Q delay covers that flop's hold, as between any two flops of the tree. Each falling-edge flop still holds a bit of its own in shift. The stage stops with an error if a chain would start on a falling-edge flop. In run scan-head-1, on the placement and clock tree of the build before the column floorplan, scan_in[0] had 20.826 ns of setup at ss and 0.061 ns of hold at ff after the scan clock balance. That hold slack is the least of the eight scan inputs and is left to the scan_shift hold pass after routing.

The tie on each scan_out is replaced by the last flop of the chain, through an AND gate with test_mode, so that scan_out stays 0 in functional use as the RTL ties it. `scan_en` reaches the flops through two levels of buffers, each placed at the centre of what it drives.

## Placement

Global placement is timing and routability driven, with the flow constraints, at a target density of 0.45. Placing for routability cut the placement report's congestion estimate from 3,617 to 523 overflowing routing cells (runs place-3 and place-4). After stitching, every constant pin gets a tie cell of its own (`repair_tie_fanout`, since synthesis leaves one tie high and one tie low for the whole block), the ports are buffered, `repair_design` fixes slew, capacitance and fanout, and the cells are legalized. The report gives the setup slack per clock at the slow corner, the hold slack at the fast corner, the cell density by region and a global route for the congestion estimate. The density of each region counts cells and taps by their centres against the area that the macros leave. The regions follow the rows and the band: the north row (the full core width from the north row's bottom edge to the core's top edge), the south row (the full width up to the top of the highest macro standing within 100 um of the south core edge, which is the route table), the band between them, the band's east 400 um, and the whole core. That global route uses adjustments of 0.45, 0.35 and 0.1 on met1, met2 and met3 to met4, and leaves out nets of over 500 pins (the clock nets, which have no tree yet), because with them the router stops with GRT-0229. It stops after five rounds of overflow removal, since only the map is needed.

The east end of the band, within 400 um of the east core edge, faces most of the 300 link pins and holds the link ports with their word FIFOs, so the floorplan check holds its density to 60%. That leaves at least 40% of its met1 and met2 for the pin escapes and the FIFOs' wide buses. Note that the placement report's congestion estimate can rank two floorplans differently from the real global route: in run floorplan-1 it gave the column an overflow of 237 and the rows 23, and both routed without a congested routing cell.

## Checks

`scripts/check_floorplan.tcl` reads the floorplan database, the placed database and `config.mk`, and fails on any of the following.

| rule | limit |
|---|---|
| utilization at the floorplan | 48% +/- 1 |
| core and die aspect | 1.4 +/- 0.02 |
| macro spacing | at least 60 um |
| north row | slices 0, 1 and 2 (MX) from west to east, their bottom edges level |
| south row | the route table, slices 3 and 4 (R0) from west to east, each within 100 um of the south core edge |
| column | the route table, calendar 1 and calendar 0 (R0) from south to north, on one west edge |
| band | no macro between the top of the south row and the bottom of the north row, except the calendars of the column west of slice 0 |
| macro to core edge | flush, or at least 14 um |
| macro grid | manufacturing grid |
| pins | planned edge, none on the north edge, met2 or met3, links 0 to 3 from north to south |
| signal layers | MAX_ROUTING_LAYER met1 to met4 |
| density at the east end of the band | at most 60%, cells and taps within 400 um of the east core edge between the rows, fill and decap cells left out |
| scan chains | eight, from scan_in[k] to scan_out[k], every scan flop on one, lengths within 10%, none ending on a synchronizer's first stage |

Because the outline is fixed, the utilization rule fails when a synthesis moves the cell area by more than about 56,000 um2.

`make check-floorplan-cases` applies each Tcl script in `tests/cases/` to the placed database and expects the check to fail with the message named in the script's `expect:` line.

| case | change | expected failure |
|---|---|---|
| `macro_in_band.tcl` | calendar 0 moved from the column to the middle of the band, where the first floorplan's island was | calendar0 stands in the band between the rows |
| `macro_moved.tcl` | calendar 1 moved up to 30 um below calendar 0 in the column | calendar0 and calendar1 are 30.00 um apart, under 60 |
| `north_pin.tcl` | a link pin on the north edge | port rx0_k[0] is on the north edge, planned east |
| `chain_cut.tcl` | chain 3 cut at its scan input | chain 3 is not stitched |

## Clock tree, routing, ECO, GDS and hand-off views

Run `make cts`, `make scan-balance`, `make input-hold`, `make route` (global and detailed routing), `make eco` (the three ECO passes), `make gds` (fill, final views, the GDS and its picture) and `make handoff`. Each writes into `build/raton_rp3/`.

| stage | script | writes |
|---|---|---|
| clock tree and timing repair | `cts.tcl`, `core_clock_tree.tcl`, `repair.tcl` | `4_1_cts.odb` |
| scan clock balance | `scan_balance.tcl`, the scan_shift constraints | `4_2_scan_balance.odb` |
| hold repair at each corner alone, for the paths into aclk that the two-corner stages leave out (the AXI4-Lite inputs) | `input_hold.tcl`, run at the slow corner and then at the fast one | `4_3_input_hold_slow.odb`, `4_3_input_hold.odb` |
| global route and repair | `global_route.tcl`, `repair.tcl` | `5_1_grt.odb` |
| detailed route and antenna repair | `detail_route.tcl`, `repair.tcl`, `route.tcl` | `5_2_route.odb` |
| timing ECO on the routed block, functional pass | `eco.tcl`, `repair.tcl`, `route.tcl` | `5_3_eco.odb` |
| timing ECO on the routed block, scan_shift hold pass | `eco.tcl`, `route.tcl`, the scan_shift constraints | `5_4_eco_scan.odb` |
| electrical ECO on the routed block: slew, capacitance, setup, and hold in every sign-off mode at each corner alone | `eco.tcl`, `hold_list.tcl`, `route.tcl` | `5_5_eco_electrical.odb` |
| antenna repair, fill and final views | `finish.tcl`, `repair.tcl`, `route.tcl` | `6_final.odb`, `6_final.def`, `6_final.v`, `6_final.spef` |
| GDS | `klayout.lyt` (run-time copy), `layout_image.py` | `6_final.gds`, `6_final.png` (drawn from `6_final.def`: cells coloured by unit, SRAMs outlined, power grid left out) |
| hand-off views | `handoff.tcl` and `timing_model.tcl`, one session per mode and corner | `handoff/`: abstract LEF, netlist, SPEF, GDS, the sign-off's SPEF per corner when it extracted the same layout, and per mode and corner a timing model in two Liberty files (late and early delays), with the mode's SDC and the clocks that the model needs at the top |

### Clock tree

`cts.tcl` builds the core_clk tree with the flow's own script, `core_clock_tree.tcl`, builds the TX word clock trees in the same way, and gives the tree builder only the RX word clocks. The builder's own core_clk tree missed the specification's 3.5 ns of insertion and 0.5 ns of skew at ss by far (6.72 ns and 0.95 ns in run cts-1). At ss the delay of a clock stage is set mostly by the load that its driver sees, so the designed tree keeps every driver's load small and equal (run cts-4).

| level | cells | place |
|---|---|---|
| root mux | the `rp3_clock_root` mux, swapped to `mux2_8` | beside the core_clk pin |
| trunk | one `clkinv_16` | one row above the root mux |
| nodes | 1, 2, 4 and 8 `clkinv_16` | each midway between its two children |
| taps | 32 `clkinv_16`, four to each node of the last level, doubled where their cells spread over 900 um | at the centroid of the tap's branch cells |
| branch | each clock gate or gate clone (`sdlclkp_4`), or a `clkbuf_8` for up to three ungated leaves within 400 um | the gate or clone at its leaf, the buffer at the centroid of its leaves |
| leaf | a `clkbuf_16` for up to 24 clock pins within 350 um (half perimeter) | at the centroid of its pins |

A set of clock pins is split into leaves by halving it by count, across the longer side of its bounding box, until each part has at most 24 pins within 350 um. The ungated registers and the SRAM clock pins are grouped in this way, so the SRAMs are leaf sinks of the tree like any register, and every three ungated leaves hang on a `clkbuf_8` in a gate's place, so that gated and ungated registers see the same stages. Each clock gate is swapped to `sdlclkp_4` and moved to its first leaf. A gate with more leaves is cloned, one `sdlclkp_4` with the same enable and test enable at each further leaf, because the gate is slower than a clock buffer into several leaves (0.95 ns into three at ss on trial fp-rows' placement). The sign-off's equivalence check proves clock gates as enables, so the clones need no setting there. The clones spread each gate's enable net over its leaves, and the tree stage's repair then buffers those nets (route-9 started that repair from -8.11 ns). The script stops with an error on a gate behind another gate or on aclk, which it does not build.

The branch cells are halved by count four times in the same way, and each half of the last level once more, which gives 32 groups, four to each node of the last level. A group whose cells spread over more than 900 um gets two taps or more, and a last-level node with more than four taps or taps over more than 1,200 um is doubled in the same way, each copy driving the half of the loads around it, which keeps the inverter count (run cts-6). Each node sits midway between its two children, so that both branches of a node see the same wire. The root mux is moved beside the core_clk pin, and the trunk inverter beside it drives the top node. With the trunk, the path from the root mux to a branch cell passes six inverters, an even count.

The aclk divider's register is clocked from the root mux's net through a `clkbuf_2`, which keeps its clock pin within 150 ps at tt. The register (swapped to `sdfrtp_4`), its feedback inverter and the aclk root mux (swapped to `mux2_8`) stand beside the core_clk root mux. The aclk registers hang on leaves under two levels of `clkbuf_16` branches (at most four leaves within 500 um, then at most three branches within 1,000 um), and a `clkbuf_16` at the centroid of the branches and the aclk port's buffer drives them. aclk is built to lead: the stage measures how far it leads the core_clk mean in a child session with the slow corner alone (`clock_latency.tcl`), and adds a delay cell after the root mux (`clkdlybuf4s50_1` above 0.5 ns, `clkbuf_2` below) while it leads by more than 0.1 ns, measuring again after each. With both corners loaded, OpenSTA mixes them in a generated clock's latency: on route-9's tree the two-corner table put aclk near core_clk while the slow corner alone put it 1.7 ns late. On route-12's placement aclk arrives 0.34 ns after core_clk's mean and needs no delay cell. The divider register's scan output gets a buffered branch of its own (a `buf_2` beside the register), so that hold repair can add delay on its scan path without touching the net that drives the aclk mux.

Each TX word clock's pins are grouped into leaves by the same rule below its test mux, the leaves under the same two levels of branches as aclk's, and a `clkbuf_16` beside the mux drives the branches and the tx_clk port's buffer. The TX reference roots get no tree: each root mux is moved beside its pin with a `clkbuf_16` there, which drives a `clkbuf_16` leaf at the TX clock muxes for at most 24 of their loads within 350 um. The tree builder then makes the RX word clock trees. It is given (`-clk_nets`) the output net of each RX root mux and the gated net below every clock gate in it, and a net that is not listed gets no tree. After it, each root mux that a clock port feeds directly (txref_r4, txref_r2 and the four rx_clk roots) is moved beside its pin and drives its tree through a `clkbuf_16` there, because the placer leaves the muxes where their loads pull them and the port net alone then cost up to 0.6 ns. This is done after the builder, which puts cells back where it found them.

After the tree, `::clock_tree_built` is set and the flow constraints are read again, so that the port budgets follow the tree. Setup and hold are then repaired with both corners loaded and a hold margin of 0.05 ns. Paths between core_clk or aclk_out and aclk, and paths to the forwarded clocks, are left out of hold repair in the flow's sessions only (`repair.tcl`), because the same OpenSTA behaviour shows hold misses there of several ns that do not exist at either corner alone.

### Scan clock balance

In scan_shift, scan_clk reaches every register through the test mux at each of the twelve clock roots (core_clk, txref_r4, txref_r2, the aclk divider, four TX word clock muxes and four RX word clocks). The trees behind them are built for functional clocks that are mutually asynchronous, so nothing balances them against each other: on route-1 their insertion differed by up to 7.5 ns at the slow corner, and sign-off found hold misses in scan_shift on every path from one tree into another (signoff-1, 781 endpoints at ss). The port also drove all twelve roots on one unbuffered net, with 4 ns of slew.

`scan_balance.tcl` reads the clock tree stage's database with the scan_shift constraints, and

- gives each root a branch of its own from the port, with a `clkbuf_8` every 600 um of the Manhattan distance;
- measures each root's mean register arrival at the slow corner, traced from the root mux's output through buffers and clock gates;
- puts `clkbuf_2` delay cells ahead of each early root's test input (its A1 pin), one measured step at a time, until its mean meets the latest root's, then measures again and corrects once.

The functional modes hold scan_clk at 0, so this changes none of their timing. The stage prints each root's arrival at both corners before and after, and the hold slack in scan_shift.

### Routing

Signals are routed on met1 to met4 and clocks on met3 and met4. The global route uses adjustments of 0.45, 0.35 and 0.1 on met1, met2 and met3 to met4, set only in the stages after placement (`set_route_layers` in `repair.tcl`), because the placer reads them too. The clock tree's non-default rules are taken off before the global route: where a clock net with a rule crosses congestion, the router drops that rule and starts another 30 rounds of overflow removal, one net at a time, and the antenna repair needs them off anyway (GRT-0183).

Antennas are repaired after detailed routing, in up to three rounds of `repair_antennas` (ratio margin 30), each followed by a detailed route, and again in the finish stage for the nets that the ECO passes routed again. A repair on the global routes inserted 4,499 diodes in grt-4 and was still rerouting them after 1 hour 24 minutes, so the flow no longer repairs there.

The global route runs at most 30 rounds of overflow removal and routes the most critical tenth of the nets first. Slew, capacitance and fanout are then repaired on the global routes' parasitics, followed by setup and hold (margin 0.05 ns), and each repair is legalized and its nets routed again incrementally. The setup repair is asked for at most 300 iterations, without removing buffers and without the last-gasp phase, because in grt-4 and grt-5 it cycled on one endpoint for thousands of iterations, removing buffers and inserting them again. The limit does not hold exactly (grt-8's repair went past iteration 340). The routes detour round the macros, so nets that looked short at placement can carry 0.5 pF or more (run grt-2).

To show detours round the macros, the stage prints a line for each of the worst 20 core_clk paths (one per endpoint) with the global-route wire on the path's nets against the Manhattan distance between the path's first and last cell. A ratio far above one marks a detour. The wire is counted from the guides in gcells, and includes the branches to each net's other loads. On trial fp-column of run floorplan-1 the ratios were 1.0 to 1.7, and on trial fp-rows 1.1 to 2.6:

```
grt: path -0.063 ns, 1049 um of wire for 660 um, g_link[3].u_rx_framer.message_valid$_DFFE_PN0P_ to u_ingress_arbiter.i0_message[129]$_DFF_P_
```

`global_route.tcl` goes on to detailed routing only with at most 100 congested routing cells, because the detailed router clears a few tens of them locally, while the global router's later rounds of overflow removal take 10 minutes each and converge slowly (run grt-2). With more, it writes `5_1_grt_failed.odb`, the congestion report `5_1_grt_congestion.rpt` and the die and macro outlines for the congestion picture (`congestion_image.py`), and stops. Setup worse than -0.54 ns (5% of the core_clk period) is printed as a warning and does not stop the stage. grt-8 missed by 1.67 ns after repair, and its layout was routed so that the sign-off could judge the rest of it.

### ECO

`eco.tcl` times the routed block on the sign-off's own parasitics of it (the Makefile runs `signoff run --only parasitics` on the pass's input database first, about 3 minutes, and passes the folder in `ECO_SPEF_DIR`), repairs setup and then hold with both corners loaded, legalizes the new and changed cells with every other cell held in place, takes the wires off every net of a new, resized or moved cell, and routes those nets again with the detailed router. It then extracts again with the flow's own rules and prints the slack per clock. Those rules are one nominal set for both corners, and on route-2's database they read setup 0.36 ns kinder than the sign-off's parasitics did (run eco-trials, trial 9), so the figures after the pass are an estimate, and the sign-off's slack check is the judge. With nothing to repair it writes the routed database unchanged.

The resizer estimates the nets that it changes from their placement and keeps the extracted parasitics of the rest: estimating from global routes, it stopped on route-2's database at nets whose stored guides do not reach every pin (RSZ-0074, GRT-0703). Extraction runs in a child session (`extract.tcl`), because OpenRCX reorders the wires of the database that it extracts, and the detailed router in the same session then read them as non-orthogonal and stopped (DRT-1010). The nets routed again are those of every new, resized, moved or flipped cell, of every cell whose pins were swapped or reconnected, both the nets that such a cell is on now and those that it was on before, those that a removed buffer joined, and any net whose wire changed otherwise. The nets that a cell was on before were added after route-8: its clock split moved the load `delaybuf_32_core_clk` from `clock_delay_net_4` to a clone, `clock_delay_net_4` kept its wire up to the load's pin, and signoff-8 found the short in its LVS and routing checks. With that change the functional pass's database of run eco-fix-1 passes the sign-off's routing check, where route-8's failed on the same short; the flow with it has not been built to GDS yet. The whole block is then routed globally again (five rounds of overflow removal), because the incremental global router, started after the repair, kept the old guides of some touched nets, which the detailed router then followed across an SRAM; the untouched nets keep their wires. Antenna violations on the rerouted nets are reported in `5_3_eco_antennas.rpt` (`5_4_eco_scan_antennas.rpt`) and not repaired there: the repair's own global route left the guides congested, and the detailed router refused them (DRT-0352). The finish stage repairs them in a session of its own, where the repair works as after the first detailed route (on route-2's ECO database, 75 nets fell to 6, 4, 2, 1 and 0 in five rounds with no router marker, so the finish stage runs up to five).

The SRAMs are closed to the global router in the ECO passes, on met1 to met4 over each macro less 14 um (two gcells) at each edge, where the pins are (`close_macros_to_global_router` in `route.tcl`). Without that, under congestion, it counted free tracks over a calendar SRAM: route-5's functional ECO pass put two repeater nets straight across the calendar island of the first floorplan on met1 and met2, and the detailed router shorted them into the macro. The pass then routes again, up to twice, any net that the detailed router left shorted into a macro: its wire is taken off and the global router, which routes only the nets without wires, gives it new guides (`reroute_macro_shorts`). The incremental global router served neither purpose here: in a new session it routed no net (GRT-0009), and route-5's scan ECO pass, which had cleared the two nets' guides before it, left them open and stopped. The finish stage routes again any net that the ECO passes' reports still show shorted into a macro, in the same way but in a child session of its own (`macro_shorts.tcl`), whose database it then loads. The closing lasts for the rest of a session, and route-5's finish stage, which first did this in its own session, stopped on GRT-0232 (routing congestion too high) in its second antenna round, with one gcell and with two left open at each macro edge. The closing does not keep every net off the macros: the global route runs with `-allow_congestion`, which lets it cross the closed area, and route-6's functional pass shorted three nets into the calendar SRAMs and gave them the same routes in both of its rounds. The scan pass's detailed route, which checks the whole block, ended with no short. The finish stage reads the router reports of all three passes and routed the three nets again although the last report was clean; reading only the last pass's report would be enough, and that change is still to be made.

It runs three times, and `ECO_REPAIR` chooses the repairs. The functional pass (stage `eco`, `timing`) works on the flow constraints. The scan pass (stage `eco_scan`, `hold`, settings `ECO_SCAN_SETTINGS` in the Makefile) reads the scan_shift constraints and repairs hold only, since scan_shift has a 40 ns period; what is left there after the scan clock balance are paths between trees and port paths, which the functional modes time as asynchronous or against another clock. The scan pass cannot see the functional modes, so a hold cell that it adds on a functional path is judged only by the sign-off run.

The functional pass adds no stage to the clock trees. Up to route-9 it split every clock net with a register, gate or macro clock pin over 0.2 ns of slew at ss, cloning a clock buffer driver from its own input net or adding a stage after any other driver. The split was made when the tree builder built every tree and stretched some of their nets over the die (runs clock-split-1, route-7 and eco-skew-1). The designed trees size their leaves for the clock-pin slew limit, and on route-9's routed database the split found 32 nets, many of them clock gate and branch nets of the core_clk tree, and put six clones on the aclk root mux's net, which then took 1.50 ns at ss. core_clk setup after the pass's routing read -1.45 ns on 1,826 endpoints, from -0.40 ns on 146 before it, so the split was taken out.

Then the pass skews the clock gates (`skew_clock_gates`). In signoff-7 the worst setup paths ended on the scheduler's slot bitmap registers, which sit in groups of 16 or 17 behind a clock gate each, and their gated clock arrived about 1 ns before the launch clock: `u_scheduler.i3_link_select[0]`, clocked at 7.27 ns, into `g_link[0].g_group[13]`, clocked at 6.23 ns, missed by 1.00 ns, while every path that the group launched passed by 1.47 ns or more. For each clock gate whose registers' worst capture slack, or its own enable's slack, is under 0.1 ns while the paths that its registers launch pass by more than 0.15 ns, the pass adds clock buffers ahead of the gate's clock pin (a `clkdlybuf4s50_1` of about 0.84 ns at ss, or `clkbuf_1` cells of about 0.16 ns), one at a time, until the gate's clock arrives later by the capture miss plus 0.1 ns. The delay is at most the launch slack less 0.15 ns, at most 1.5 ns, and never takes the group past the latest clock arrival at ss of any rising-edge core_clk register, so that the skew stays within the tree's own spread. In route-8, before that limit, skews of up to 1 ns spread core_clk from 1.20 to 2.10 ns at ss. Gates are taken worst first, each on the timing that the earlier ones left. In run eco-skew-1, also without that limit, the pass delayed 74 gates (the scheduler's slot bitmap groups and the store's free-list groups) with 220 cells and took core_clk setup from -1.02 ns on 1,075 endpoints (-430.6 ns) to -0.62 ns on 139 endpoints (-21.5 ns), before the pass's own repairs, and hold at the two-corner session from -0.38 to -0.84 ns. The later capture takes hold margin from the paths into those registers, which the pass's hold repair then restores.

After the clock gate skew, the functional pass repairs slew, capacitance and fanout once with test_mode free, to 20% inside the limits, because the sign-off's parasitics read slower than the flow's (765 of the 1,020 pins that signoff-4 found over 0.5 ns at ss were within 20% of it). Held at 0 by the flow's constraints, the test_mode net and the scan_out gates' outputs are constant, so no earlier repair buffers them, and they cross the die (6 ns of slew at tt on test_mode after the scan clock balance of run sb-1). Setup and hold are repaired after that.

The electrical pass (stage `eco_electrical`, `electrical`) repairs slew and capacitance once more, on the sign-off's parasitics of the scan pass's database. The functional pass routes thousands of nets again, and the router takes some of them round the wires that stay: on route-5, the sign-off's parasitics of the functional pass's database showed 573 pins over the slew and capacitance limits that the pass had just repaired (net35941 went from 193 to 453 fF with the same cells). On that database the electrical pass's repair touched 438 nets. It then repairs setup once more, bounded at 100 iterations and without removing buffers (in route-8 this repair, with buffer removal, took out the scan pass's hold cell `hold60264` on a scan path of `u_scheduler.i3_link_select[3]`, and signoff-8 found that path 0.54 ns short of hold at ss), because in the trial build route-7 the pass cost 0.26 ns at the worst endpoint (-0.75 ns on the sign-off's parasitics of the scan pass's database, -1.01 ns on its own). Last, it delays the endpoints that pass hold by less than a margin in a sign-off mode at one corner: 0.05 ns on port paths, 0.02 ns elsewhere, in func_r4, func_r2 and scan_shift at each of the slow, typical and fast corners, with a delay cell beside the register pin, or beside the driver of an output port: a `dlygate4sd3_1` where the endpoint's setup slack in the flow's constraints is at least 2 ns, a `dlygate4sd1_1` where it is at least 1 ns. The endpoints include the reset pins' removal checks: the clock gate skew of the functional pass moves a group's clock later while its reset still comes from the same synchronizer, and on route-8's functional pass database the sign-off's parasitics showed 49 removal misses at ss (worst -0.82 ns on `u_scheduler.g_link[3].g_group[5]`), which the stock hold repair does not take. Each mode and corner is judged in a child session of its own (`hold_list.tcl`, nine of them side by side with two threads each) on the database as the pass's repairs left it (written as `5_5_eco_electrical_repaired.odb`; route-8 judged the pass's input database instead), with the sign-off's parasitics of the input at that corner, the flow's estimates for new nets, and the mode's own constraints, because with both corners loaded the AXI4-Lite inputs, timed against aclk_out into aclk, show hold misses of over 1 ns that neither corner has, and because no other stage times the typical corner: there, the clock's insertion delay grows more than a short input path, and signoff-5 found s_axil_araddr[9] 11 ps short of hold at tt after the functional pass had left it 30 ps inside its margin at ff. The sign-off run of route-7 found the other cases: one functional path 12 ps short at ff, a scan_shift synchronizer path 8 ps short at ss, and six TX data ports 41 ps short of output hold in scan_shift at ff. An endpoint whose setup slack is under 1 ns gets no delay cell and is left to the sign-off's report.

Every pass holds the cells that it did not change in place while it legalizes (they are set `LOCKED` around `detailed_placement`), so that only new and resized cells move and fewer nets lose their wires (route-6's functional pass routed 13,624 nets again, route-5's 16,524). The tie cells stay free, because their placement padding can ask for a move that nothing else needs: held in place on route-5's detailed route database, seven of them failed the padding check (DPL-0033). If the held placement fails or fails its check, every cell is placed again. Each pass deletes its own router report first, so that the finish stage never reads a report of an earlier build.

### Pins without an access point

On a database that is already routed, the detailed router can stop on a pin without an access point (DRT-1231), on a cell that the stage did not touch: route-3's ECO pass and its finish stage both stopped on `u_scheduler.g_link[2].g_group[8].group_state[5]/RESET_B`. A second detailed route in the same session, with that cell's wires taken off, started from a broken state (tens of thousands of violations, run route-3). The ECO and finish stages therefore route through `route.tcl`, which on DRT-1231 adds the pin to `<output>_no_access_pins.txt` in the stage folder and leaves with exit code 3. The Makefile (`run_restartable_stage`) then runs the stage again in a new session, up to three attempts in all, and that session takes the wires off every signal net of the listed pins' cells before its global route, so that they are routed whole. The list is deleted before a stage's first attempt, so every make run starts from the stage's inputs alone. The detailed route stage runs its antenna rounds through `route.tcl` as well, but gets no second attempt, because its first route starts from no wires and a new session would repeat it; DRT-1231 has not been met there. On route-3 the finish stage's second attempt began its route at 30 violations and ended at 0 (run signoff-3), and on route-4 the functional ECO pass's second attempt routed its 4,193 nets from 19,015 violations to 0 (run route-4).

A stage whose router ends with more than 50 markers stops there instead of passing the layout on (the ECO pass writes its database as `*_failed.odb`). Clean routes of this block end at 0.

### GDS

The GDS is streamed by KLayout with `def2stream.py` of OpenROAD-flow-scripts, from `6_final.def`, the cells' GDS and the SRAMs' GDS. The platform's `.lyt` finds its LEFs relative to the DEF, so the Makefile writes a run-time copy for `build/raton_rp3/` with `generate_klayout_tech.py`. Streamed with a `.lyt` for another folder, the GDS would lose its vias with only a warning. No metal fill is added, so the `.lyt` needs no fix for the fill layers.

The picture `6_final.png` is drawn by `layout_image.py` from `6_final.def`, not from the GDS, in which the met4 and met5 power grid hid the placement. It is 700 pixels wide, with the cells coloured by unit, the SRAMs outlined and a legend. Synthesis flattened the block, so a cell without a hierarchical name (most gates and every repair buffer) takes the unit of most of its neighbours on nets of up to 12 pins, one ring of neighbours at a time. Nets of more pins (clocks, resets, scan enable) cross units and are left out.

The figures of each run are in `runs/`, one record per run that decided something.
