route-12: tree v5 to GDS, setup and hold met
============================================

route-12 is the first build of clock tree v5 (run cts-6) to GDS, on route-11's placement. Its clock tree, global route and detailed route ran at commit 35e26a8, and its ECO passes, finish and GDS at 5117482. The flow files of commit cd8c364 are those of 5117482 but for the aclk balance loop's delay cell place (commit 7780e21), which this build does not reach because aclk trails core_clk here, so that commit builds the same stages. It was built stage by stage in one build folder, not by ``make signoff`` from a clean checkout. It is the hand-off layout from commit cd8c364 on, and its views are committed under ``handoff/``.

Routing and ECO
---------------

The global route had no congested gcell and core_clk setup -0.09 ns on 2 endpoints, the worst path again ``u_regs.address[2]`` into ``u_local_ingress.message`` (6,196 um of wire for 2,728 um). The detailed route ended with no router marker after three antenna rounds (57 minutes).

.. list-table::
   :header-rows: 1

   * - Pass
     - Before
     - After (flow extraction)
     - Router
   * - functional
     - core_clk -0.15 ns, 57 endpoints
     - +0.15 ns, hold 0.00 ns
     - 12,088 nets, 0 markers
   * - scan_shift hold
     - -0.27 ns
     - -0.02 ns
     - 537 nets, 0 markers
   * - electrical
     - core_clk -0.04 ns, 2 endpoints
     - +0.20 ns, hold +0.01 ns
     - 2,419 nets, 0 markers, no net shorted into a macro

The ECO passes repaired setup to 0.2 ns of margin (commit 633220b) and their global route ran five rounds of overflow removal. A first ECO run with 30 rounds (commit b259fb7) ended the functional pass at -0.51 ns on 141 endpoints and was stopped. Finish found no net shorted into a macro and ended with no router marker after three antenna rounds.

Sign-off run
------------

The first sign-off run, from a checkout of c0ad1b4, ended ``SIGNOFF FAIL``: setup and hold are met in every mode and corner, and the slack check failed only because ``signoff/pending`` still held a row for it. After the slack row was taken out and the hand-off views were committed, signoff-12, run with ``--record`` from a checkout of cd8c364, ends ``SIGNOFF OPEN``: 28 checks pass, the rebuilt check among them (19 views equal), and clocks and electrical stay open on the rows of ``signoff/pending``. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - route-11
     - route-12
   * - setup at ss, func_r4 and func_r2
     - -0.060 ns, 2 endpoints
     - +0.105 ns
   * - hold, least over modes and corners
     - +0.014 ns
     - +0.024 ns (scan_shift at ff)
   * - slew over 0.5 ns at ss, each mode
     - 280 pins
     - 383 pins
   * - slew over 0.5 ns at tt
     - 9 pins
     - 15 pins
   * - clock-pin slew at tt
     - 302 ps, 97 pins
     - 157 ps, 32 pins
   * - core_clk port skew at ss
     - 0.615 ns, 111 port registers
     - 0.633 ns, 77 port registers
   * - DRC, LVS, antennas, router markers
     - clean
     - clean
   * - power at tt on the workload
     - 221.6 mW
     - 224.0 mW

Of the 383 pins over the slew limit at ss, 322 are antenna diodes on about 20 long signal nets driven by the repair's wire and placement buffers (49 diodes on net33734 alone), and most of the rest are those nets' own loads, worst ``place33689/A`` at 0.735 ns. The repair sized these nets for its estimate of a straight wire, and their routes run longer, some round a macro. Five are inputs of tree cells on one last-level node's net (``core_tree_1266/A`` 0.821 ns), which the tree stage estimated at 0.50 ns. The 32 clock pins over 150 ps at tt are registers of free-list groups 4 and 5 under leaves of up to 24 pins within 350 um.

Project checks
--------------

The floorplan check, the four-state simulation and the scan shift simulation (8 chains) pass. The clock report fails 16 targets: core_clk 2.88 to 4.21 ns at ss (spread 1.33 ns) and a spread of 0.55 ns at ff, the TX word clocks up to 4.03 ns at ss with spreads of 0.72 to 0.89 ns; the RX word clocks meet both targets. Tree v5 bought the slew of its tree nets and the TX reference roots' clock pins with balance: the doubled taps and nodes leave their registers early, and the two branch levels of the TX trees add insertion. The hand-off views were written from this layout, and the model check fails on one port, ``rx_rst_n[2]`` setup at slow in func_r4 and func_r2, 0.042 ns apart against 0.02 ns. Its pin net runs 175 um to a wire buffer that the route stage's repair put in place of the pin's buffer.

Causes left
-----------

- Slew on long signal nets: repair them on the extracted routes, after finish's antenna rounds, and route again.
- Clock-pin slew on the free-list leaves and the one last-level node: size those leaves and nodes by their load as well as by count and span.
- The port registers' skew, the core_clk and TX insertion and spread: the three attempts at the core_clk targets are spent, and the figures stand in ``signoff/pending``.
- The model check's one port: keep the pin's buffer at the pin through the route stage's repair, or model the pin's wire.
