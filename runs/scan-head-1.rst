Falling-edge flops behind a lockup latch: run scan-head-1
=========================================================

In scan_shift every clock root passes scan_clk (40 ns), and each scan_in port is timed with an input delay of 16 ns, 40% of the period. The only falling-edge flops of the block are the eight enable registers of the TX clock muxes (``fast_enable`` on the txref_r4 tree and ``slow_enable`` on the txref_r2 tree, four each). The stitching put them first in chain 0, so scan_in[0] was sampled on the falling edge at 20 ns. That left the port path 4 ns, less 1.2 ns of uncertainty and the flop's setup, and sign-off run signoff-8 found -0.393 ns at ss on ``scan_in[0]`` into ``g_link[0].u_tx_clock_mux.slow_enable``. Moving scan_in[0] next to the muxes had not been enough.

Cause and fix
-------------

The falling-edge flops came first so that no bit would be lost in shift. A falling-edge flop right behind a rising-edge flop samples that flop's new bit half a period after it is launched, and both then hold the same bit. A lockup latch between the two (``dlxtn``, transparent while the clock is low) removes the problem. It opens on the falling edge at which the next flop samples, so that flop still takes the bit of the cycle before.

``flow/scan_stitch.tcl`` now starts with the trees that have falling-edge flops, the first with its rising-edge flops ahead of its falling-edge ones and the next the other way round. Chain 0 reads:

.. list-table::
   :header-rows: 1

   * - Part
     - Tree and edge
     - Flops
     - Lockup latch after it
   * - clock mux synchronizers and the txref_r2 reset synchronizer
     - txref_r2, rising
     - 18
     - ``scan_lockup_0_0`` (``dlxtn``)
   * - ``slow_enable``
     - txref_r2, falling
     - 4
     - ``scan_lockup_0_1`` (``dlxtp``)
   * - ``fast_enable``
     - txref_r4, falling
     - 4
     - ``scan_lockup_0_2`` (``dlxtp``)
   * - clock mux synchronizers and the txref_r4 reset synchronizer
     - txref_r4, rising
     - 18
     - ``scan_lockup_0_3`` (``dlxtn``)
   * - part of link 0 RX, then core_clk, as before
     - rx_clk0 and core_clk, rising
     - 1,910
     - ``scan_lockup_0_4`` (``dlxtn``) between the two

scan_in[0] now reaches the first stage of ``g_link[0].u_tx_clock_mux.u_slow_other_sync`` and is sampled on the rising edge, a whole period after launch. Both changes of edge stay on one tree, where a latch that opens on the capture edge has the same hold check as any two flops of the tree. The crossing from fast_enable to the rising-edge flops of link 0 (a ``dlxtp`` on txref_r4 that opened on the rising edge at which rx_clk0 samples) is gone. The stage stops with an error if a chain would start on a falling-edge flop.

The eight chains keep 1,952 to 1,955 flops and 20 lockup latches, and each still ends in core_clk. Besides the two changes of edge, three pairs of trees now meet at a latch that did not before: txref_r4 into rx_clk0 (chain 0), and, since the cuts between chains moved by 36 flops, link 0 TX into core_clk (chain 1) and aclk into core_clk (chain 7).

Results
-------

The stage ran on the global placement of the last build (``3_3_place_gp.odb``) in a scratch build folder on 4 threads, once as committed and once as it was, which gave the last build's chains again. Detailed placement, the clock tree and the scan clock balance of the new stitch were run on 3 threads with the scripts of commit 9743d59, which are those of the last build. The clock tree stage of commit 582879b, with its own core_clk tree, and that commit's floorplan were not run with the new stitch. The before figures at the scan clock balance come from the last build's own database. The flow pins 8 threads, so a full build can differ slightly. Timing is in scan_shift, with placement parasitics, on the stitched database with ideal clocks and on the scan clock balance database (``4_2_scan_balance.odb``) with propagated clocks. Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Check
     - before
     - after
   * - scan_in[0] setup at ss, stitched, ideal clocks
     - 1.474
     - 21.507
   * - scan_in[0] setup at ss, scan clock balance
     - 0.594
     - 20.826
   * - scan_in[0] hold at ff, scan clock balance
     - 20.057
     - 0.061
   * - scan_shift setup WNS, scan clock balance
     - 0.594 (scan_in[0])
     - 12.700
   * - scan_shift hold WNS, scan clock balance (repaired later in the flow)
     - -0.645
     - -0.619
   * - flow constraints after the clock tree, core_clk setup and hold WNS
     - 0.02, 0.03
     - 0.03, 0.04

The new port path at the scan clock balance::

   Startpoint: scan_in[0] (input port clocked by scan_clk)
   Endpoint: g_link[0].u_tx_clock_mux.u_slow_other_sync.first_stage$_DFF_PN0_
                             7.607    7.607   clock network delay (propagated)
                            16.000   23.607 v input external delay
                             7.142   47.142   clock network delay (propagated)
                            -1.200   45.942   clock uncertainty
                            -0.827   45.115   library setup time
                                     20.826   slack (MET)

The latch pairs that the change made, at the scan clock balance. The D columns time the path from the flop before the latch, and the Q columns the path from the latch to the flop after it.

.. list-table::
   :header-rows: 1

   * - Latch
     - From, to
     - D setup ss
     - D hold ss, ff
     - Q setup ss
     - Q hold ss, ff
   * - ``scan_lockup_0_0``
     - ``u_txref_r2_reset.stages[1]``, ``g_link[0].u_tx_clock_mux.slow_enable``
     - 17.857
     - 0.840, 0.228
     - 37.322
     - 0.970, 0.250
   * - ``scan_lockup_0_2``
     - ``g_link[3].u_tx_clock_mux.fast_enable``, ``g_link[1].u_tx_clock_mux.u_fast_select_sync.first_stage``
     - 18.111
     - 0.714, 0.194
     - 37.380
     - 1.000, 0.268
   * - ``scan_lockup_0_3``
     - ``g_link[2].u_tx_clock_mux.u_fast_select_sync.sync_out``, ``g_link[0].u_rx_reset.stages[0]``
     - 17.864
     - 0.875, 0.242
     - 16.113
     - 20.620, 20.064
   * - ``scan_lockup_1_6``
     - ``g_link[0].u_tx_port.tx_data[25]``, ``u_scheduler.g_link[3].g_group[15].group_state[8]``
     - 17.123
     - 1.119, 0.301
     - 15.044
     - 21.464, 20.472
   * - ``scan_lockup_7_19``
     - ``u_aclk_reset.stages[1]``, ``u_local_egress.spare_beat[139]``
     - 17.932
     - 0.866, 0.238
     - 14.543
     - 22.150, 20.648

With ideal clocks on the stitched database the two same-tree pairs have 0.213 and 0.262 ns (``scan_lockup_0_0``) and 0.186 and 0.254 ns (``scan_lockup_0_2``) of hold at ff, so the built trees cost them less than 15 ps.

The scan shift simulation passes on the stitched database::

   scan_shift_sim: chain 0: 1954 flops, 5 lockup latches, 1955 shift cycles
   scan_shift_sim: chain 0: pattern out after 1955 cycles, as traced
   scan_shift_sim: PASS all 8 chains

Chain 0 takes 1,955 shift cycles, as before: one per flop and one for the ``dlxtp`` ahead of the rising-edge txref_r4 flops. Each of the eight falling-edge flops therefore holds a bit of its own. The floorplan check passes on the stitched and on the detailed placement database (``check: pass 8 chains of 1952 to 1955 flops``) and still rejects its three bad cases there. The scan shift simulation still rejects its cut chain 5 on the stitched database.

Not checked
-----------

- Routing, the ECO passes and a sign-off run of the new stitch were not run, so the routed scan_in[0] slack is not known. Neither was a build on the floorplan and clock tree of commit 582879b.
- scan_in[0] now has the same-edge hold check of the other seven scan inputs. At the scan clock balance it has 0.061 ns at ff, the least of the eight (0.33 to 0.76 ns), and it is left to the scan_shift hold pass after routing.
- The aclk into core_clk latch pair of chain 7 is a timed path in the flow constraints, where aclk is core_clk divided by two. Only the clock tree stage's summary above covers it.
- With an odd number of trees that have falling-edge flops, the last of them would again hand over to a rising-edge flop of another tree through a ``dlxtp``. The block has two.
- The flow notes, section Scan, still describe the falling-edge flops at the head of chain 0.
