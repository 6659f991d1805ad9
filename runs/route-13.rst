route-13: a fourth ECO pass for slew, on route-12
=================================================

route-12's sign-off run found 383 pins over the 0.5 ns slew limit at ss. On the flow's own extraction of the electrical pass's database, 116 pins were already over, on nets that the pass had buffered for a straight wire and then routed longer, and finish's antenna diodes on the same nets raised the count. route-13 tried a fourth ECO pass, ``eco_slew``: the electrical pass again, on the sign-off's parasitics of the electrical pass's own routes (``runs/route-13-eco-slew.patch``, commit 9917fe6). It ran on route-12's database from the electrical pass on, in a build folder of its own, and finish followed at the same commit.

.. list-table::
   :header-rows: 1

   * - Step
     - core_clk setup at ss (flow extraction)
     - Router
   * - route-12's electrical pass, after
     - +0.20 ns
     - 0 markers
   * - eco_slew, before (sign-off's parasitics)
     - +0.11 ns, hold +0.04 ns
     - 272 slew violations found, 741 nets routed again
   * - eco_slew, after
     - -0.07 ns on 23 endpoints
     - 1 net (net55415) shorted into a macro after both new routes
   * - finish
     - -0.09 ns on 35 endpoints, hold +0.01 ns
     - the short routed round the macro, 0 markers after three antenna rounds

The pass cost 0.2 to 0.3 ns of setup. Its setup repair runs on the parasitics from before its new routes, and the electrical pass's own routes had cost setup the same way in route-7 (0.26 ns at the worst endpoint). The pass is taken out of the flow again (the commit of this record), so that the flow builds route-12, the hand-off layout. Its sign-off run, from a checkout of 8270093, read the slack and electrical checks before this record was written (its other checks had not all ended, and its rebuilt check fails because no hand-off views were written from this trial):

.. list-table::
   :header-rows: 1

   * - Check
     - route-12 (signoff-12)
     - route-13
   * - setup at ss, func_r4 and func_r2
     - +0.105 ns
     - -0.177 ns on 94 endpoints (u_regs.address[2] to u_local_ingress.message)
   * - pins over 0.5 ns of slew at ss
     - 383
     - 391 (worst core_tree_1266/A 0.818 ns)
   * - pins over 0.5 ns of slew at tt
     - 15
     - 1

The count at ss did not fall, because finish's antenna diodes on the long nets come after any ECO pass, and setup was lost, so the pass stays out. The slew on those nets needs a repair that sees the diodes, or nets that need none.
