Release 1.0
===========

Release 1.0 is commit ``c9f0660``. From a clean clone of that commit, with
``build`` a link to an empty cache folder, one command rebuilt both levels
from the RTL to GDS, ran the project's checks and then the whole sign-off of
each level:

::

   make -j3 signoff

It took 83 minutes and ended with exit status 0. The partition reproduced
the closure build's database exactly (the same ``final.def``). The top was
rebuilt with its Metal5 straps over its two memories and on the partition's
abstract that is closed beyond 20 um of the edge (see *Global-route
overflow*).

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS dsb_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN dsb_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

The top's only open item is its die goal, which ``signoff/pending`` lists:

.. code-block:: none

   die_area_um2: 9.6473e+06 (at most 7e+06)

The block is therefore not signed off. ``signoff run --release`` was not
run, since it admits no open item and the die goal is open.

The ``lock`` check was not applicable in this run, because the clone lay
where the locked limits are not beside it. ``signoff lock``, run on a
second clone of ``c9f0660`` beside them, gave:

.. code-block:: none

   pass files: 0 of 2 locked files are missing or changed
   LOCK PASS

The ``signoff`` target ran the partition's whole sign-off twice, once on its
own and once more as the first step of the top's, which reads its report.
Both runs ended SIGNOFF PASS, and the target now runs it once.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, worst over both modes and three corners
     - +0.437 ns
     - +0.931 ns
   * - hold
     - +0.074 ns
     - +0.120 ns
   * - flat timing across the hierarchy, ``make flat-timing-top``
     -
     - setup +0.260 ns (slow), hold +0.051 ns (fast)
   * - cells as routed, fill aside (``placed_cells``)
     - 56,783
     - 17,147; the block 4 x 56,783 + 17,147 = 244,279
   * - die
     - 1,100.64 x 1,829.52 um
     - 4,541.28 x 2,124.36 um (9.647 mm2)
   * - static drop (``ir``)
     - VDD 4.02 mV (0.335%), VSS 3.48 mV (0.290%)
     - VDD 2.99 mV (0.249%), VSS 4.00 mV (0.333%)
   * - both levels added, ``make ir-sum``
     -
     - VDD 7.012 mV (0.584%), VSS 7.482 mV (0.623%)
   * - power on the ``workload`` run
     - 36.5 mW
     - 161.9 mW
   * - bench, ten runs
     - pass, 52 s in all (61 s in the second run)
     - pass, 53 s in all
   * - coverage, lines and branches
     - 98.5%, 97.2%
     - 98.0%, 96.9%
   * - mutants, all and control
     - 96.7% (29 of 30), 100% (20 of 20)
     - 90.0% (27 of 30), 95.0% (19 of 20)
   * - ``clk_core`` register spread, slow and fast (``make layout-figures``)
     - 0.144 ns, 0.108 ns
     - 0.089 ns, 0.084 ns
   * - memory clock lead over the registers around them, slow
     - 0.448 to 0.588 ns
     - 0.511 and 0.545 ns
   * - global-route overflow over the adjusted capacity, after repair
     - 21 tracks
     - 10 tracks
   * - router DRC and antenna violations
     - 0
     - 0

The project's own checks in the same run all passed: the scan shift through
every chain (4 x 1,980 flops in each partition, 4 x 776 to 777 at the top),
the reset state of every control output, the withdrawn macro in every
netlist, DEF and GDS, flat timing of both levels in both modes, and the
layout figures of both levels against ``doc/layout_bounds.csv``. Each own
check's bad case failed as it must.

The sign-off command's notes stand as in the closure build: DRC ran without
the kit's extra rules and without density, the memories and, at the top, the
partitions are black boxes in DRC and LVS, equivalence and ``rtl`` compare
with ``scan_en`` at 0, and ``rtl`` rests on 20,000 random cycles for 321 of
24,627 compare points in the equalizer's tap correlations.

Hand-off
--------

``make handoff top-liberty images`` on the same build wrote the hand-off
views with their manifest, checked them for the withdrawn macro and the pin
order, timed the top's model against the routed top (``runs/top_liberty.rst``)
and drew the layout pictures in ``doc/images``.

CI
--

``make -k -j2 ci``, with HOME unset, passed on a third clean clone of
``c9f0660`` in 25 minutes.
