Closure build
=============

Run: ``make gds-partition abstract-partition gds-top`` and the project's
checks at commit ``68d3dfa``, at four threads a stage and eight for detailed
routing, on the RTL with the narrower equalizer words, the E5 and W1 fixes,
the derived floorplan at 57%, rail via stacks one cut wide, clock trees built
to 0.10 ns, the top's diodes at the partition edge and the partition's routed
repair aiming at 0.25 ns of setup. The flow took about 10 minutes a level.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells at synthesis
     - 45,528
     - 11,586
   * - cells as routed, fill aside
     - 56,783 (63,774 after the area rework)
     - 16,876, with 1,072 antenna diodes
   * - die
     - 1,100.64 x 1,829.52 um (2.014 mm2)
     - 4,541.28 x 2,124.36 um (9.65 mm2)
   * - utilization as routed (own figure)
     - 63.5%
     - 27.6%
   * - overflow over adjusted capacity, after repair
     - 21 tracks
     - 11 tracks
   * - setup after the routed repair, slow corner
     - +0.279 ns
     - +0.813 ns
   * - hold after the routed repair
     - +0.076 ns
     - +0.087 ns
   * - router DRC and antenna violations
     - 0
     - 0
   * - ``clk_core`` register spread, slow (own figure)
     - 0.144 ns
     - 0.103 ns
   * - scan chains
     - 4 x 1,980 flops
     - 4 x 776 to 777 flops
   * - minimum period of the slow view's ``clk_core``
     - 7.696 ns
     -

The block holds 4 x 56,783 + 16,876 = 244,008 cells as routed (the sign-off
command's ``placed_cells`` at each level).

Flat timing across the hierarchy (``make flat-timing-top``, both modes,
three corners) passes with setup +0.260 ns at the slow corner and hold
+0.035 ns at the fast corner, its worst figures. The layout figures of both
levels pass their bounds.

The first top sign-off on this build, before the partition's repair margin
was raised, failed one item:

::

   FAIL  slack        41 of 42 items passed, 188 s
     fail min_period/func/slow_1p08V_125C: -0.001489 ns (at least 0), u_part0/clk_core

The partition's slow timing view, written with max RC, gave ``clk_core`` a
minimum period of 7.814 ns. The equalizer's worst path
(``u_eq.term_high_re[24]``) met the clock by 0.18 ns on the nominal
extraction that the routed repair used and missed it by 1 ps with max RC.
The routed repair now aims at 0.25 ns of setup on the nominal extraction;
it reached +0.279 ns and the view's minimum period 7.696 ns.

RTL freeze
----------

Neither this build nor the whole sign-off runs on it called for a change of
the RTL, so the RTL is frozen again at commit ``146234d``, its last change
(the writer's spare entries). The outline is the derived one of 1,100.64 x
1,829.52 um a partition and a die of 4,541.28 x 2,124.36 um (see *Derived
floorplan*), over the 7 mm2 of the requirements, which stands in
``signoff/pending`` under the top's goal.
