Both levels to GDS, first pass
==============================

Run: ``make gds-partition abstract-partition gds-top`` with the flow of commit
``b003a42`` (the top with the lockup-latch exception of ``dd2a921``), 4
threads and 8 for detailed routing. Figures are at the slow corner for setup
and the fast corner for hold, with the kit's extraction rules after routing.

Partition floorplan
-------------------

The lower chip-buffer pair blocks Metal1 to Metal4 across the partition, so
every vertical wire between the pins on the south edge and the upper half
passes it. Global route of the trial floorplan overflowed in the 40 um gap
between ``cb2`` and ``cb3`` and in the gaps beside them. The congestion map,
read in 50 x 100 um bins, had nothing outside the band of the lower pair.

.. list-table::
   :header-rows: 1

   * - lower pair
     - Metal2 share held back
     - overflow after global route (tracks over adjusted capacity)
     - setup at global route
   * - side by side at the centre (trial)
     - 0.65
     - 3,324
     - +0.579 ns
   * - against the west and east edges, level
     - 0.65
     - 2,137
     - +0.607 ns
   * - as above, cells kept out of the 237 um channel
     - 0.65
     - 871
     - +0.441 ns
   * - against the edges, ``cb3`` 235 um lower
     - 0.65
     - 352
     - +0.509 ns
   * - against the edges, ``cb3`` 329 um lower
     - 0.65
     - 386
     - +0.293 ns
   * - as above
     - 0.45
     - 9 (16 at 0.5, 38 at 0.55)
     - not timed

None of these was over the raw capacity. The channel blockage was dropped
once the pair was staggered. What is left sits on single gcells at the
macros' corners, where wires turning round a macro meet, and the router's
own estimate put every gcell at or under 100% of what detailed routing can
fill. The staggered pair leaves a 673 um wide column of free vertical tracks
beside each macro. The 329 um step was kept with Metal2 at 0.45, and later
0.4.

Top floorplan
-------------

With ``cs0`` and ``cs1`` at the centre of the strip, the top overflowed by
9,680 tracks already on its placement. A count of the nets that cross
vertical cut lines of the strip gave 227 at x = 1,200 um, 601 at 1,800, 639
at 2,300, 591 at 2,800 and 393 at 3,400. At the centre the macros leave only
Metal5 and two narrow bands for them, and they stood between the reassembler
(west of them) and the code table (east of them). Moved to the east end, on
the south edge with their halos touching, they leave the centre's full
height to the wires. The demodulator and MAC pins were moved west of them.
Overflow on the same placement fell to 68 tracks, and to 20 with the
partition's layer shares.

Results
-------

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS
     - hold WNS
     - overflow (tracks)
     - area of cells and macros, share of the core as the router counts it
   * - partition, placement (ideal clocks)
     - +0.22 ns
     - -0.52 ns
     -
     - 1.586 mm2, 69%
   * - partition, clock tree and repair
     - +0.847 ns
     - +0.100 ns
     -
     - 1.627 mm2, 71%
   * - partition, global route and repair
     - +0.149 ns
     - +0.100 ns
     - 3 on 3 gcell edges
     - 1.636 mm2, 72%
   * - partition, detailed route, extracted
     - +0.443 ns
     - +0.063 ns
     - 0 violations
     - 1.636 mm2
   * - top, clock tree and repair
     - +0.687 ns
     - +0.100 ns
     -
     -
   * - top, global route and repair
     - +0.667 ns
     - +0.100 ns
     - 38 on 38 gcell edges
     -
   * - top, detailed route, extracted
     - +0.755 ns
     - +0.070 ns
     - 0 violations
     -

The routed repair found nothing to mend at either level. Detailed routing
took 57 s for the partition and 12 s for the top, with no antenna violation
left. Without fill, the partition has 72,470 cells (1.237 mm2) and the top
14,981 (0.309 mm2), so the block has 304,861.

The first routed partition lost 0.56 ns of setup between global route and
extraction on one path whose flop drove a long net through an ``inv_1``
(``u_eq2.s0_a_data[9]``, 1.38 ns for the inverter). Estimates were then
taken from the kit's extraction rules in every stage, and global route got
a repair of its own with a 0.2 ns margin. The next route met setup with
0.44 ns to spare.

The top's first route missed setup by 0.55 ns and hold by 0.33 ns on the
scan path from a lockup latch on ``clk_mac`` to a flop on ``clk_fe``, which
the flow timed because it leaves ``scan_en`` free. Scan data passes a lockup
latch between clocks only while shifting, where all clocks run in phase, so
the flow now declares paths from the lockup latches false. The shift mode of
sign-off times them.

Not checked in this pass: hold at the slow corner after the partition's
repair was read, not repaired; the top's overflow of 38 tracks lies on the
columns of the TopMetal1 straps, whose via stacks to the rails take part of
the horizontal tracks.
