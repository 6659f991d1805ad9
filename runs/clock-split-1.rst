Balanced clock leaf split: run clock-split-1
============================================

signoff-5 found 284 of 15,648 register clock pins over the 150 ps slew limit at tt, on clock nets that the tree builder stretched over the die. Run eco-split had buffered only the far sinks of each long net, which set launch and capture clocks a buffer's delay apart and made setup far worse (``runs/eco-clock-split.rst``). clock-split-1 buffers every sink of a stretched net alike, so that the sinks of one net stay balanced against each other.

The step (``runs/clock-split-1.patch``, an ECO pass with ``ECO_REPAIR=clock_split`` on ``eco.tcl`` of commit 78d83f3) takes every clock net with a load pin over 0.2 ns of slew at ss on the sign-off's parasitics, which is about 140 ps at tt, groups all its loads (antenna diodes aside) by 150 um squares, and drives each group from a new ``clkbuf_8`` (``clkbuf_16`` above 12 loads) at the group's centre with ``insert_buffer``. It then repairs hold with the pass's 0.03 ns margin, legalizes with the unchanged cells held, and routes the touched nets. It ran on the output of run eco-el-1 (route-5's electrical pass database) with the sign-off's parasitics of that database, in a scratch folder, on 4 threads::

   eco: clock split, 197 nets, 585 buffers
   [INFO RSZ-0046] Found 376 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 347 hold buffers.
   eco: clock_split, 4632 nets to route again

One net stayed shorted into a calendar SRAM after the pass's two rounds. ``signoff run --only slack,clocks,electrical -D odb=...`` then judged the result against eco-el-1's database:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - eco-el-1
     - clock-split-1
   * - clocks check
     - clock-pin slew 0.64 ns at tt on ``u_regs`` clock nets
     - every item passes (69 of 70; the 70th is the pending row, under which nothing failed)
   * - setup at ss, func_r4 and func_r2
     - -1.032 ns, 947 endpoints, -189.6 ns
     - -1.006 ns, 505 endpoints, -121.3 ns
   * - hold, func_r4 and func_r2
     - met (+0.021 ns)
     - -0.085 ns at tt, -0.072 ns at ff, on AXI4-Lite inputs into ``u_regs`` (13 endpoints at ff)
   * - recovery at ss
     - met
     - -0.55 ns, ``u_core_reset.stages[1]`` to the aclk divider's register
   * - scan_shift
     - met
     - hold -0.16 ns at ff (89 endpoints), setup -0.12 ns on scan_in[0]
   * - slew at ss, pins over 0.5 ns
     - 256
     - 196
   * - capacitance at ss, pins over
     - 1
     - 3 (SRAM data outputs, worst 32.88 fF against 27.56 fF)

The split meets the clock-pin slew limit and halves the setup misses. Most of its new misses come from running it last, after the passes that repair them: the hold repair here ran with both corners loaded, which leaves out the AXI4-Lite inputs (the electrical pass's port check covers them), and no scan_shift pass followed it. The recovery miss was not traced: neither the aclk divider register's clock net (the core_clk root mux output) nor the synchronizer's leaf net was split, so either a split net above that leaf or one of the 347 hold buffers on the reset path moved it. The step belongs in the functional pass ahead of its repairs, so that the scan and electrical passes follow it. It is not in the flow yet, and no layout has been built with it.
