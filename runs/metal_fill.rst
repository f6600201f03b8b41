Metal fill
==========

The hand-off GDS of each level carries metal fill from ``flow/fill.py``. On
the layouts of release 1.2 (commit ``9f1efc4``) the fill of that release
broke the kit's density rules at both levels. The new fill was run on the
same unfilled layouts, and the kit's density deck (``run_drc.py
--density_only``) measured both before and after.

Release 1.2
-----------

The deck on the partition's filled GDS of release 1.2:

.. code-block:: none

   Metal1     Density % = 33.41%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 18.99%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 16.49%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M2.j', 'TM1.c', 'M5.j', 'M3.j', 'M4Fil.h', 'M5Fil.h', 'M3Fil.h', 'TM2.c', 'M2Fil.h', 'M4.j', 'M1.j'}

The old fill drew 1 um squares 1.5 to 2 um apart, after a first pass of
squares 3.5 to 4 um wide. Room in which no first-pass square fitted was
dropped before the second pass, so the narrow room between wires, where most
of the free room of Metal1 to Metal3 lies, got no fill at all. The fill added
1.0% of the die on Metal1, 3.0% on Metal2 and 9.1% on Metal5.

A sign-off run of ``drc`` and ``lvs`` with the density rules, on the
partition's filled GDS of release 1.2, took that fill as it was drawn, as
arrays of small cells in the design's top cell: the GDS held to the
database (``0 cells differ``), LVS passed with no short, and DRC failed on
the density rules alone (M1.j to M5.j, M2Fil.h to M5Fil.h in 7 or 8 of the
8 windows, TM1.c, TM2.c).

Room for fill
-------------

Outside its memories, the partition leaves the following share of its area
free for fill, that is 0.42 um or more from metal and at least 1 um wide. It
was measured once with a KLayout script of a few lines, which is not kept.

.. list-table::
   :header-rows: 1

   * - layer
     - drawn metal
     - free room
   * - Metal1
     - 30.7%
     - 22.7%
   * - Metal2
     - 10.4%
     - 40.3%
   * - Metal3
     - 13.7%
     - 32.9%
   * - Metal4
     - 11.4%
     - 41.5%
   * - Metal5
     - 6.9%
     - 64.1%

Metal2 and Metal3 therefore stay under 45% even if the fill took all of their
room, and their density is set by the room, not by the fill's target.

The new fill
------------

The fill is cut from the free room rather than placed as a fixed pattern.
Room narrower than 9.6 um is cut into bars by 0.42 um gaps across its length,
the wider room into 4.8 um squares on a grid of 0.42 um gaps, and an opening
by 0.5 um removes what is too thin. TopMetal1 uses 9.8 um squares, 3 um gaps
and an opening by 2.5 um. All shapes lie on the kit's 5 nm grid as plain
shapes in the level's top cell. In each tile of about 100 um that has more
room than it needs, the square and oblong pieces then shrink alike until
metal and fill together come to 50% of the tile.

Three trials fell short on the way:

- The first top run drew the partition's fill up to its outline. The kit's
  fill table found 1,489 M2Fil.c to M5Fil.c markers (332, 320, 616 and 221)
  where top wires run in the 20 um band that the partition's abstract leaves
  open, the nearest 5 nm from the partition's fill. The fill of each level now
  stays out of that band, and the top fills the partitions' bands along with
  its own wires. The same run had 5 TM1Fil.a1 markers, TopMetal1 fill 10.07
  to 11.33 um wide, because the filter on bar length had not been applied.
- With the band, the partition's Metal2 and Metal3 fell to 36.5% and 35.8%
  with 0.6 um gaps. The gaps went to the kit's 0.42 um (37.7% and 36.7%), and
  the narrow room was cut into bars before the squares (38.9% and 37.7%).
- A check of the fill's width and spacing (a scratch script, below) found
  374 places on the partition's Metal2 where the opening had joined two
  pieces by a neck, with 1,432 width and 960 space faults. Such pieces are
  now cut apart where they break a rule and opened again (``b15387d``), which
  cost Metal2 0.4% of the die.

Results
-------

Both levels were filled by commit ``b15387d``, the top with that partition's
filled GDS in place of its plain one. The global figures are the deck's. The
deck reports only the windows that break a limit, so the lowest and highest
of the 800 um windows (step 400 um) after fill come from a computation of our
own on the deck's window grid, whose global figures agree with the deck's to
0.01%.

.. list-table::
   :header-rows: 1

   * - layer
     - rule and limit
     - partition, release 1.2
     - partition, new
     - top, release 1.2
     - top, new
   * - Metal1
     - M1.j and M1.k, 35% to 60%
     - 33.41%
     - 45.07%
     - 31.43%
     - 46.56%
   * - Metal2
     - M2.j and M2.k, 35% to 60%
     - 18.99%
     - 38.48%
     - 19.94%
     - 41.59%
   * - Metal3
     - M3.j and M3.k, 35% to 60%
     - 21.51%
     - 37.43%
     - 21.76%
     - 40.05%
   * - Metal4
     - M4.j and M4.k, 35% to 60%
     - 23.34%
     - 40.83%
     - 23.26%
     - 43.48%
   * - Metal5
     - M5.j and M5.k, 35% to 60%
     - 16.49%
     - 39.52%
     - 16.98%
     - 40.77%
   * - TopMetal1
     - TM1.c and TM1.d, 25% to 70%
     - 8.54%
     - 8.54% (not filled)
     - 8.80%
     - 47.58%
   * - Metal1 to Metal5
     - MnFil.h and MnFil.k, 25% to 75% in any window
     - 31 of 40 windows below 25%, lowest 15.21%
     - none outside, 34.35% to 46.70%
     - 185 of 250 below 25%, lowest 14.36%
     - none outside, 33.19% to 49.62%

The deck's verdicts on the new fill:

.. code-block:: none

   dsb_partition: Violated rules are : {'TM2.c', 'TM1.c'}
   dsb_top:       Violated rules are : {'TM2.c', 'AFil.g'}

TopMetal1 at the partition, TopMetal2 and Activ are not the partition's to
fill. The top's Activ is 34.41% against a minimum of 35%, so the chip's Activ
fill must cover the block. GatPoly is 19.84% (partition) and 20.43% (top)
against a minimum of 15%.

The partition's fill took 2.4 to 3.6 minutes and the top's 3.7 minutes with
four threads for the tile sums, and 8.7 minutes with one, on the shared
machine.

Checks
------

- The kit's fill tables (``run_drc.py --table=metalnfiller
  --table=topmetal1filler``, with the ``offgrid`` table) found no marker on
  fill at either level. The grid table flags Metal1 pin shapes inside the
  memories (cell ``RM_IHPSG13_1P_BLDRV``), 2,560 in the partition and 3,584
  at the top, which the kit's macro draws and which were there before fill.
- The kit's extra rules for fill (minimum width, space between fill shapes)
  are not in those tables. A scratch script held every fill shape to a
  width of at least 1 um (5 um on TopMetal1), at most 5 um (10 um), a space
  of 0.42 um (3 um) to other fill and the 5 nm grid, and in the partition
  also to 0.42 um from drawn metal. It found the joined pieces above, and
  then no fault in the partition nor in all fill of the top, the
  partitions' included.
- Sign-off's ``drc`` and ``lvs`` ran on both filled GDS files of ``b15387d``,
  with configurations outside the repository that name these GDS files in
  place of the levels' own. Both passed at both levels: the GDS held
  to the database with the fill as plain shapes, the kit's main rules found
  nothing, and LVS found no short or open. The top took the partitions as
  black boxes, passed by the partition's own run. The density rules were
  left to the deck above, and the kit's extra rules were left out as in
  every sign-off of this block.
- Not run: the kit's extra rules, timing with the fill (the parasitics are
  extracted before fill, so the coupling of the wires to the fill beside them
  is not in the SPEF), and the fill of the ECO rehearsal's layouts.

The kit's table of rule values gives 0.6 um for the space between fill shapes
(``MFil_b``), while its rule decks and its own fill script check 0.42 um. The
fill keeps 0.42 um.
