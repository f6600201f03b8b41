Trial placement of both levels
==============================

First attempt, on the plan's outline
------------------------------------

Run: the flow before commit ``34ae3c8``, with the plan's outline. The
partition, synthesized at 12 lanes (62,260 cells, 10,136 registers,
0.998 mm2 of cells) and with its flip-flops swapped for scan flip-flops, did
not fit the plan's 910 x 1,460 um outline. Global placement stopped with::

   [ERROR GPL-0301] Utilization 134.487 % exceeds 100% in region top-level.

Cause: the plan sized the partition for 0.52 mm2 of cells. Scan adds
14.5 um2 to each of the 10,136 flip-flops, so the partition holds 1.145 mm2
of cells with scan, which needs 1.85 mm2 of placeable area at the starting
utilization of 62%.

Fix: the outline is sized from the measured area. With the five macros and
their halos (0.461 mm2) a partition needs 2.31 mm2. At a die of about 2:1 with
the south edge long, that gives partitions of 1,100.16 x 2,105.46 um, 40.32 um
channels (so that the partitions repeat every 12 pitches of the TopMetal1
straps), and a die of 4,540.8 x 2,400.3 um (10.9 mm2, 1.89:1). The pairs keep
their 40 um gap and sit at the centre of the partition's width, the lower pair
428 um below the upper one to leave room for the lanes, writer and
distribution, and ``trk`` at the south edge. At the top, ``cs0`` and ``cs1``
stay at the centre of the strip.

Second attempt, on the resized outline
--------------------------------------

Run: ``make all`` at commit ``34ae3c8``, 4 threads, 62 s from synthesis to
the partition's views and the placed top. Timing is at the slow corner with
ideal clocks, 5% derate and the specification's uncertainty, from the
placement's own wire estimate.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization at placement
     - setup WNS
     - TNS
     - hold WNS (before the tree and repair)
   * - ``dsb_partition``
     - 66,587 and 5 macros
     - 61.7%
     - +0.35 ns
     - 0
     - -0.57 ns
   * - ``dsb_top``
     - 15,663 and 6 macros
     -
     - +0.50 ns
     - 0
     - -0.20 ns

The block as placed holds 4 x 66,587 + 15,663 = 281,911 cells. Both levels
meet setup at placement, so no RTL change was needed for timing. The floorplan
check passes on both levels. The strip's centre and east regions are not
fenced, since synthesis leaves most gates unnamed and a fence would shut them
out; 494 of 2,065 named cells of the centre's modules and 689 of 859 of the
east's lie inside their region. ``signoff run --early`` gives PARTIAL with
lock, sdc, constrained and exceptions passing on both placed DEFs.

Not run: clock tree, routing, hold repair, scan stitching. Hold is therefore
not judged here.
