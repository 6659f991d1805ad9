Scan stitching run place-5
==========================

Run place-5 stitched the global placement of place-4 again with the scripts of commit f457671, with the scan changes that the sign-off run of route-1 called for, and went on through detailed placement (5 threads). The sign-off run found two faults of the scan outputs. In functional use scan_out[k] showed the last flop of chain k, where the RTL ties it to 0, so every gate-level run of the bench failed at 358 ns (``ERROR scan_out is 5c in functional use``). And chains 0 and 7 ended on flops of rx_clk2 and txref_r4 while scan_out is timed on core_clk, which the crossings check reported as unlisted crossings.

The stitching now takes, for each chain, one eighth of the flops of the other clock trees followed by one eighth of core_clk, so that every chain ends in core_clk, and drives each scan_out through an AND gate with test_mode. In functional use scan_out is then 0, as in the RTL::

   scan: chain 0, 1801 flops, from g_link\[3\].u_tx_clock_mux.slow_enable$_DFF_NN0_ to u_scheduler.g_link\[1\].g_group\[2\].group_state\[2\]$_DFF_PN0_
   scan: chain 7, 1799 flops, from g_link\[3\].u_rx_port.u_fifo.memory\[468\]$_DFFE_PP_ to u_ingress_arbiter.i0_message\[57\]$_DFF_P_
   scan: 20 lockup latches

The chains hold 1,799 to 1,801 flops, with 20 lockup latches instead of 13, since every chain now crosses from the other trees into core_clk. On this placement the scan shift simulation passes on all eight chains (after its tracer learnt to pass the test_mode gate), the floorplan check passes (its tracer likewise) and still rejects its three bad cases, the scan shift simulation still rejects its cut chain, and the early sign-off run passes lock, placement, constrained, exceptions and sdc. Setup after detailed placement is +0.59 ns, as in place-4.

The detailed placement of place-5 was then made again with a tie cell for every constant pin (run route-2 shows why): 56 tie-low and 37 tie-high cells, setup still +0.59 ns, and the early run and the floorplan check pass again.

Not done in this session: the clock tree, routing and a sign-off run of this placement.
