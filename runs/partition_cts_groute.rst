Partition clock tree and global route, first trial
==================================================

Run: ``make cts-partition groute-partition`` on the placed partition of the
trial placement (66,592 cells), 4 threads, about 55 s for the tree stage and
10 s for global route. Slow corner unless said otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - cell area (utilization), cells
   * - placement, ideal clocks
     - +0.35 ns
     - 0
     - -0.57 ns
     -
     - 1,565,117 um2 (68%), 66,592
   * - clock tree and repair
     - +0.738 ns
     - 0
     - +0.100 ns fast, +0.262 ns slow
     -
     - 1,599,342 um2 (70%), 69,615
   * - global route
     - +0.579 ns
     - 0
     - +0.281 ns
     - 3,324 tracks on 1,862 gcell edges over the adjusted capacity, none over the raw capacity
     - 1,599,342 um2, 69,615

The tree builder gives no macro an earlier clock of its own accord, so the
five macro clock pins are taken off the clock before the tree is built and
then joined to the ungated tree net whose slow-corner arrival is nearest to
0.5 ns ahead of the registers within 150 um. The leads came out at 0.49 to
0.52 ns at the slow corner and 0.20 to 0.23 ns at the fast one. ``clk_core``
has 1,830 buffers for 9,900 sinks and a register latency of 1.46 to 1.59 ns
at the slow corner; the fanout limit of 8 holds.

With no setup margin in repair, one path that was +0.712 ns after the tree
missed by 5 ps at global route::

   u_config.g_channel[0].eq_step_q -> u_eq0.g_tap[5].tap_re[6]
   26 gates, 791 ps of wire, 519 um apart but routed over 1,435 um

A repair margin of 0.4 ns gave +0.579 ns. The lasting fix is to keep the
step register beside its equalizer.

Congestion is highest in the 40 um channel between ``cb2`` and ``cb3``
(108% of what detailed routing can fill at the worst gcell), in the west gap
beside ``cb2`` and east of ``trk``. The lower pair blocks Metal1 to Metal4
across the partition, so every vertical wire passes these gaps. The next
floorplan change is to move ``cb2`` and ``cb3`` apart to the core's edges and
open the centre, which has to be weighed against the read path's 50 um rule
for the read data registers. Detailed routing was not started, and hold after
global route was read at the slow corner only.
