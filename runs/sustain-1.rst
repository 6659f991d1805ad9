sustain-1: sustained full traffic at every rate setting
=======================================================

sustain-1 ran the testbench's sustained run (``+test=sustain``) on the RTL of commit 0875447, whose bench takes the link rates from ``+rates``. The bench binary came from a run of the sign-off's bench check on that commit (Verilator 5.046, the sign-off's build options), in which all twelve runs passed. Each run fills every RX slot of all four links, offers an s_axis message in every other core cycle, routes 16 of the 32 route entries to the four links with delays from 0 to 108, then resets TX link 1 five times under full load, and checks every group's alignment, every message and every latency against the testbench's bounds.

The runs with every link at R4 (LINK_RATE 1111) were added because the default setting (1001) puts each calendar's two links at different rates. With both links of a calendar at R4 and their frames aligned, the two engines request the calendar's port 1 in the same cycle at every slot, and the link that was granted last loses each meeting (specification, section Where requests meet). The run also covers a TX reset walk on link 1 beside a loaded link 0 at one rate.

.. list-table::
   :header-rows: 1

   * - LINK_RATE
     - Seed
     - Length
     - TX messages
     - Latencies checked
     - Latency less delay against THROUGH_DELAY (words)
     - Result
   * - 1111
     - 1
     - 4 ms
     - 192,418
     - 134,535
     - -11.75 to 29.90
     - pass
   * - 1111
     - 2
     - 4 ms
     - 192,690
     - 134,744
     - -11.33 to 30.40
     - pass
   * - 1111
     - 3
     - 4 ms
     - 191,992
     - 134,387
     - -11.22 to 30.00
     - pass
   * - 0000
     - 4
     - 4 ms
     - 133,692
     - 54,824
     - -10.04 to 30.84
     - pass
   * - 1111
     - 11
     - 20 ms
     - 913,757
     - 639,177
     - -11.12 to 28.02
     - pass
   * - 1111
     - 12
     - 20 ms
     - 914,269
     - 640,123
     - -11.59 to 31.29
     - pass
   * - 1111
     - 13
     - 20 ms
     - 913,680
     - 639,417
     - -11.33 to 30.47
     - pass
   * - 1001
     - 14
     - 20 ms
     - 780,396
     - 215,776
     - -11.58 to 31.14
     - pass
   * - 0110
     - 15
     - 20 ms
     - 780,776
     - 217,207
     - -11.33 to 31.76
     - pass
   * - 0011
     - 16
     - 20 ms
     - 781,242
     - 216,491
     - -11.35 to 31.31
     - pass

No run lost a message, broke a group or sent a latency outside the bounds. The least figure, 11.75 words below THROUGH_DELAY_R4 (41.25 words at delay 0 at R4), lies 0.42 words under the derived least of 41.67 words and 1.25 words above the interface specification's bound of 40 words. The bench sees only the ports, so it does not show which step gave that figure. The largest figures include the window, since messages that meet other traffic for their link may leave up to W - 1 slots later.

What the runs do not show: the bench sees only the ports, so a framer that waits for message data without draining its TX word FIFO far enough to move a latency is not counted. The sequence in which several consecutive calendar reads of one R4 link each wait two cycles (a lost meeting and a row hold), which would make the framer wait, was not constructed, and no run is known to have met it (design review, rows E1 and E2).
