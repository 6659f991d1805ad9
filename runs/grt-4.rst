Global route run grt-4
======================

Run grt-4 is the global route stage (``flow/global_route.tcl`` of commit 2ba6c47, 10 threads) on the clock tree of place-5's placement after the scan clock balance of run sb-1. It is the first global route with place-5's scan stitching, a tie cell for every constant pin and the scan clock branches.

Figures from the stage's log::

   global route, 30 rounds of overflow removal   54 min   total overflow 186 (met1 3, met2 33, met3 100, met4 50)
   repair_design on the global routes             32 min   836 cells resized, 941 buffers in 1,080 nets
   repair_timing -setup                           61 min   2,775 endpoints at -2.089 ns to 2,358 at -0.999 ns
   repair_timing -hold                                     3,460 endpoints with hold misses at the start

For comparison, grt-3 (place-4's stitching, no scan clock branches) had a total overflow of 96 and its setup repair went from -3.37 ns (2,286 endpoints) to within the gate in about 270 iterations, with 391 hold endpoints.

The setup repair did not converge: after about 200 iterations it moved between -1.08 and -1.45 ns for some 2,200 more, always on the scheduler's slot search (``u_scheduler.g_link[*].g_group[*].group_state[*]``). On the placed database with placement parasitics that path starts at ``u_scheduler.i3_link_select[1]``, runs through seven buffers that spread the select over the link groups (2.6 ns at ss) and about twenty logic levels of the slot search, and ends at ``group_state`` 0.35 ns inside the period; on global routes it misses by about 1 ns. Sizing alone does not recover that, and the flow's gate before detailed routing is -0.54 ns, so the run was not routed.

The hold misses at the start of hold repair (3,460 endpoints, mostly scan paths into SCD pins such as ``u_local_egress.spare_beat[*]``) are many more than on the placed database with placement parasitics, where 7 endpoints miss after the clock tree stage's repair; the difference comes from the clock and data nets' global routes and was not traced further in this run.

Congestion: after repair_design's incremental reroute the congestion report lists 41 congested gcells (the gate allows 100), most of them between x = 800 and 1,800 um at y = 400 to 600 um, south of the calendar island; one of them carries a scan clock branch. The branches are not what limits this run.

What would change the next run: the slot search needs an RTL change. Replicating ``i3_link_select`` per link group is the small one, but flat synthesis merges equal registers (a four-copy test in Yosys kept one copy even with ``keep`` on the signal), so the copies would have to be held apart in synthesis. The larger one forms the link's group bits a stage earlier, at I2, with a correction for the set and the clears of the cycle in between, which takes the four-way select and its 2.6 ns buffer tree off the I3 path. Worked out from the RTL, not yet written or simulated: register ``group_bits[i2_link]`` at the I2 to I3 edge (256 flops); at I3 the bitmap that the search reads today is that register, OR the slot that the message ahead found when it is for the same link (it is then in I4, so ``i4_valid``, ``i4_link`` and ``i4_slot`` give it from registers), AND NOT the clears of the I2 cycle for that link (register ``clear_valid``, ``clear_link`` and ``clear_slot`` at the same edge). Clear before set, as in ``group_state``. The decodes come from registers, so the I3 path would start with two gate levels instead of the select's buffer tree and a four-way AND-OR. Cycle-exact equality with today's RTL is what the bench would have to show.

Hold before global route: on the balanced database with placement parasitics (a report of the flow constraints, both corners, after the clock tree stage's repair), 7 endpoints still miss hold, which that stage's repair left (``RSZ-0064``): four address pins of the route table SRAM (``u_router.u_route_table.u_macro/addr0[7]`` at -1.78 ns, and bits 8, 3 and 2), ``g_link[1].u_tx_framer.frame_last[2]`` (-0.44 ns), the aclk divider's scan successor ``u_regs.g_counter[17].count[10]/SCD`` (-0.29 ns) and ``g_link[1].u_tx_engine.state[0]`` (-0.03 ns).

End of the run: after the hold repair (54 hold buffers, worst hold -0.122 ns on ``g_link[1].u_tx_framer.frame_last[2]``) and the incremental reroute, 50 gcells were congested, within the gate's 100, so the stage went on to antenna repair. That inserted 4,499 diodes (the first run of antenna repair in this stage; grt-3 ran before the stage had it) and was still rerouting them 1 hour 24 minutes later, when the run was stopped by hand: its setup slack of about -1.0 ns would fail the gate in any case, and the session had to end. No database of the stage was written.
