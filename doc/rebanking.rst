Rebanking on 512x32 macros
==========================

The memory release withdraws RM_IHPSG13_1P_512x64_c2_bm_bist, around which
the earlier plan was built. Every array planned on it is rebanked on
RM_IHPSG13_1P_512x32_c2_bm_bist, split by width. The two 512x32 macros of a
pair take the same address, enable and write enable in the same cycle and
each returns one half of the old 64-bit word, so depth (512 words),
addressing and the one-cycle read latency are those of the earlier plan. The
unit benches check each rebanked array's read latency against the reference
model cycle for cycle (``make unit``).

.. list-table:: Arrays
   :header-rows: 1

   * - array
     - earlier plan
     - now
     - word split
   * - chip buffer, per partition
     - two 512x64
     - four 512x32, ``cb0`` to ``cb3``
     - even chip in ``cb0`` and ``cb2``, odd chip in ``cb1`` and ``cb3``
   * - code tracking, per partition
     - one 512x32
     - one 512x32, ``trk``
     - unchanged
   * - code-state table, top
     - one 512x64
     - two 512x32, ``cs0`` and ``cs1``
     - bits 31:0 (parity 0 slot) in ``cs0``, bits 63:32 (parity 1 slot) in ``cs1``

Count and area
--------------

The macro areas are the ``SIZE`` of each macro's LEF in the PDK (784.48 x
191.34 um, or 0.1501 mm2, for the 512x64 and 416.64 x 191.34 um, or 0.0797
mm2, for the 512x32). The block's figures are those of the release 1.2
build (commit ``9f1efc4``, see the runs' record Release 1.2). The cells are
those of each level's routed database, fill aside (``cell_area_um2`` and
``placed_cells`` of the level's whole sign-off report of that build), and
the die is the ``SIZE`` of ``dsb_top.lef``.

.. list-table::
   :header-rows: 1

   * - 
     - plan
     - built
   * - macros
     - 13 (9 of 512x64, 4 of 512x32)
     - 22 of 512x32
   * - macro area
     - 1.670 mm2
     - 1.754 mm2 (+5%)
   * - macro area with 10 um halos
     - 1.899 mm2
     - 2.030 mm2 (+7%)
   * - standard cells
     - about 2.4 mm2 in about 133,000 cells (29,000 per partition, 17,000 at the top)
     - 4.319 mm2 in 248,073 cells (4 x 0.996 mm2 in 57,594 cells, and 0.333 mm2 in 17,697 cells at the top), 3,976 of them spare cells and revision ties
   * - die
     - within 7 mm2
     - 9.23 mm2 (4,161.12 x 2,218.86 um)

The macros grow by 5% in area but from 13 to 22 in count, so each partition
has five macro strips that block Metal1 to Metal4 instead of three. The
floorplan keeps the chip-buffer read path between the two pairs, with each
pair's read data registered at its pins. The unit benches hold the 4-cycle
bound from a read address to the lane accumulators at 12, 32 and 43 lanes.
``make unit`` passed all 22 benches and bad cases in the run of ``make -k ci``
on a clean clone of the release 1.2 record (``6f9609f``).

The die is over the 7 mm2 of the requirements because the standard cells take
1.80 times the area that the plan estimated, not because of the rebanking,
which adds 0.13 mm2 with halos. The item stands in ``signoff/pending``.

The kit set-up of the build copies the kit's views without any view of the
withdrawn macro, so no step can read it. ``scripts/check_withdrawn.py``
shows that no netlist, DEF or GDS of either level, and no hand-off file,
names it (``make check-withdrawn`` and ``make check-withdrawn-handoff``). In
the release 1.2 build ``make check-withdrawn`` passed on both levels'
synthesized and routed netlists, DEFs and GDS (8 files), and
``make check-withdrawn-handoff`` on all 26 hand-off files and both levels'
DEFs.
