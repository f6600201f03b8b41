Spare cells and room to route
=============================

Release 1.2 adds spare cells to both levels and the revision ties to the top
(Floorplan, Spare cells). The question for this record was whether both
levels still route without global-route overflow with the spares in place,
on the placer's default seed and on two others, since an ECO reroutes in
whatever room the layout leaves and the top's upper band of the strip had
been within a track or two of its capacity in release 1.1.

Each level was built by ``make all``, the default seed in ``build`` and seeds
2 and 3 in ``build/seed2`` and ``build/seed3`` with ``PLACE_SEED`` set. The
partition and top of a seed build are that seed's own. The outlines are the
same in all three, since the floorplan does not depend on the seed. The
partitions come from commit ``5eda1a6`` (spares, ties and the outline
counting them), whose partition layout the release keeps. The tops come from
the release's top scripts, which add 4x output port buffers to ``5eda1a6``
(see Output buffers below).

The placement stage reported:

.. code-block:: none

   spares: 57 groups of 16 cells on a 7 x 13 grid (142.3 x 145.4 um), 11687 um2, 1.29% of 907049 um2 of cells
   spares: 20 groups of 16 cells on a 26 x 1 grid (159.7 x 296.2 um), 4101 um2, 1.27% of 323308 um2 of cells
   revision ties: 4 pairs beside their loads

Figures
-------

Overflow is the global router's total over the adjusted capacity, first
route and after the repair that follows it. The tightest area is the
router's own note on the gcell window that detailed routing would find
fullest, and the share of the die above 100% of that.

.. list-table::
   :header-rows: 1

   * - level, seed
     - overflow
     - router DRC
     - setup, routed
     - hold, routed
     - cells, fill aside
     - tightest area
   * - partition, 1
     - 0, 0
     - 0
     - +0.312 ns
     - +0.075 ns
     - 57,604
     - 117% at (763, 590) um, 1.3% of the die above 100%
   * - partition, 2
     - 0, 0
     - 0
     - +0.293 ns
     - +0.079 ns
     - 57,343
     - 114% at (792, 590) um, 0.9%
   * - partition, 3
     - 0, 0
     - 0
     - +0.331 ns
     - +0.082 ns
     - 56,480
     - 113% at (432, 518) um, 1.0%
   * - top, 1
     - 0, 0
     - 0
     - +0.905 ns
     - +0.100 ns
     - 17,703
     - 105% at (2592, 230) um, 0.1%
   * - top, 2
     - 0, 0
     - 0
     - +0.799 ns
     - +0.089 ns
     - 17,774
     - 102% at (2002, 274) um, 0.0%
   * - top, 3
     - 0, 0
     - 0
     - +0.893 ns
     - +0.097 ns
     - 17,756
     - 102% at (2578, 274) um, 0.0%

Both levels route without overflow on all three seeds, so the strip was left
as it was.

Trials at a 150 um pitch at the top
-----------------------------------

A top grid of 28 places 148.3 um apart gives 22 groups (4,511 um2, 1.39%).
Built on the same commit otherwise, it overflowed global routing by 3 tracks
on the default seed (Metal3 1, Metal5 2), at (1123, 310) um, in the gcell row
that ``u_part2``'s foot cuts, where the buses to its pins run along the
partition's edge band between its own wires. Raising the band above the
memory row from 90 to 100 um (``strip_band``, die 9.264 mm2) cleared the
default seed but gave 6 tracks on seed 2, in the same row under the
partitions' feet. Taking the horizontal capacity out of that row by a region
adjustment changed nothing that the router reported. The overflow in these
trials is 1 to 6 tracks over the adjusted capacity with free raw tracks in
every case, so it is the top's known margin rather than the spares. The
release keeps the 160 um pitch, which routed without overflow on all three
seeds, and the 90 um band.

.. list-table::
   :header-rows: 1

   * - top grid, band
     - seed 1
     - seed 2
     - seed 3
   * - 26 places, 159.7 um, 90 um (release)
     - 0
     - 0
     - 0
   * - 28 places, 148.3 um, 90 um
     - 3
     - 0 or 1
     - 0
   * - 28 places, 148.3 um, 100 um
     - 0
     - 6
     - not run

The seed 2 and 3 figures of the 148.3 um rows were taken with one of two
region adjustments in place (a thin region along each partition's foot, then
its 20 um edge band), which left the default seed at 3 tracks either way. The top's tightest window is still the upper band of the strip,
between ``u_part2`` and ``u_part1`` where the result buses meet, at 102 to
104% of what detailed routing can fill there. The spare row runs at the
strip's mid-height, below that band. The partition's tightest windows lie
east of ``cb2`` and ``cb3``, where the vertical wires pass the lower pair.

Against release 1.1 (``932da70``), the partition's routed setup fell from
+0.399 to +0.312 ns on the default seed, with the die 18.9 um taller and
the spare groups standing among the lanes. It stays above the routed repair's
margin of 0.25 ns, so no repair round ran. The partition's cells, spares
aside, rose from 56,173 to 56,692.

Output buffers
--------------

The first whole sign-off of the top with spares failed ``electrical`` on 16
output port buffers over their 300 fF limit, the worst ``output224/X`` at
372.6 fF at the slow corner, driving ``mac_out_data[27]``:

.. code-block:: none

   fail capacitance/func/slow_1p08V_125C: 16 pins over; worst output224/X 372.6 fF (at most 300), output228/X 353.4 fF (at most 300)

The placer takes the mac link to the centre of the strip (28 of its 867
named cells lie in the east region that the floorplan gives it), and the
port buffers of ``mac_out_data`` followed their drivers to x = 1,066 to
1,141 um, up to 2.1 mm west of their pins. ``buffer_ports`` had given them
its smallest buffer, ``sg13g2_buf_1``, and the port buffers are dont_touch, so
no repair sized them. The top now buffers its outputs with ``sg13g2_buf_4``
(1.2 pF limit) and its inputs as before. The table above is from that
layout. Release 1.1 had the same placement of the mac link with its worst
such wire about 1.1 mm long, under the limit.

Not measured: the detailed routing of an ECO on seeds 2 and 3. The rehearsal
(:doc:`eco_rehearsal`) ran on the default seed only.
