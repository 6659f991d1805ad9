Integration notes
=================

raton-rp3 is delivered as one hardened block, ``raton_rp3``, for the chip's top level. This page tells you how to place it, clock it, power it and bring it up. The ports and registers are specified in :doc:`interface`, and the structure behind them in :doc:`specification`.

Hand-off views
--------------

``make views`` builds every view from the repository. The block is signed off flat, so its own timing is the timing of the whole level.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout, with the eight SRAM macros as kit cells
   * - LEF abstract
     - placement and routing at the top, with pins on the edges given below and supply pins on met5
   * - Liberty, one per mode and corner
     - timing of the block at the top (func_r4, func_r2 and scan_shift, slow and fast), each written in a session with one corner loaded
   * - netlist
     - the routed gate-level netlist, with scan chains
   * - SPEF
     - parasitics of the routed block, slow and fast
   * - SDC
     - the constraints by mode, from the constraints folder

Views whose timing rests on the SRAMs' typical-only Liberty are estimates at the slow and fast corners, because the macros are derated by 10% and not characterized there.

Placement and pins
------------------

The SerDes words of links 0 to 3 are on the east edge, from north to south, and each link's RX and TX pins lie together with its rx_clk and tx_clk, so the PCS should sit beside that edge. The local AXI4-Stream ports are on the west edge, toward the digital front end. AXI4-Lite, irq, rp1_fcb, the clocks, the resets and the test ports are on the south edge. There are no pins on the north edge.

Signals use met1 to met4 only. met5 carries the block's power grid, whose horizontal straps are the block's VPWR and VGND pins. Cross them with the chip's straps on met5 and connect there.

Clocks and budgets
------------------

core_clk comes from the radio's synthesizer at 92.16 MHz. The block divides it by two for AXI4-Lite and drives that clock out on port aclk. Time the AXI4-Lite master against aclk as it leaves the block, with 9.8 ns for its input and output delays. The local AXI4-Stream ports run on core_clk with 4.3 ns each way.

txref_r4 (76.8 MHz) and txref_r2 (38.4 MHz) are asynchronous to core_clk. Each link's tx_clk output is one of them through a glitch-free mux, and the TX words are launched from it. The PCS must sample txN_data against tx_clk[N] as it leaves the block, and it gets 60% of the word period (the block takes 40%). The RX words are sampled on rx_clk[N] with the same split.

rp1_fcb, rst_n and rx_rst_n are asynchronous and synchronized inside. During scan shift you must hold rst_n and rx_rst_n high, because test_mode passes them straight to the registers' resets, and the scan_shift constraints time the block with both held.

Bring-up
--------

1. Hold rst_n low for at least 208 ns with core_clk and both TX references running.
2. Write the route table (1,024 entries) and the delay registers that the routes use.
3. Set LINK_RATE for each link, and FRAME_GROUPS if the frame is not 10 ms at R4.
4. Set CTRL.FORWARD_ENABLE. Until then every message is discarded and counted, because the route table powers up with arbitrary contents.
5. Wait for STATUS.GROUP_LOCK on each link, and for STATUS.BURST_SEEN once the RP1 frame-clock burst runs.

To take one link out of service, set its TX_RESET bit and wait for TX_RESET_DONE before you clear it. The other links carry on.

Power
-----

The block's static IR-drop limit is 3% per rail, with 5 mW taken for each SRAM macro. The drop is measured from the met5 straps, so the chip's grid adds its own drop on top, and the chip's budget must allow for both.

Test
----

test_mode selects scan_clk at every clock root and bypasses the reset synchronizers. scan_en shifts the eight chains from scan_in to scan_out at 25 MHz. Hold test_mode and scan_en at 0 in functional use.
