route-14: slew repair before routing, and a doubled level 3 tree node
======================================================================

route-12's sign-off run left 383 pins over the 0.5 ns slew limit at ss and the core_clk port skew at 0.633 ns. route-14 tried three changes from route-12's placement, each judged on its global routes at four threads in a build folder of its own (commit f99e62b with the changes below). None was taken, and no detailed route was run.

Where the slew comes from
-------------------------

The nets were compared between route-12's global routes, with the flow's estimate (``estimate_parasitics -global_routing``), and its final layout, with the sign-off's parasitics at ss. Of the 2,036 signal nets with a half perimeter over 400 um, 1,822 are the same nets in both, with the same driver.

.. list-table::
   :header-rows: 1

   * - 1,822 long nets
     - Global route estimate
     - Sign-off parasitics
   * - mean driver slew
     - 0.298 ns
     - 0.246 ns
   * - mean worst sink slew
     - 0.311 ns
     - 0.271 ns
   * - nets over 0.5 ns at a sink
     - 0
     - 22

The estimate is not low on the whole. The 22 nets over the limit read 0.29 to 0.50 ns at their sinks on the estimate, with at most 0.05 ns between driver and sink, and 0.15 to 0.29 ns between driver and sink on the sign-off's parasitics, for example ``wire52568`` (0.393 ns estimated, 0.659 ns extracted) and ``place33734`` (0.342 and 0.509 ns). ``place33734`` drives one buf_2 890 um due south and 49 antenna diodes beside it, through 0.246 pF of wire. Their detailed routes differ from the estimate, and about half of the nets over the limit in signoff-12 are not in the global route at all, because the electrical ECO pass made them (``wire54487`` to ``wire54513``).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - route-14a
     - ``repair_design -max_wire_length 500`` at placement and on the global routes
     - The repair reports 3,160 um as the length of least delay (RSZ-0065) and found 936 long wires at placement, where it inserted 1,922 buffers in 1,934 nets against 1,002 in 1,150. On the global routes core_clk setup read -0.69 ns on 168 endpoints (TNS -65.1 ns), against -0.09 ns on 2 for route-12, the worst path ``u_regs.address[2]`` to ``u_local_ingress.message[9]``. Stopped before detailed routing.
   * - route-14b
     - ``repair_design -slew_margin 40`` on the global routes
     - The repair had not reached its first progress row after 28 minutes (route-12's whole repair took 3 minutes), because a 0.3 ns target puts a large part of the 85,453 nets in repair. Stopped.
   * - route-14c
     - the level 3 tree node doubled where its children spread over 1,200 um, leaves of at most 20 pins, and each input port's only buffer moved to its pin (``runs/route-14-tree-port.patch``)
     - The tree stage read core_clk 2.905 to 3.842 ns at ss against 2.905 to 3.664 ns, and the global routes put the latest core_clk pin at 4.732 ns (``u_local_egress.spare_beat[610]``) against 4.025 ns (``u_local_ingress.message[1]``); setup -0.07 ns on 37 endpoints. The leaf limit of 20 left the leaf count at 829, the same as with 24. Not taken.

Both repair trials treat all long nets to catch 22 whose routes come out longer and lower than estimated, and both cost more than the nets they target: route-14a a 0.6 ns loss of setup, route-14b a repair that does not end in a stage's time. The slew row therefore stays open with route-12's figure after these attempts and the fourth ECO pass of route-13. A repair that reaches these nets has to work on their routes, after the electrical ECO pass and finish's antenna diodes, and keep setup, which route-13 did not.

The doubled level 3 node is the second trial of doubling above the last tree level (cts-6d doubled every level and added 0.3 ns): an extra level 3 cell loads its level 2 parent and makes every path below it later. The latest port register stays below the one slow node, so the port skew row stays open as well.

The port buffer move is in the patch with the tree change. On its own it takes rx_rst_n[2]'s buffer 479 um to its pin at placement and touches no other port, which is the model check's open item; it has not yet been built to a final layout.
