Trial synthesis and the choice of LANES
=======================================

Run: synthesis of ``dsb_partition`` at the slow corner (1.08 V, 125 C) with
the sizing parameter at its planned 32 and at 12, on the RTL of commit
``442f8a9``, 3 threads each, build folder ``build/integ``. The top was
synthesized once, with the partition as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - registers
     - cell area, macros aside
     - slack at 7.8125 ns (synthesis estimate)
   * - ``dsb_partition``
     - 32
     - 71,095
     - 11,968
     - 1.161 mm2
     - +0.19 ns
   * - ``dsb_partition``
     - 12
     - 61,891
     - 10,033
     - 0.989 mm2
     - +0.18 ns
   * - ``dsb_top``
     -
     - 11,457
     - 3,089
     - 0.22 mm2
     - +0.20 ns

Registers are half of the partition's area (9,932 flip-flops of 49 um2 at 12
lanes). The four equalizers take 0.52 mm2 between them, and of each one's
1,300 registers the tap correlations (320), taps (256), delay line (192) and
input queue (196) are storage that the specification requires. The plan's
estimate of 29,000 cells and 0.52 mm2 a partition is therefore short by a
factor of two at either lane count.

``LANES`` is set to 12, the lowest value of its range, because the placed
count is then nearest to the target of 133,000. At 12 lanes a partition
takes 256 x 11 = 2,816 cycles for an interval of its four channels, inside
the 3,200 that one interval lasts.

What this leaves open: the block as placed holds about 282,000 cells
(see the placement record), against the target of about 133,000, and its
outline is larger than 7 mm2. Both are listed in ``signoff/pending``.
