Clock tree trials cts-2
=======================

Run cts-2 tried three changes to the core_clk tree on the placement of run place-3 (commit 271aca0), each built from the same database with the clock tree stage cut short after its latency table, on 4 threads. The aim was the specification's 3.5 ns insertion and 0.5 ns skew at the slow corner, which run cts-1 missed at 6.72 ns and 0.95 ns.

In cts-1 the path to an ungated register was, at the slow corner, 0.35 ns in the root test mux, 0.60 ns in the buffer that drives the 1 mm net from the south-edge pin to the centre of the core, 1.9 ns in nine delay buffers, and 3.6 ns in eight levels of clkbuf_16. Five of the delay buffers were the tree builder's, which balances the register tree against the tree of the 99 clock gates; the other three were the stage's own, which brings every group up to the latest clock gate group.

.. list-table:: core_clk at the slow corner, placement parasitics
   :header-rows: 1

   * - Trial
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - cts-1 as built (stock tree, gated groups brought up to the latest)
     - 5.768
     - 6.245
     - 6.721
     - 0.953
   * - a: tree built with no insertion delay balancing, clkbuf_16 and clkbuf_8, clusters of 30 within 80 um
     - 3.749
     - 4.628
     - 7.446
     - 3.697
   * - b: as a, each clock gate moved to the tree net within 400 um whose arrival fits its subtree, early groups delayed
     - 3.788
     - 4.597
     - 5.418
     - 1.630
   * - c: as a, late gates moved one level up, then every leaf delayed to the 98th percentile (about 6,600 clkbuf_2)
     - 5.654
     - 5.943
     - 7.249
     - 1.595

Without the insertion delay balancing the ungated registers arrive at 3.75 to 4.87 ns, so the stock tree alone already has about 1.1 ns of skew among them at the slow corner, mostly from unequal leaf loads. The 16-register bitmap groups hang below leaf nets, and their gate and own subtree add about 0.85 ns on top of a full register path. Moving gates to upper tree nets (trial b) loaded those nets and slowed whole branches. Leaf balancing (trial c) needed thousands of buffers, because the late gated groups set the target and the delay of a clkbuf_2 ahead of a leaf buffer was well under the 0.3 ns assumed.

None of the trials beat cts-1 on skew, so the flow keeps the cts-1 method. The insertion delay and skew targets stay open in the pending list. A tree that meets them needs the gated groups placed at their own level of a designed tree, with the leaves' loads equalized when the tree is built, and has not been tried.

Not done: timing repair and hold on the trial trees, since none was kept.
