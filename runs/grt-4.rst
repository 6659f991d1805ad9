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

What would change the next run: the slot search needs an RTL change (the select replicated per link group, or the link's group bits formed a stage earlier with a bypass for the message ahead), and the congestion added by the twelve scan clock branches, which cross the die, should be read on this run's congestion report before the next global route.
