Clock leaf buffers in the ECO: run eco-split
============================================

signoff-3 read up to 1,102 ps of slew at tt on register clock pins (256 of 15,648 over 150 ps). The worst sit on leaf nets that the tree builder stretched over the die: ``clknet_4_6_0_u_store.capture_clock`` drives 22 capture registers from a ``clkbuf_16`` at (1,018, 811) um to sinks as far as (262, 1,488) um, across the calendar island. On route-3's final database 368 clock nets had sinks more than 150 um from their driver (246 with a half-perimeter over 300 um).

Run eco-split added a step to the functional ECO pass (``runs/eco-clock-split.patch``, on commit a2a01f2): every clock sink more than 150 um from its driver went to a ``clkbuf_8`` for each 150 um square, placed at the centre of its sinks, before the pass's repairs. On route-3's final database, with placement estimates for the changed nets, this took the worst register clock-pin slew at ss from 1.26 to 0.45 ns and the pins over 0.25 ns from 252 to 69; 100 um squares (1,023 buffers) gave 67, so 150 um was used.

In the pass itself (5_2_route.odb of route-4, 7 threads) the step inserted 598 buffers on 368 nets, and the reroute of 10,581 nets converged to 0 markers in the pass's second attempt (the first stopped on the DRT-1231 pin of route-4). Timing on the pass's own extraction after it, against route-4's pass without the step::

   figure                     route-4 ECO     eco-split
   core_clk setup             -0.83 ns        -1.12 ns
   core_clk TNS               -11.5 ns        -222.7 ns
   failing endpoints          70              1,034
   aclk setup                 +0.10 ns        -0.87 ns
   hold buffers               25              373

The buffers delay only the far sinks of each net, so they move launch and capture clocks apart by about a buffer's delay on thousands of paths, which the setup and hold repairs did not win back. The run was stopped after the functional pass; the step is not in the flow. A fix for clock-pin slew has to keep the tree balanced, for example by buffering every sink of a stretched net alike, or by limiting the leaf clusters' diameter when the tree is built.
