sustain-2: sustained full traffic after the calendar meeting change
==================================================================

sustain-2 repeated the ten runs of sustain-1 with the same rate settings, seeds and lengths on commit 53f086d, in which a meeting at a calendar's read port goes to the link that lost the last meeting. The bench binary came from a run of the sign-off's bench check on that commit, in which all twelve runs passed.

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
     - 192,437
     - 134,535
     - -11.75 to 29.90
     - pass
   * - 1111
     - 2
     - 4 ms
     - 192,768
     - 134,799
     - -11.33 to 30.40
     - pass
   * - 1111
     - 3
     - 4 ms
     - 191,819
     - 134,253
     - -11.22 to 30.00
     - pass
   * - 0000
     - 4
     - 4 ms
     - 133,732
     - 54,836
     - -10.04 to 30.84
     - pass
   * - 1111
     - 11
     - 20 ms
     - 913,763
     - 639,170
     - -11.12 to 28.02
     - pass
   * - 1111
     - 12
     - 20 ms
     - 914,081
     - 639,989
     - -11.59 to 31.29
     - pass
   * - 1111
     - 13
     - 20 ms
     - 913,672
     - 639,413
     - -11.33 to 30.47
     - pass
   * - 1001
     - 14
     - 20 ms
     - 780,517
     - 215,819
     - -11.58 to 31.14
     - pass
   * - 0110
     - 15
     - 20 ms
     - 781,025
     - 217,289
     - -11.33 to 31.76
     - pass
   * - 0011
     - 16
     - 20 ms
     - 781,148
     - 216,465
     - -11.35 to 31.31
     - pass

Every run passes, and each range equals sustain-1's for the same setting and seed, while the message counts differ by up to a few hundred. The least, 11.75 words below THROUGH_DELAY_R4, did not move, so the runs' lowest latencies do not come from lost meetings at the calendar port. As in sustain-1, no run shows the sequence of consecutive two-cycle calendar waits that the change rules out, so these runs show that the change broke nothing, not that it mends a case that the bench meets.
