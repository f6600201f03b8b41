Derived floorplan
=================

The floorplan stage now derives the partition's outline from the synthesized
netlist, the scan swap factor, the starting utilization and the five macros
with their halos, and places the macros and pins by rules relative to the
outline (see the floorplan chapter of the documents, section Sizes). The top's
die follows from four partitions in a row and the strip. This record gives
the outlines that were taken through the flow, first on the RTL of the area
rework (``899fb7f``) and then on the RTL with the narrower equalizer words
(``146234d``), and what decided the one that stands.

Overflow is the global router's count of tracks over the adjusted capacity
after its first pass and after the repair at global route. Skew is the spread
of the ``clk_core`` register clock arrivals on the routed, extracted
partition (``make layout-figures-partition``), and utilization is the routed
standard-cell area over the core less macros and halos.

.. list-table::
   :header-rows: 1

   * - RTL
     - utilization target, aspect
     - partition (um)
     - die (mm2)
     - overflow
     - setup at global route, routed
     - routed utilization
     - skew slow, fast
   * - rework
     - by hand (previous build)
     - 1,100.64 x 1,916.46
     - 10.04
     - 3, 6
     - +0.110, +0.058 ns
     - 65.1%
     - 0.162, 0.100 ns
   * - rework
     - 0.62, 1.9
     - 1,005.60 x 1,973.16
     - 9.44
     - 297 (first pass)
     - -0.825, +0.009 ns
     - 70.1%
     - 0.365, 0.294 ns
   * - rework
     - 0.60, 1.9
     - 1,005.60 x 2,022.30
     -
     - 155 (first pass)
     - -0.519, +0.067 ns
     - 68.1%
     - 0.342, 0.219 ns
   * - rework
     - 0.57, 1.9
     - 1,005.60 x 2,105.46
     -
     - 186, 161
     - -0.355, +0.103 ns
     - 64.8%
     - 0.179, 0.151 ns
   * - narrower words
     - 0.60, 1.7
     - 1,100.64 x 1,757.70
     -
     - 53, 35
     - -0.276, +0.076 ns
     -
     -
   * - narrower words
     - 0.57, 1.7
     - 1,100.64 x 1,829.52
     - 9.65
     - 32, 37
     - +0.313, +0.290 ns
     - 63.9%
     - 0.165, 0.116 ns

At the 62% that the plan asks for, the narrow outline (eleven strap pitches
at an aspect of 1.9) left 297 tracks of overflow, a setup miss of 0.825 ns at
global route from detoured nets, a routed utilization over the 70% bound and
a clock spread of 0.365 ns. Lower targets on the same width made the
partition taller but left the overflow, which sat in a column beside the
lower pair. Twelve pitches (aspect 1.7) give the staggered lower pair the
room of the hand-made outline, and 57% keeps the routed utilization near 64%
with setup met by 0.29 ns.

Overflow beside the lower macros
--------------------------------

On the twelve-pitch outline the overflow stood in two columns, x = 590 and
x = 640 um, from y = 780 to 1,050 um, west of ``cb3``:

::

   violation type: Vertical congestion
        comment: capacity:15 usage:18 congestion:3
        bbox = (640.8000, 842.4000) - (648.0000, 849.6000) on Layer -

Those are the columns of the VDD and VSS TopMetal1 straps (20 + 6 x 95.04
and 67.5 + 6 x 95.04 um). Each rail joined each strap through a via stack as
wide as the strap, at every row, so every Metal2 to Metal5 landing took about
4 um of vertical tracks in a column where the wires from the pins to the
upper half pass the lower pair. A trial that thinned the placement beside
the lower pair's inner edges to 40% density did not help (23 tracks after
the first pass, 93 after repair) and was taken back. With the rail stacks
one cut wide (``rail_via_columns``), the same netlist left 24 tracks after
the first pass and 6 after repair, each one track over at a scattered gcell;
with two cuts, 15 and 5. One cut was kept, since its run also met timing by
more (+0.282 ns at global route, +0.263 ns routed, hold +0.037 ns).

What is left
------------

Six tracks of overflow stand in the partition, one each at six gcell edges,
and detailed routing is clean. The top's overflow after the same change is
given in the record of the closure build.
