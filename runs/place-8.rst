TX framer read-data register: runs place-8, grt-7 and place-9
=============================================================

place-8 and grt-7
-----------------

Run place-8 placed the RTL of commit 92ee74b, in which each TX framer registers its link's store read data before its queue (the change that the record of grt-5, section "What limits the global routes", calls for). The stages of commit 9107369 ran it from synthesis on 5 threads. A first synthesis without a load enable on the new register merged the four links' copies into one (152 flip-flops instead of 608), since their inputs were equal; with the enable, which loads only the link's own reads, synthesis kept four copies (608 more ``edfxtp_1``, cell area 2,654,359 um2 against 2,636,020).

Registers by module after detailed placement, against place-5 (the same script as in grt-5's record)::

   module                  place-5 mean x, x range (um)     place-8 mean x, x range (um)
   g_link[0].u_tx_framer    982   514 to 2,302              1,269   976 to 2,467
   g_link[1].u_tx_framer    970   507 to 2,319              1,915 1,433 to 2,370
   g_link[2].u_tx_framer    780   512 to 2,402              1,972 1,529 to 2,301
   g_link[3].u_tx_framer    503   258 to 2,329              1,771 1,397 to 2,309
   g_link[0..3].u_rx_framer 2,012 to 2,287                   705 to 786, each 107 to 2,689
   u_ingress_arbiter        1,010    66 to 2,007              462    49 to 1,061

The TX framers (their FIFO halves counted apart) now lie beside their FIFOs, each within about 900 um. The RX framers moved the other way: the ingress arbiter went west to the local ingress, and each RX framer's registers followed it across the die.

Timing after detailed placement (placement parasitics, ideal clocks, ss): core_clk +0.67 ns, every clock met. The worst core_clk paths are now the RX framers': ``g_link[1].u_rx_framer.word_count[0]`` at x = 1,943 um runs west to logic at x = 224 um, back east to 1,805 and west again to ``message[56]`` (DE) at 452 um, through nine ``buf_12`` wire buffers (+0.70 ns). The TX framers' paths are off the list.

grt-7 ran the clock tree, scan clock balance, the new hold stage at each corner alone, and the global route stage (commit 9107369 with the flow changes of 8932793) on place-8, on 5 and 7 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-5 (place-5)
     - grt-7 (place-8)
   * - core_clk after the clock tree stage's repair
     - -0.03 ns
     - -0.05 ns (15 endpoints)
   * - AXI4-Lite hold at ss before / after the hold stage
     - not run
     - -0.43 ns (28 endpoints) / +0.12 ns
   * - Total overflow after global route
     - 293
     - 121
   * - Wire demand
     - 952,103
     - 885,476
   * - repair_design
     - 23 min, 853 buffers
     - 15 min, 553 buffers, 672 cells resized
   * - Setup at the start of the setup repair
     - -3.31 ns, 2,981 endpoints
     - -2.11 ns, 1,021 endpoints

The setup repair took the worst slack from -2.11 to -1.42 ns in 220 iterations and then stalled on ``g_link[2].u_rx_framer.word_count[2]`` through iteration 705, never leaving its first endpoint; it was stopped there, about 15 minutes into the repair, so grt-7 wrote no database. The RX framer's stall took the arbiter's answer (``message_taken``) into the enable of every framer register and into its FIFO's read, so with the arbiter 1.5 mm west of the FIFO every cycle's control crossed the die and back.

place-9
-------

place-9 placed place-8's scan database with the global placement stage changed only to weight the worst nets up to four times, at five points of the overflow (``-timing_driven_net_weight_max 4 -timing_driven_net_reweight_overflow {79 64 49 29 21}``), against the placer's 1.9 times at two. The RX framers stayed west (mean x 678 to 747 um, the arbiter at 491 um), and core_clk met by only +0.26 ns after detailed placement, against +0.67 ns. Stronger net weights do not move the arbiter, so the change is not in the flow; its diff is not kept.
