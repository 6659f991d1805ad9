Global route run grt-2
======================

Run grt-2 routed the first clock tree of place-4 (run cts-3a, commit d8eb7d9) globally on 10 threads, with the layer adjustments of grt-1 and at most 30 rounds of overflow removal. It took 18 minutes and ended with 106 overflowing edges in 66 routing cells, against the placement estimate of 523::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            518800        264535           50.99%             1 /  0 /  3
   met2            588456        320713           54.50%             0 /  1 / 51
   met3            628077        254487           40.52%             1 /  0 / 34
   met4            398955         98783           24.76%             1 /  2 / 18
   Total          2134288        938518           43.97%             3 /  3 / 106

Timing on the global routes was far worse than after the clock tree: core_clk setup -3.49 ns with 4,955 failing endpoints, against -0.10 ns with placement parasitics. The worst path, inside the TX framer of link 3, crosses two nets that the router had taken round the congested band, each over 0.5 pF (a buffer driving 0.95 pF of wire, then 3.0 ns in the next gate)::

   2  0.027  0.073  0.229   8.566 ^ place54056/X (sky130_fd_sc_hd__buf_12)
   1  0.950  1.083  0.469   9.035 ^ place54055/X (sky130_fd_sc_hd__buf_12)
   1  0.010  0.599  3.012  12.047 v _47546_/Y (sky130_fd_sc_hd__nand2_1)

The stage had no repair after routing, so the detours stood. The global route stage now repairs slew, capacitance and fanout on the global routes' parasitics, then setup and hold, and routes the changed nets again incrementally, as OpenROAD-flow-scripts does. Hold on the paths between generated clocks and other clocks is left out of that repair, as in the clock tree stage.

Run cts-3a also left -3.0 ns of hold on one scan path: the aclk divider's register, which the clock tree stage clocks from the core_clk root, feeds the scan input of a counter bit of the register file on a net that also drives the aclk mux, where hold repair cannot add delay. Run cts-3 was therefore built again with that scan path buffered apart at the divider. Its hold repair then fixed the path.

Clock skew between aclk and core_clk, read by the project's clock report with one corner per session on that tree, is 1.016 ns at the slow corner and 0.645 ns at the fast corner (aclk 6.16 to 6.46 ns and core_clk 6.38 to 7.17 ns at the slow corner), against 0.5 ns. The clock tree stage's own reading, with both corners in one session, had aclk at 5.30 ns, so its aclk balancing stopped early.
