Rebanking on 512x32 macros
==========================

The memory release withdraws RM_IHPSG13_1P_512x64_c2_bm_bist, around which
the earlier plan was built. Every array planned on it is rebanked on
RM_IHPSG13_1P_512x32_c2_bm_bist, split by width. Each pair of 512x32 macros
takes one address and gives the two halves of the old 64-bit word in the same
cycle, so depth, addressing and read latency are those of the earlier plan.

.. list-table:: Arrays
   :header-rows: 1

   * - array
     - earlier plan
     - now
     - word split
   * - chip buffer, per partition
     - two 512x64
     - four 512x32, ``cb0`` to ``cb3``
     - even chip in ``cb0``/``cb2``, odd chip in ``cb1``/``cb3``
   * - code tracking, per partition
     - one 512x32
     - one 512x32, ``trk``
     - unchanged
   * - code-state table, top
     - one 512x64
     - two 512x32, ``cs0`` and ``cs1``
     - bits 31:0 (parity 0 slot) and 63:32 (parity 1 slot)

.. list-table:: Count and area against the plan
   :header-rows: 1

   * - 
     - earlier plan
     - now
   * - macros
     - 13 (9 of 512x64, 4 of 512x32)
     - 22 of 512x32
   * - macro area
     - 9 x 0.1501 + 4 x 0.0797 = 1.670 mm2
     - 22 x 0.0797 = 1.754 mm2
   * - area with 10 um halos
     - 9 x 0.1701 + 4 x 0.0923 = 1.900 mm2
     - 22 x 0.0923 = 2.030 mm2

The macro area grows by 5%, and with halos by 7%. The count grows from 13 to
22, so a partition has five macro strips that block Metal1 to Metal4 instead
of three, and the chip-buffer read fans two 32-bit chips from each of two
pairs into the lanes. The floorplan keeps the whole read path between the two
pairs, with each pair's read data registers at its pins, so the 4-cycle bound
from a read address to the lane accumulators holds.

The kit set-up of the build copies the kit's views into the build folder
without any view of the withdrawn macro, so no step can read it, and the
project's check ``scripts/check_withdrawn.sh`` shows that no netlist, DEF or
GDS at any level names it.
