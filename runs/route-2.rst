Routed run route-2
==================

Run route-2 routed the repaired global route of grt-3 in detail, with the detailed route stage of commit f2296a4 on 10 threads, run by hand on that database because the global route stage of its own commit had stopped at the old rule of no overflow. The detailed router reached no violation in 25 minutes, and the total wire length is 6,712,505 um. Antennas had not been repaired on the global route, and 1,038 nets broke the rules. The stage's three rounds of antenna repair, each followed by a full detailed route of about 12 minutes, left 69, 14 and then 2 nets over (4,413, 762 and 214 diodes), with no router marker after any round. The stage ended at 08:03 with 2 antenna nets left. The database was not finished, timed again or judged.

Timing of the routed database before antenna repair, extracted with the nominal rules, both corners in one session::

   route2: clock           setup WNS  setup TNS  failing   hold WNS
   route2: aclk                0.150      0.000        0      -3.61
   route2: core_clk           -0.730    -53.370      480      -0.08
   route2: rx_clk0 .. rx_clk3  0.680 to 5.350      0        0.06 to 0.19
   route2: tx_clk0 .. tx_clk3  3.720 to 5.410      0        0.13 to 0.17

.. list-table:: route-1 and route-2 from the same placement
   :header-rows: 1

   * - Run
     - Global route
     - core_clk setup WNS (ns)
     - Failing endpoints
     - core_clk hold WNS (ns)
   * - route-1
     - grt-2, no repair
     - -4.19
     - 4,563
     - -2.03
   * - route-2
     - grt-3, repaired
     - -0.73
     - 480
     - -0.08

The aclk and forwarded-clock hold figures come from a session with both corners, where OpenSTA mixes a generated clock's latency between them; sign-off judges them one corner at a time. The worst slew is still on u_scheduler.u_calendar1.u_macro/din0[9] (14.2 ns): fourteen calendar data bits are constant, and synthesis drives every constant pin of the block from one of two tie cells. The detailed placement stage now gives each constant pin a tie cell of its own (repair_tie_fanout, 93 tie cells on place-5, setup unchanged at +0.59 ns), not yet in a routed run.

Not done: a fourth antenna round or a repair at the global route, the ECO stage, finishing and a sign-off run of this database.
