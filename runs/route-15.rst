route-15: rx_rst_n[2]'s buffer at its pin
=========================================

The model check on route-12's views fails on one port: rx_rst_n[2] setup at slow, where the model reads 0.042 ns less slack than the flat block. Timing-driven global placement left the port's only buffer (``wire10190``) 495 um from its pin, the functional ECO pass later put ``wire55143`` in its place about 210 um from it, and the model lumps that wire's 0.037 pF at the pin. route-15 adds one step to detailed placement, which moves an input port's only buffer to its pin when it lies more than 60 um away, and builds the layout from route-12's placement database with the flow's thread counts (8 for placement and the tree, 10 for routing). The step is the detailed placement part of ``runs/route-14-tree-port.patch`` and moved this one buffer by 479 um; no other port's buffer was that far.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-12
     - route-15
   * - global route, core_clk setup at ss
     - -0.09 ns, 2 endpoints
     - -0.27 ns, 111 endpoints
   * - detailed route
     - 0 markers
     - 0 markers after three antenna rounds
   * - functional ECO pass (flow extraction)
     - -0.15 to +0.15 ns
     - -0.35 to +0.16 ns
   * - scan_shift hold pass
     - -0.27 to -0.02 ns
     - -0.16 to -0.06 ns
   * - electrical pass
     - -0.04 to +0.20 ns, 558 s
     - -0.21 to +0.22 ns, 1,362 s
   * - finish (flow extraction)
     - +0.20 ns, hold +0.01 ns; core_clk 2.877 to 3.894 ns at ss
     - +0.18 ns, hold +0.01 ns; core_clk 2.932 to 3.624 ns at ss
   * - model check
     - rx_rst_n[2] 0.042 ns apart, FAIL
     - every port within 0.012 ns (s_axis_tdata[38] setup), PASS

The moved buffer shifts the cells round it when they are legalized, and the global route then differs from route-12's throughout, so the setup at global route is not a measure of the step itself. The ECO passes recovered it. route-15 was finished to GDS and its hand-off views, but no sign-off run has judged it yet, so its slew, clock and port skew figures are not known; the clock table of the flow's extraction at finish reads a latest core_clk pin 0.27 ns earlier than route-12's, which the sign-off has to confirm. The step is not in the flow of release 1.0.
