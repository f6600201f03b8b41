Tracker and read-side area
==========================

Run: synthesis of the partition at the slow corner with every module kept,
``LANES`` = 12, summed by ``tools/breakdown.py``. The column "with scan"
counts every flip-flop as its scan flop. The earlier figures are from
``686d46c`` and the later ones from ``97d4418``.

The tracker had four multipliers, two for ``X * g`` and two for
``e * conj(X)``, so that it could take a code every two cycles. It also
carried each code's despread value and coefficient through four pipeline
registers. At 12 lanes a pass gives 12 codes in 64 cycles, so one code every
four cycles is enough. The tracker now takes a code every four cycles, with
one multiplier for each product, and reads the despread value from the hold
registers in the code's second cycle. The hold registers of the read side
stay, because the next pass accumulates while the tracker drains them and
the read stream has no gap between passes. The read side now has one copy of
the stage-3 sums and differences for 12 lanes in place of two.

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells after
     - flops before
     - flops after
     - um2 with scan before
     - um2 with scan after
   * - ``dsb_tracker``
     - 12,099
     - 8,196
     - 991
     - 531
     - 169,762
     - 108,100
   * - ``dsb_read_side``
     - 6,811
     - 6,871
     - 1,683
     - 1,612
     - 159,547
     - 156,667
   * - both
     - 18,910
     - 15,067
     - 2,674
     - 2,143
     - 329,309
     - 264,767

The two units lose 64,542 um2 with scan (19.6%), and the partition goes from
1.174 to 1.111 mm2. Of the tracker's remaining logic, the multiplier for
``e * conj(X)`` takes about 22,000 um2 and the one for ``X * g`` about
15,000 um2, measured by synthesizing the tracker alone with each multiplier
replaced by an exclusive or.

The worst estimated setup slacks of the two units were taken from the timing
report of every endpoint. The partition's worst path is still in the
equalizers.

.. list-table::
   :header-rows: 1

   * - endpoint group
     - before
     - after
   * - partition, worst
     - -1.625 ns
     - -1.506 ns
   * - tracker, worst (``corr_a`` before, ``ex`` after)
     - -1.056 ns
     - -0.782 ns
   * - read side, worst (stage 3 before, lane accumulators after)
     - -0.805 ns
     - -0.630 ns

These are estimates by ideal clocks, before any repair.

The top-level testbench passed all nine runs, and ``interval_cycles`` went
from 2,765 to 2,777 cycles. The unit benches passed at 12, 32 and 43 lanes,
and their bad-model cases failed as they must. A tracker that released the
hold registers as soon as the last lane was taken failed the new assertion
``lane_held`` in eight of the nine runs.

Not run: layout, the equivalence check, the netlist simulations and a
tracker at more than 12 lanes. The floorplan's area figures still give the
earlier partition area.
