Global-route overflow
=====================

Global routing must leave no overflow against the adjusted capacity before
detailed routing. Both levels routed in detail without a violation in every
run below, and the router reported free raw tracks on every overflowing
gcell edge, so none of the overflow is over the raw capacity.

Cause
-----

In both levels the overflow gathered in the columns of the TopMetal1 supply
straps. Each Metal1 rail joined each strap through a via stack as wide as
the strap (4 um) at every row, so the landings on Metal2 to Metal5 took
about 4 um of tracks in each strap's column. In the partition these columns
lie in the passage west of ``cb3``, where the wires from the pins to the
upper half pass the lower pair (vertical congestion at x = 590 and 640 um).
At the top they cross the strip's east-west buses between 2,200 and 2,900 um
(horizontal, on Metal3):

::

   violation type: Vertical congestion
        comment: capacity:15 usage:18 congestion:3
        bbox = (640.8000, 842.4000) - (648.0000, 849.6000) on Layer -

Fix
---

Each rail's via stack is now one cut wide (``add_pdn_connect -max_columns``,
``rail_via_columns``). The top's Metal3 keeps 0.3 of its tracks for pin
access in place of 0.4, since the strip's cells stand at half density. A
trial that thinned the partition's placement to 40% beside the lower pair's
inner edges made it worse (93 tracks after repair) and was taken back, as was
an earlier trial with blockages at every memory corner.

.. list-table::
   :header-rows: 1

   * - level, layout
     - overflow after global routing and repair
   * - partition, stacks as wide as the strap
     - 37 tracks
   * - partition, stacks one cut wide
     - 6 tracks
   * - partition, stacks one cut wide, tree built to 0.10 ns (closure build)
     - 21 tracks on 19 gcell edges, beside ``cb3``'s west edge and corners
   * - top, stacks as wide as the strap
     - 85 tracks
   * - top, stacks one cut wide
     - 23 tracks
   * - top, Metal3 at 0.3
     - 9 tracks
   * - top, Metal3 at 0.3, tree built to 0.10 ns with bounded clusters (closure build)
     - 11 tracks

What is left
------------

The overflow is not zero. In the partition it moves with the clock tree: the
same netlist and floorplan left 6 tracks with the tree built to 0.15 ns and
21 with the tree built to 0.10 ns, most of them one track over, at
``cb3``'s west edge and corners, where the wires to its pins turn. At the top
the 11 tracks stand beside the straps in the strip's centre. The item stays
open with these figures.
