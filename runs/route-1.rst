Routed run route-1
==================

Run route-1 is the first routed layout of raton_rp3 and the one that the first full sign-off run judged. It took the global route of grt-2 (placement place-4, clock tree cts-3a, scripts of commit d8eb7d9, with no repair after the global route) and routed it in detail with the detailed route stage of commit f2296a4, on 10 threads. The finishing stage, the GDS stream and the picture ran by hand with the commands of that commit's stages, because this database does not come from the stage chain that make follows. The global route still had 106 overflowing edges. The detailed router reached no violation after 12 iterations in 25 minutes::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 52735.
   [INFO DRT-0199]   Number of violations = 20066.
   [INFO DRT-0199]   Number of violations = 17142.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Total wire length is 6,584,870 um. Antennas had not been repaired on the global route, because that stage repaired them only without overflow, and 1,034 nets (1,388 pins) break the antenna rules. The first antenna repair on the routed database stopped with GRT-0183, the heap underflow on a clock net with a non-default rule, and lost the routed database, so the stage now writes the routed database first and takes the rules off the clock nets before the repair. The second attempt inserted 4,797 diodes and started a full second detailed route, which was stopped after 16 minutes to leave the machine to the sign-off run. The database judged here is therefore the one before antenna repair.

The timing ECO stage was not run on this database: with more than 4,500 failing endpoints its setup repair would take hours. The finishing stage filled the rows, wrote the views and extracted the parasitics with the nominal rules. Its timing, both corners in one session::

   final: clock           setup WNS  setup TNS  failing   hold WNS
   final: aclk                0.500      0.000        0      -5.48
   final: core_clk           -4.190  -4930.540     4563      -2.03
   final: rx_clk0 .. rx_clk3  0.750 to 5.370     0        0.06 to 0.19
   final: tx_clk0 .. tx_clk3  3.620 to 5.440     0        0.13 to 0.17

The core_clk setup misses are the detours of grt-2, which had no repair after the global route, and the hold miss of -2.03 ns is the aclk divider's scan path of cts-3a. Both were fixed in the scripts before this run ended (runs grt-2 and grt-3), but not in this database. Cell area with the macros is 3,103,371 um2, 57% of the core.

.. image:: route-1.png

The hand-off views of route-1 were built by the hand-off stage (`flow/handoff.tcl`, one session per mode and corner, 65 s each): the abstract LEF (126 kB), the netlist, the SPEF and the GDS, and a Liberty timing model and an SDC for each of func_r4, func_r2 and scan_shift at the slow and fast corners. The models rest on the finishing stage's SPEF, extracted once with the nominal rules, and on the SRAMs' typical views, so their delays are estimates. The timing models carry this layout's misses; they are not views of a signed-off block.
