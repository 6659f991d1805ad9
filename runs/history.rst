Run history
===========

The clock tree targets of raton_rp3 have stayed open on every layout so far. Setup at 92.16 MHz at ss was met first by route-12 (release 1.0) and then by route-20, the layout of the RTL with every later repair. This history follows the layouts from placement to sign-off. You can find the commit of every run in the run table, and the details of each run that decided something in its own record.

Setup on the global routes
--------------------------

On global routes, setup was first limited by the TX framers. Each framer's entry registers loaded from the store's read data, which comes from five SRAM slices along the north and south rows, so placement spread a framer's registers over the die. Their control paths missed by 2.7 to 4 ns on the global routes of place-5 (grt-5, grt-6). A fenced band (place-7) made placement far worse. A register of the read data in each framer put each TX framer beside its FIFO (place-8). The RX framers then limited setup (grt-7, -1.42 ns after repair), because their stall waited for the arbiter's answer from 1.5 mm west. A spare message register took that answer out of the stall (place-10).

On place-10's global routes (grt-8, -1.67 ns after a repair bounded at 300 iterations) the worst paths cross the calendar island. The SRAMs block met1 to met4, which are all the signal layers, and the router takes a path between an RX framer's halves round the island over the north edge, about 3.5 mm of wire for 1.4 mm of distance. Placement does not see the detour. Placement regions were tried to keep each unit on one side of the island. A region for the RX framers east of the island failed in legalization (place-11). Regions for the RX framers and the ingress arbiter (place-12) made the placer keep every other cell out of the east of the die, the RX ports and TX framers included, which left -2.17 ns after detailed placement. The global placer kept every cell outside a region's group out of the region, so such a region would have to hold every unit that belongs in it.

The scheduler's slot search at I3 is the next path behind them at placement. A change that selects the link's occupancy a stage earlier (run place-6) passes the bench, coverage and mutant checks with the same throughput figures. ``make formal`` proves it equal to the frozen scheduler at its ports, including the one term that the bench cannot observe, and the record of place-6 lists the weaknesses of that proof. The change's global route overflowed ten times as much as the frozen RTL's (grt-5s), so it stays a patch in this folder and out of the RTL.

route-5 was rebuilt from synthesis with new constraints, a scan port moved and another thread count. It reached -0.53 ns on its global routes, where route-4 had -1.67 ns, and -0.92 ns at sign-off. Its misses moved to the store's free-list clock gate enables and the scheduler's slot bitmaps, with more failing endpoints than route-4 (920 against 313). route-6 comes from the same global route, with a third ECO pass and the unchanged cells held in place during each pass's legalization. It has fewer failing endpoints (690) but a worse worst path (-1.27 ns), which was already there before its electrical pass. The cause was not traced.

In signoff-6 the 690 failing endpoints lie on the scheduler's slot bitmaps (326), the store (220, the worst on its free-list clock gate enables), the link paths that the router takes round the calendar island (99, record of grt-8) and the local egress (42). Five placement and RTL changes (runs place-8 to place-12), the ECO passes and the rebuilds of route-5 and route-6 have not met setup. The best figure before the clock gate skew of the current flow was signoff-5's -0.92 ns on route-5 (920 endpoints).

Clock tree targets and clock-pin slew
-------------------------------------

Insertion delay, skew and the aclk balance are targets that three different attempts have missed (runs cts-1, cts-2 and cts-3). The tree has to reach 12,400 core_clk sinks over a 2.8 x 2.0 mm core behind 99 clock gates, and the stock tree with its gate balancing gives about 6.2 to 6.5 ns at ss (route-4 to route-6). These targets stay open with their best figures.

Clock-pin slew is open too (590 ps in signoff-6), because the tree builder stretched leaf nets across the calendar island. A buffer for the far sinks of each long leaf in the ECO pass (run eco-split) made setup far worse. A buffer for every 150 um square of each stretched net's loads, all of its loads alike (run clock-split-1), met the limit on route-5's data and halved the failing setup endpoints there. It ran after the repair passes, though, and left new hold and recovery misses.

A trial build with the split in the functional ECO pass (route-7) met clock-pin slew. Its sign-off run signoff-7, which was not recorded, read -1.00 ns of setup on 515 endpoints, with new misses of core_clk port skew (0.56 ns), 12 ps of hold on one functional path and a few scan_shift paths.

Clock split with clones and clock gate skew
-------------------------------------------

The flow now has a clock split that clones each stretched net's driver, a skew of the clock gates whose registers miss setup, a setup repair in the electrical pass and hold lists of every mode at each corner. route-8 took them through the whole flow from route-6's detailed route, and signoff-8 read setup -0.636 ns on 171 endpoints (-33.7 ns), the best so far, with scan_shift at -0.39 ns.

The skew moved the worst setup paths off the scheduler's slot bitmaps (326 failing endpoints in signoff-6, 1 in signoff-8) and the store's free-list clock gates. Setup is now limited by the RX framers (59 endpoints, the worst -0.636 ns inside ``g_link[1].u_rx_framer``), the local ingress (63) and the store (38). Cloning the split nets' drivers kept the port registers within the sign-off's port skew limit, where route-7's stage split had not. The clones' input nets are long, though. Their inputs are the worst slew pins (1.31 ns at ss), and 44 clock pins stay over 150 ps at tt. The skew also widens the core_clk spread that the clock report measures, from 1.20 to 2.10 ns at ss, against a 0.5 ns target that was missed already.

route-8 failed LVS and the routing check on one short, which a load that the split moved left behind. It also missed hold by up to 0.54 ns on five paths whose hold cells its electrical pass's setup repair had removed. route-8 is therefore not the hand-off layout, which stays route-6. The flow was then changed to fix both causes. Its functional pass on the same detailed route (run eco-fix-1) passes the sign-off's routing check where route-8's failed on the short, and every later layout was built with the fixed flow.

RTL changes after the freeze
----------------------------

The RTL and the testbench were frozen at commit e259c13. Before release 1.0 the RTL changed twice, each time for a reason that a global route gave:

- each TX framer registers its link's store read data before its queue (grt-5 and grt-6)
- each RX framer holds a spare message register, so that its stall no longer waits for the arbiter's answer (grt-7)

On that RTL (commit 0d66138) the bench passed all 18 runs, coverage reached 99.06% of lines and 97.95% of branches, and the mutant check caught 90% of both draws (signoff-3 and signoff-4). Commit 3e87996 added testbench checks for the mutants that survived signoff-3: the loopback run checks every link, and the frames run makes every link lose group lock and lock again.

After release 1.0 the RTL changed for five defects, each found by simulation against the interface specification, each with a testbench check that fails on commit 08af424 and passes now:

.. list-table::
   :header-rows: 1

   * - Defect
     - Change
     - Testbench check
   * - Under sustained full traffic a TX framer waited for message data, its TX word FIFO ran dry, latencies fell below THROUGH_DELAY less 13 words and the port sent zero words inside a group
     - the TX framer queue holds four slots, and the TX engine enters the next slot on its calendar answer and holds its store read apart; THROUGH_DELAY_R4 and THROUGH_DELAY_R2 read 53 and 51 words
     - ``make sustain-sim`` (the bench's sustain run, outside the twelve runs of the sign-off's bench check)
   * - A local message for a TX link waited while m_axis was stalled, and s_axis_tready stayed high with the local queue full
     - s_axis_tready follows the local queue's level for the next cycle, and local messages are no longer held at the arbiter for the queue
     - local message cases at the end of the registers run
   * - A round trip of a loop just under a frame read a valid 0
     - the count starts five TX words after the TX marker and nothing is subtracted
     - loopback run, loops of 795 to 799 words in 800-word frames
   * - rst_n cut the high phase of aclk and tx_clk[N] short
     - the clock mux enables and the aclk divider take rst_n on their own clock edge
     - resets run, rst_n swept against tx_clk and aclk edges
   * - DELAY writes of 256 and above did not saturate
     - the saturation takes the whole written word
     - slots run

A review of the egress change then showed that one link of a calendar could lose every meeting at the calendar's read port, and with a row hold wait two cycles on every slot, which at R4 would starve its TX framer again (design review, row E1). Meetings now alternate between the two links (commit 53f086d). No test constructs that sequence, so no test fails on the commit before. The sustained run at every rate setting, with both links of each calendar at R4 as well, passes before and after (runs sustain-1 and sustain-2).

After route-17 the RTL changed twice, for the setup misses of route-17 and route-18, and the testbench once, for route-17's gate-level miss:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Check
   * - the ingress arbiter registers the compare of the index that enters I0 with the route table write's index, and the router's write wait reads that register (commit 94cb480)
     - signoff-16's ten failing setup paths run from the address register of the AXI4-Lite unit through that compare and the local hold to the local ingress
     - a router assertion compares the register with the compare of the I0 index in every cycle in which an access is pending; the bad case ``tests/cases/route_index_match.sed`` makes it fire in the route run
   * - the loopback run discards route indices 15 and 768 as well as 0 (commit ec185f1)
     - the looped link's framer cuts empty messages there during its TX reset, and from some power-up contents of the route table they reach another link's window
     - the gate-level loopback from signoff-16's failing start state passes on route-17's synthesized netlist (run gs-3)
   * - the AXI4-Lite unit registers every counter's count event before the counter's clock gate, so each counter counts one core cycle after its event (commit c2dfc33)
     - route-18's one setup miss at ss (run so-18, -0.066 ns) ran from the m_axis_tready port through its input hold cell across the die to the LOCAL_OUT counter's clock gate enable, which is required earlier than a register's data input; LOCAL_IN's s_axis_tvalid & s_axis_tready reached its gate in the same way
     - the bench's counter checks (check_counters, in every run that moves traffic) compare every counter with the bench's own counts after each run's traffic, and pass with the same throughput figures (run ci-c2); the sign-off's slack check on the layout of the commit (route-20: +0.060 ns at ss, runs so-20 and signoff-17)

The registered compare equals the old one whenever it is read, because the index holds still from an aclk cycle before the write's request until the write is done. The bench's eighteen runs pass on it with the same throughput figures. route-20 lays out both changes, and its sign-off meets setup and hold at every corner in every mode.



After release 1.0
-----------------

Release 1.0 (route-12, signoff-13) met setup at +0.105 ns. The RTL then changed for five defects found in simulation, and route-16 and route-17 laid it out. On both, setup was limited by one path from the AXI4-Lite unit's address register on the south side to the local ingress on the west side, through the route table write's index compare and the local hold, which the local ingress's new ready term lengthened: route-16 read -0.52 ns on its global routes, route-17 -0.18 ns, and signoff-16 read -0.656 ns on route-17 after the ECO passes, whose repair the routes of the touched nets took back. Commit 94cb480 registers the compare beside I0. Its layout, route-18, met setup on its global routes (0.000 ns, no failing endpoint, no congested gcell), where route-17 read -0.18 ns on 3 endpoints.

route-17 also showed a new kind of clock miss. One tree net, a clkbuf_8 driving three clkbuf_16 within 140 um, came out of detailed routing with 0.487 pF, so its registers in the local ingress are clocked at up to 5.31 ns at ss, and core_clk port skew reached 1.83 ns. The tree stage had read 3.007 to 3.883 ns.

route-20, the layout of both later RTL changes, met setup at +0.060 ns at ss on the sign-off's parasitics (run so-20, and signoff-17 in ``make signoff``), with core_clk port skew 0.547 ns at ss on one register and clock-pin slew 155.04 ps at tt on 16 pins, both within route-12's figures. Its slew at tt (50 pins) is past route-12's 15, on three long nets into the ingress arbiter and one clock tree net (``runs/route-20.rst``).

Figures of other runs
---------------------

The raton-rp3 overview gives route-6's figures under Targets and results. These figures come from other runs:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Run
   * - Setup, 92.16 MHz at ss, every mode
     - -0.636 ns (171 endpoints, -33.7 ns), with scan_shift -0.39 ns
     - signoff-8 on route-8, a layout that failed LVS
   * - Hold, 50 ps uncertainty
     - missed by 11 ps on s_axil_araddr[9] at tt
     - signoff-5
   * - Hold, 50 ps uncertainty
     - missed by 0.54 ns at ss on five scheduler paths
     - signoff-8
   * - core_clk insertion and skew
     - 8.13 ns and 2.10 ns at ss
     - clock report on route-8, whose clock gate skew delays groups on purpose
   * - Clock-pin slew
     - met
     - run clock-split-1, and signoff-7 (trial build route-7)
   * - Clock-pin slew
     - 469 ps on 44 pins
     - signoff-8 (route-8)
   * - DRC and LVS
     - one short (LVS and routing checks)
     - signoff-8 on route-8
   * - Slew and capacitance
     - 570 pins over the slew limit and 1 over capacitance
     - signoff-5
   * - Slew and capacitance
     - 471 pins over the slew limit and 1 over capacitance
     - signoff-8

signoff-6 judged route-6 in all three modes. It passes DRC, LVS, antennas, routing, equivalence, the RTL and gate-level benches, coverage, mutants, crossings, power and IR drop, port skew and every constraint check, scan_shift setup and functional hold in every corner.

The testbench checks of commit 3e87996 caught one more mutant in control logic. With them the gate-level bench passes on route-4's and route-5's netlists (gatesim-r4, signoff-5).

Sign-off runs and their layouts
-------------------------------

Each sign-off run judged one layout with the sign-off configuration and pending list of one commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout and how it was built
     - Configuration and pending list
   * - signoff-1
     - route-1, built by the stage scripts of commit f2296a4 from the global route of grt-2 (d8eb7d9)
     - configuration of c388e63, pending list of that time
   * - signoff-2
     - route-2, after the ECO stage of 3f87cd8 and the finish stage of 4f844d7
     - 4f844d7, changed since c388e63 only by the ``[[timing.offset]]`` entry for the aclk divider's register
   * - signoff-3
     - route-3, finished by the finish stage of 705afdf, run by ``make -o 5_4_eco_scan.odb gds`` on a copy of the detailed route, so that the ECO passes were left out
     - 705afdf
   * - signoff-4
     - route-4, built by ``make gds`` at 705afdf
     - a2a01f2
   * - signoff-5
     - route-5, built by ``make gds`` from synthesis at d7e6356 up to the scan ECO pass, which stopped, and finished by the finish stage of 3b191df, run by ``make -o <build>/5_4_eco_scan.odb gds`` on the scan pass's database
     - 3b191df
   * - signoff-6
     - route-6, built by ``make gds`` at 78d83f3 from route-5's global route, with the three ECO passes and no step by hand
     - 3a4e27f
   * - signoff-7
     - route-7, a trial build by ``make gds`` from route-6's detailed route database with the clock split in the functional pass
     - 76b3315 with the route-7 patch, from a branch checkout, not recorded
   * - signoff-8
     - route-8, built by ``make gds`` from route-6's detailed route database, with the functional and scan passes of 3bd8f49 and the electrical pass and finish stage of 724af32
     - eaa5afe, run from commit 724af32

signoff-2 did not replace the recorded figures of signoff-1 in the sign-off record, so its check ``record`` failed. signoff-5's antenna check failed only on the pending list's antenna row, which no longer matched a miss. With the row removed, the antenna check passes on the same layout (run antenna-5).

route-6's detailed route stage ran again and wrote the same database as route-5's, byte for byte. route-6 is the layout in ``make handoff``'s views. signoff-6 wrote its figures to the sign-off record, and signoff-8 wrote its figures there after it, so the record now holds a layout that is not the hand-off one.
