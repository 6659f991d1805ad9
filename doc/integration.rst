Integration notes
=================

raton_rp3 is delivered as one flat hardened block for the chip's top level. It is 2,815.20 x 2,018.24 um in sky130hd, holds its eight SRAM macros inside, and is designed for a core clock of 92.16 MHz. The views in the repository's ``handoff/`` folder are those of route-20, the layout of the RTL with every repair made after release 1.0. Its sign-off run, signoff-17, meets setup and hold at ss, tt and ff in every mode, but the block is not signed off: clock skew, clock-pin slew and signal slew stay open, and the items that stay open are listed at the end of this page. Release 1.0 (commit f99e62b, release notes in Release 1.0 of raton-rp3) holds route-12's views, on RTL with the defects that the later repairs mend. The ports and registers are specified in the interface specification (Interface of raton-rp3), and the structure behind them in the specification (Specification of raton-rp3).

Hand-off views
--------------

``make handoff`` writes every view from the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - raton_rp3.gds
     - layout, with the SRAM macros as kit cells
   * - raton_rp3.lef
     - abstract for placement and routing at the top. Every layer up to met5 is blocked over the block, except at the pins
   * - raton_rp3.v
     - routed netlist, with the scan chains
   * - raton_rp3.spef
     - parasitics of the routed block, from the flow's extraction
   * - raton_rp3_slow.spef, raton_rp3_fast.spef
     - the sign-off's parasitics at ss (maximum RC) and ff (minimum RC), from which the timing models of that corner are written
   * - raton_rp3_<mode>_<corner>.lib
     - timing model with the late delays, for func_r4, func_r2 and scan_shift at slow (ss, 100 C, 1.60 V) and fast (ff, -40 C, 1.95 V), each written in a session with that corner and its sign-off parasitics alone
   * - raton_rp3_<mode>_<corner>_early.lib
     - the same model with the early delays
   * - raton_rp3_<mode>_top.sdc
     - the forwarded clocks and the derate setting that the model needs at the top
   * - raton_rp3_<mode>.sdc
     - the constraints of the mode, as the model was written with them

The SRAMs have typical Liberty only, so every view that times them is an estimate at slow and fast, with the macros' delays and their setup checks derated by 10% and their hold checks at the Liberty's value.

Use the views of the mode that the block is in:

.. list-table::
   :header-rows: 1

   * - Chip mode
     - Block inputs
     - Liberty
     - SDC
   * - functional, links at R4
     - test_mode = 0, scan_en = 0, LINK_RATE[N] = 1
     - raton_rp3_func_r4_slow.lib for setup, raton_rp3_func_r4_fast.lib for hold, each with its early file
     - raton_rp3_func_r4_top.sdc
   * - functional, links at R2
     - test_mode = 0, scan_en = 0, LINK_RATE[N] = 0
     - raton_rp3_func_r2_slow.lib, raton_rp3_func_r2_fast.lib
     - raton_rp3_func_r2_top.sdc
   * - scan shift
     - test_mode = 1, scan_en = 1, rst_n = 1, rx_rst_n = 1
     - raton_rp3_scan_shift_slow.lib, raton_rp3_scan_shift_fast.lib
     - raton_rp3_scan_shift_top.sdc

When the links run at different rates, time each link's ports in the mode of its own rate. Every link domain is asynchronous to the core and to the other links, so no mode of its own is needed for a mix. Scan capture has no constraints and no model.

Timing models
-------------

Each model is one cell, raton_rp3, that gives the flat block's timing at its pins as the sign-off times it: on the final layout and the sign-off's extraction of it at that corner (ss at maximum RC, ff at minimum RC), with the mode's constraints, propagated clocks and the derates (5% on cells and nets, 10% on the SRAMs). The hand-off measures every value with OpenSTA on the block's worst path for each port and clock (flow/timing_model.tcl), and writes no value that the block's paths do not give.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
     - Related pin
   * - s_axis_*, m_axis_tready (in)
     - setup and hold
     - core_clk
   * - rxN_data, rxN_k (in)
     - setup and hold
     - rx_clk[N]
   * - s_axil_* (in)
     - setup and hold
     - aclk
   * - rst_n, rx_rst_n, rp1_fcb (in)
     - setup or recovery, without the capture clock's latency
     - the clock of each register that the input reaches
   * - m_axis_*, s_axis_tready, scan_out (out)
     - clock to output, early and late
     - core_clk
   * - s_axil_* (out), irq
     - clock to output, early and late
     - aclk
   * - txN_data, txN_k (out)
     - clock to output, early and late
     - tx_clk[N]
   * - aclk (out)
     - insertion delay of core_clk divided by two, early and late
     - core_clk
   * - tx_clk[N] (out)
     - insertion delay, early and late
     - txref_r4 in func_r4, txref_r2 in func_r2

In scan_shift every data port is related to scan_clk, and aclk and tx_clk[N] carry scan_clk. A port that the mode holds by case analysis has no arcs in that mode.

Every value counts from the block's pins. The delay of the cell that drives an input, and the top's clock tree up to a clock pin, are the top's own. Each input pin's capacitance is the total capacitance of its port net. The tables are scalar, so the output delays hold for the budgets' load of 20 fF, and the checks for the slew of a sky130_fd_sc_hd__buf_4 at the pin. An asynchronous input keeps the form of its constraint (set_max_delay -ignore_clock_latency), so where the top times it against the clock instead, the model is pessimistic by the capture clock's latency.

The data of aclk and tx_clk[N] is related to the forwarded clock's own pin. Its values count from the clock's arrival there, with the whole path up to the pin taken as common to launch and capture, so the top must time this data against generated clocks on the block's pins, as the port budgets do. raton_rp3_<mode>_top.sdc creates them (aclk_out, core_clk divided by two, on aclk, and tx_clkN_out on tx_clk[N]) and sets the derate of the raton_rp3 cell to 1.0, because the block's derates are already in the values. A path's early and late delays differ by more than a derate can express, so read both libraries of the corner, the early one as the minimum library. In OpenSTA:

.. code-block:: tcl

   read_liberty -max raton_rp3_func_r4_slow.lib
   read_liberty -min raton_rp3_func_r4_slow_early.lib
   # read the top, link it and create the clocks that drive the block, then
   set raton_rp3_instance u_raton_rp3
   source raton_rp3_func_r4_top.sdc

The model check (``make model-check``) times each model in a top of its own, with the mode's constraints moved to the top's ports and raton_rp3_<mode>_top.sdc read, and compares every port's worst setup and hold slack, and the forwarded clocks' early and late arrival at their pins, with the flat block. Every figure must agree within 0.02 ns, which leaves room for the driver's delay into the pin's lumped capacitance at the top, where the block's own timing sees the port's RC network. On route-20's final layout the committed models agree with the flat block within 0.012 ns at every port in every mode and corner, each corner's model and the flat block on that corner's sign-off parasitics: 1,388 port checks each in func_r4 and func_r2 and 1,416 in scan_shift, none timed on one side only. The largest difference is 0.012 ns, at rx_rst_n[2] setup at slow (0.010 ns at scan_in[7] setup in scan_shift).

Pins
----

The core is inset 10.12 um at the sides and 10.88 um at the top and bottom, and the pins sit in that margin on the layer's tracks. East and west pins are on met3 (1.0 x 0.3 um), south pins on met2 (0.28 x 1.0 um). No pin is on the north edge. Within each range below, the pins are spread in equal steps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Range
   * - east
     - link 0
     - y = 1,150.1 to 1,515.1 um
   * - east
     - link 1
     - y = 775.0 to 1,140.1 um
   * - east
     - link 2
     - y = 400.0 to 765.0 um
   * - east
     - link 3
     - y = 25.0 to 390.0 um
   * - west
     - s_axis_*
     - y = 1,462.9 to 1,725.6 um
   * - west
     - m_axis_*
     - y = 1,735.6 to 1,998.2 um
   * - south
     - scan_clk, test_mode, scan_en, rst_n, scan_in[7:1], scan_out[7:0]
     - 0.05 to 0.30 of the width (x = 140.8 to 844.6 um)
   * - south
     - core_clk
     - 0.49 to 0.51 of the width (x = 1,407.4 um)
   * - south
     - aclk, s_axil_*, irq, rp1_fcb
     - 0.56 to 0.80 of the width (x = 1,576.5 to 2,252.2 um)
   * - south
     - txref_r4, txref_r2
     - 0.86 to 0.92 of the width (x = 2,421.1 to 2,590.0 um)
   * - south
     - scan_in[0]
     - 0.93 to 0.94 of the width (x = 2,632.4 um)

In the current floorplan the four links share the east edge from y = 20 um to 10 um below the north row of macros (1,520.1 um), a quarter each with 5 um left at both ends, link 0 at the north. Each link holds its own pins, from south to north tx_clk[N], txN_k, txN_data, rx_rst_n[N], rx_clk[N], rxN_k and rxN_data, each bus with its highest bit lowest, so place the PCS of each link beside its quarter. The stream ports start 20 um above the column of macros at the west end (whose top is at 1,442.9 um) and end 20 um below the top edge, s_axis_* below m_axis_*, toward the digital front end. The south ports run from west to east in the order of the table, with scan_in[0] beside the word clock pins because chain 0 starts on the TX clock muxes' registers.


Power
-----

The block's grid has met1 rails, met4 vertical straps (1.6 um wide, 27.14 um pitch) and met5 horizontal straps (1.6 um wide, 27.2 um pitch). The met5 straps are the supply pins. Each SRAM's vccd1 and vssd1 join the met5 straps that cross its met4 ring.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps in route-20's abstract
   * - VGND
     - met5
     - centred at y = 24.48 + 27.2k um, x = 10.12 to 2,805.08 um
   * - VPWR
     - met5
     - centred at y = 38.08 + 27.2k um, x = 10.12 to 2,805.08 um

met5 is the kit's top metal, and the block uses it everywhere, so your straps meet the block's straps on met5 itself. Either run your horizontal met5 straps on the block's centre lines, so that they lie on the block's straps across the block, or end them at the east and west edges and continue each block strap out to your grid with a strap of the same width and net. The straps stop at the core edge, and the abstract blocks met5 over the 10.12 um side margins too, so the joins must be drawn onto the pin shapes, because a router that honours the obstruction will not make them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - signoff-17 (route-20, handed off)
   * - power on the workload at tt
     - none
     - 229.2 mW
   * - static IR drop, each of VPWR and VGND
     - 3%
     - 0.050%

The workload is the testbench's workload run, with four R4 links at line rate and an s_axis stream in every cycle. The analysis counts 5 mW for each SRAM macro, and the SRAMs have typical models only, so both figures are estimates. The drop is measured from the met5 straps, and your grid adds its own drop on top, so the chip's budget must allow for both.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Dir
     - Frequency
     - Source
     - Relation to its data
   * - core_clk
     - in
     - 92.16 MHz
     - the chip
     - s_axis_*, m_axis_* and scan_out are timed against core_clk at the block's registers
   * - txref_r4, txref_r2
     - in
     - 76.8 MHz, 38.4 MHz
     - the chip, asynchronous to core_clk
     - no data of their own. Each feeds the TX word clock muxes
   * - rx_clk[N]
     - in
     - 76.8 MHz at R4, 38.4 MHz at R2
     - the PCS's recovered clock of link N, asynchronous to every other clock
     - rxN_data and rxN_k are sampled on its rising edge, timed against rx_clk[N] at the block's registers
   * - scan_clk
     - in
     - 25 MHz
     - the tester
     - every port but the clocks in scan shift, only while test_mode is 1
   * - aclk
     - out
     - 46.08 MHz
     - core_clk divided by two inside the block, and forwarded
     - s_axil_* and irq are timed against aclk as it leaves the aclk pin
   * - tx_clk[N]
     - out
     - 76.8 MHz at R4, 38.4 MHz at R2
     - txref_r4 or txref_r2 through link N's glitch-free mux, as LINK_RATE[N] selects, and forwarded
     - txN_data and txN_k are launched on its rising edge and timed against tx_clk[N] as it leaves the pin

Both forwarded clocks leave the block through the same tree that clocks their data, so the data changes after the rising edge at the clock pin. When LINK_RATE[N] changes, tx_clk[N] stops for a few cycles of both references and starts again at the new rate, and no pulse is shorter than 6.51 ns.

Port budgets
------------

An input delay is the part of the period that the outside takes after the reference edge, and the block has the rest. An output delay is the part that the outside needs before the next reference edge. Every minimum is 0 ns, so no signal may change before its reference edge. Inputs are driven by a sky130_fd_sc_hd__buf_4 and outputs loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference edge
     - func_r4
     - func_r2
   * - rxN_data, rxN_k (in)
     - rx_clk[N] at the block's registers
     - 5.209 ns
     - 10.417 ns
   * - txN_data, txN_k (out)
     - tx_clk[N] at its pin
     - 5.209 ns
     - 10.417 ns
   * - s_axis_*, m_axis_* (in and out)
     - core_clk at the block's registers
     - 4.3 ns
     - 4.3 ns
   * - s_axil_* (in and out), irq (out)
     - aclk at its pin
     - 9.8 ns
     - 9.8 ns
   * - scan_out (out)
     - core_clk at the block's registers
     - 4.341 ns
     - 4.341 ns
   * - rst_n, rx_rst_n, rp1_fcb (in)
     - none, asynchronous
     - 10.8507 ns from the pin to every register, hold not checked
     - the same

A reference "at the block's registers" is the register clock pin nearest the clock's mean arrival, so the block's own clock insertion counts on your side. For the PCS this means that at R4 rxN_data and rxN_k must settle within 5.209 ns after the rx_clk[N] edge reaches the block's registers and must hold until that edge, that is, for the block's rx_clk insertion after the edge at the pin (1.78 to 2.06 ns at ss in route-20's clock report). It samples txN_data and txN_k on tx_clk[N] as it leaves the block, with 5.209 ns for its wire and setup and no hold of its own beyond 0 ns. At R2 both figures are 10.417 ns. For the front end, core_clk reaches the block's registers 2.96 to 4.18 ns after its pin at ss in route-20's clock report, against a 3.5 ns target. The port registers lie near their mean of 3.46 ns, the latest (u_local_ingress.s_axis_tready) at 4.01 ns (see Open items). The chip's tree must bring the front end's core_clk edge to that mean, and the front end then has about 4.3 ns of the 10.85 ns period on each side, less at that register. The AXI4-Lite master runs on aclk from the aclk pin and has 9.8 ns of the 21.70 ns period on each side.

In scan_shift every port but the clocks and the held inputs (test_mode, scan_en, rst_n and rx_rst_n) is timed against scan_clk at the block's registers with 16.0 ns (40% of the period) on each side, and aclk and tx_clk[N] forward scan_clk.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n low
     - 8 cycles of the slowest running clock among core_clk, txref_r2 and rx_clk, 208 ns while txref_r2 runs
     - the whole block. The route table keeps its contents
   * - rx_rst_n[N] low
     - 8 cycles of rx_clk[N] and 8 cycles of core_clk
     - link N's RX side. The PCS holds it low while link N has no RX lock
   * - TX_RESET[N] set
     - until STATUS.TX_RESET_DONE[N] reads 1, at most 1,300 core cycles (14.1 us)
     - link N's TX side. Its messages are discarded and their pointers released

rst_n and rx_rst_n are asserted asynchronously and released through a synchronizer in each clock domain. s_axis_tready stays 0 until the third rising edge of core_clk after rst_n rises, and the AXI4-Lite readies until the third rising edge of aclk, so the first transfer can be taken at the fourth edge. The valids, irq and the TX words stay 0 at least as long. aclk and tx_clk[N] stop low while rst_n is low, after a whole final high phase, and restart without a short pulse when rst_n rises. Keep core_clk, txref_r4 and txref_r2 running while rst_n is low, because each clock's stop is taken on that clock's own edge. Start the block in this order:

1. Run core_clk, txref_r4 and txref_r2, and hold rst_n low for at least 208 ns.
2. Write the route table (ROUTE[0] to ROUTE[1023]) and the DELAY registers that the routes use.
3. Set LINK_RATE for each link, and FRAME_GROUPS if the frame is not 10 ms at R4.
4. Set CTRL.FORWARD_ENABLE. Until then every message is discarded and counted, because the route table powers up with arbitrary contents.
5. Wait for STATUS.GROUP_LOCK on each link, and for STATUS.BURST_SEEN once the RP1 frame-clock burst runs.

To take one link out of service, set its TX_RESET bit and wait for TX_RESET_DONE before you clear it. The other links carry on.

Through-delay
-------------

The hop budget takes the block's fixed through-delay from the word with a message's first byte at rxN_data to the word with its first byte at txM_data, with both links at the same rate. It is derived in the specification (section Through-delay), and the block reports it in THROUGH_DELAY_R4 and THROUGH_DELAY_R2. Use these values:

.. list-table::
   :header-rows: 1

   * - Rate
     - Word period
     - Fixed part, at most
     - Fixed part, at least
   * - R4
     - 13.0208 ns
     - 53 words, 690.1 ns
     - 40 words, 520.8 ns
   * - R2
     - 26.0417 ns
     - 51 words, 1,328.1 ns
     - 38 words, 989.6 ns

Both values lie above the derived and the measured ranges given there. Each slot of programmed delay adds 19 bytes (4.75 words), and each idle byte that the delay passes adds one more byte, so 21 slots add 100 words. A message that finds earlier messages for its link in the slots of its window leaves up to 7 slots (33.5 words) later.

Scan
----

test_mode selects scan_clk at all twelve clock roots and passes rst_n and rx_rst_n straight to the registers. scan_en shifts the eight chains from scan_in[7:0] to scan_out[7:0] at 25 MHz, and it is also the test enable of every clock gate. In route-20 the chains hold 2,040 to 2,042 flops each, with 20 lockup latches where a chain moves from one clock tree to another (scan shift simulation and floorplan check on route-20). Each chain is ordered by placement within each clock domain and ends in core_clk. scan_out is gated with test_mode and reads 0 in functional use.

While you shift, hold rst_n and rx_rst_n at 1, or the chains are cleared, and hold core_clk, txref_r4, txref_r2 and rx_clk at 0, as the scan_shift constraints assume. In functional use hold test_mode and scan_en at 0. To leave test mode, pull rst_n low first, then lower test_mode, and release rst_n after its minimum length.

Open items
----------

The block is not signed off. signoff-17 ends SIGNOFF OPEN on these items alone, each open with its figure in the project's pending list:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - signoff-17 on route-20
   * - slew at ss, tt and ff
     - 0.5 ns
     - 333 pins over at ss, 50 at tt and 0 at ff; capacitance met; at tt, 48 of the 50 lie on three long nets into the ingress arbiter's I0 message register and 2 on one clock tree net
   * - core_clk port skew
     - 0.5 ns
     - 0.547 ns at ss on one port register (u_local_ingress.s_axis_tready), 0.336 ns at tt and 0.228 ns at ff
   * - clock-pin slew at tt
     - 150 ps
     - 155.04 ps on 16 of 16,346 pins
   * - clock insertion and skew at ss (the project's clock report)
     - core_clk 3.5 ns and 0.5 ns, TX word clocks 4.0 ns and 0.5 ns, aclk with core_clk within 0.5 ns
     - core_clk up to 4.180 ns with a spread of 1.221 ns, TX word clocks up to 3.944 ns with spreads of 0.675 to 0.804 ns, aclk with core_clk 1.221 ns; within both at ff

Setup is met in every mode and corner (+0.060 ns at ss in func_r4 and func_r2), and so is hold (+0.018 ns at worst, scan_shift at ff). DRC, LVS, antennas, the bench on the RTL, the gate-level bench on both netlists, equivalence and crossings pass. The setup, hold and IR drop figures are estimates, because the SRAMs have typical models only.
