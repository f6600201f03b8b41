Global-route overflow
=====================

Global routing must leave no overflow against the adjusted capacity before
detailed routing. Both levels routed in detail without a violation, so none
of the overflow below is over the raw capacity.

Partition
---------

With the derived outline the partition ended global routing with 6 tracks
over, 5 of them on Metal2 and 1 on Metal4, every one vertical and at a corner
of the lower pair: ``cb3``'s south-west corner (633 to 677, 907 to 921 um),
its east corners at the core edge (1,087 um, at 914 and 1,101 um) and
``cb2``'s north-east corner (446, 1,432 to 1,447 um).

::

   Metal2          303348        101347           33.41%             0 /  1 /  5
   Metal4          440144        169779           38.57%             0 /  1 /  1
   GRT-9011 Tightest area (604.8, 979.2) (633.6, 1008.0) um: 116% ...

The vertical wires that pass the lower pair turn round its corners, where
cells stand packed against the halos. A trial with partial placement
blockages (40% density) over 80 um squares at every memory corner made it
worse, 13 tracks (Metal2 9, Metal3 2, Metal4 2), and was taken back. The
item stays open.

Top
---

The top ended with 32 tracks over (29 before the outline was derived), 25 of
them on Metal3, horizontal. Nearly every overflowing gcell lies within one
gcell of a TopMetal1 strap, in the strip between 2,200 and 2,800 um and up
to the partitions' halos (y 240 to 281 um). The rails join the TopMetal1
straps through via stacks at every row, and their landings take Metal3
tracks in the strap's column, where the strip's east-west buses and the
partitions' pin wires cross. No fix was tried.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - partition
     - 2 tracks (Metal2)
     - 6 tracks (Metal2 5, Metal4 1), not fixed
   * - top
     - 29 tracks
     - 32 tracks (Metal3 25, Metal5 3, Metal2 4), not fixed
