Ingress regions: run place-12
=============================

place-12 placed place-10's scan database (the RTL of commit 0d66138) with the global placement stage of commit 705afdf changed as in ``runs/place-12-regions.patch``: two inclusive regions guide global placement and are removed before the stage writes its database, so that stitching, repair and detailed placement run as before. The regions are found from the macros' places:

- ``rx_framers``: east of the calendar island and above the south row (1,846.6 to 2,805.1 um in x, 550.7 to 2,007.4 um in y), holding each link's RX framer registers with every gate whose outputs reach only them (2,885 to 2,974 cells a link, 11,687 in all);
- ``ingress_arbiter``: the band south of the island, from the island's middle to the east edge (1,267.1 to 2,805.1 um in x, 550.7 to 764.6 um in y), holding the arbiter and its fan-in gates (1,039 cells).

The aim was the cause found in grt-8: an RX framer split across the island pays the detour round it on every path between its halves.

Result
------

The stages ran on 5 threads from global placement to the placement report::

   stage                      place-10       place-12
   global placement WNS       -0.47 ns       -10.27 ns (-6,609 ns total)
   detailed placement WNS     +0.29 ns       -2.17 ns (-886 ns, 876 endpoints)
   worst path                 slot search    g_link[2].u_rx_framer.word_count[1] to message[82]/DE

The placer kept every other cell out of the regions. Registers by module after detailed placement (mean x in um)::

   module                  place-10   place-12
   g_link[0].u_rx_port       2,623      1,598
   g_link[1].u_rx_port       2,622      1,384
   g_link[1].u_tx_framer     2,131      1,123
   g_link[3].u_tx_framer     2,181        697
   u_scheduler.g_link[0]     1,436        450
   g_link[0..3].u_tx_engine  1,663-1,888  654-797

The RX ports, whose pins are on the east edge, and the TX framers moved west of the island, and the scheduler to the west strip; the east region holds its own cells at a low density (18.9% of the east strip in use, against 48.9% in the west strip). The worst path now runs from the framer's word counter through 35 cells, 20 of them wire and repair buffers, to the message register's load enable.

Diagnosis and what follows
--------------------------

The global placer kept the cells outside the groups out of the regions, as it would for fences. A region therefore works only if it holds everything that belongs inside, which here is each link's RX port, TX port, TX framer and clock mux, the register file and the timing unit as well; that is a complete assignment of units to areas, not a guide for two units. place-11 (a region east of the island for the RX framers alone) failed the same way (-3.23 ns after global placement). The regions are not in the flow; the patch is kept with this record.

Setup on the global routes has now been attempted by the TX framer register (place-8), stronger net weights (place-9), the RX framer spare register (place-10) and by regions (place-11, place-12). None met it; the best routed figure stays route-3's, and the cause stands as found in grt-8: the calendar island and the macro rows block every signal layer, and global placement does not see that cost.
