Release 1.2
===========

Release 1.2 is commit ``9f1efc4``. It makes both levels ready for a
metal-only ECO: spare cells on a grid over each level's free core
(:doc:`spare_cells`), a revision field in ``ID`` set by tie cells in metal,
and a scripted ECO stage with its rehearsal (:doc:`eco_rehearsal`). The top's
output port buffers are 4x. The RTL differs from release 1.1 only by the
revision field.

From a clean clone of that commit, placed beside the locked limits, with
``build`` a link to an empty cache folder, one command rebuilt both levels
from the RTL to GDS, ran the project's checks and then the whole sign-off of
each level. Three more ran on the same build:

::

   make -j3 signoff
   make handoff top-liberty images spare-pictures
   make rehearsal

The first took 50 minutes, the second 5 and the third 49.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS dsb_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dsb_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's only open item is its die goal, which ``signoff/pending`` lists:

.. code-block:: none

   fail die_area_um2: 9.2329e+06 (at most 7e+06)

The block is therefore not signed off, and ``signoff run --release`` was not
run. ``lock`` and ``record`` passed at both levels. The record had been
renewed before the release commit by whole runs of the same design with
``--record``: the partition's cells, wire length and slacks had moved beyond
2% of release 1.1 with the spares.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, worst over both modes and three corners
     - +0.350 ns
     - +0.800 ns
   * - hold
     - +0.076 ns
     - +0.119 ns
   * - flat timing across the hierarchy, ``make flat-timing-top``
     -
     - setup +0.302 ns (slow), hold +0.075 ns (fast)
   * - cells as routed, fill aside (``placed_cells``)
     - 57,594, 912 of them spares
     - 17,697, 328 of them spares and revision ties; the block 248,073
   * - die
     - 1,005.6 x 1,897.56 um (1.908 mm2)
     - 4,161.12 x 2,218.86 um (9.233 mm2)
   * - spare cells
     - 57 groups, 11,687 um2, 1.29%
     - 20 groups, 4,101 um2, 1.27%
   * - routed utilization of the core, ``make layout-figures``
     - 69.9%
     - 28.7%
   * - static drop (``ir``)
     - VDD 2.94 mV (0.25%), VSS 3.02 mV (0.25%)
     - VDD 11.96 mV (1.00%), VSS 15.40 mV (1.28%)
   * - both levels added, ``make ir-sum``
     -
     - VDD 14.901 mV (1.24%), VSS 18.421 mV (1.54%)
   * - power on the ``workload`` run
     - 38.3 mW
     - 168.8 mW
   * - bench, ten runs, simulated in sign-off
     - pass, 49 s in all
     - pass, 62 s in all
   * - coverage, lines and branches
     - 98.5%, 97.5%
     - 98.0%, 97.1%
   * - mutants, all and control
     - 96.7% (29 of 30), 100% (20 of 20)
     - 90.0% (27 of 30), 100% (20 of 20)
   * - ``clk_core`` register spread, slow and fast
     - 0.122 ns, 0.083 ns
     - 0.076 ns, 0.049 ns
   * - memory clock lead over the registers around them, slow
     - 0.514 to 0.543 ns
     - 0.512 and 0.541 ns
   * - global-route overflow over the adjusted capacity
     - none
     - none
   * - router DRC and antenna violations
     - 0
     - 0

Against release 1.1 (:doc:`release_1_1`), setup moved from +0.367 to +0.350 ns
in the partition and from +0.899 to +0.800 ns at the top, hold from +0.109 to
+0.076 ns and from +0.121 to +0.119 ns, and the block's cells from 242,446 to
248,073, of which 3,976 are spare cells and revision ties. The partition's
routed utilization rose from 69.1% to 69.9%, within the 70% bound by 0.1
point. The top's VSS drop rose from 13.45 to 15.40 mV, with its worst point
at a front-end input buffer in the west of the strip, and the two levels
add to 1.54% of the 3% allowed.

The project's own checks in the same command all passed: the scan shift
through every chain (4 x 1,980 flops in each partition, 4 x 776 to 777 at the
top), the reset state of every control output, the withdrawn macro in every
netlist, DEF and GDS, flat timing of both levels in both modes, and the
layout figures of both levels against ``doc/layout_bounds.csv``. Each own
check's bad case failed as it must. Flat timing took the 248 spare flops'
tied clock pins as unclocked on purpose (``doc/verification.rst``).

The sign-off command's notes stand as before: DRC ran without the kit's
extra rules and without density, the memories and, at the top, the
partitions are black boxes in DRC and LVS, and equivalence and ``rtl``
compare with ``scan_en`` at 0.

Hand-off
--------

``make handoff top-liberty images spare-pictures`` on the same build wrote
the 28 hand-off views with their manifest, which names ``9f1efc4``. The
views now include each level's spare map (``NAME_spares.csv``). The
withdrawn-macro check passed on every hand-off file and both DEFs, and the
pin-order check on 176 ports of the partition and 282 of the top. The top's
Liberty model agreed with the routed top within 3.5 ps on all 1,404 arcs,
against 10 ps (``runs/top_liberty.rst``). The layout pictures in
``doc/images`` come from this build, and the spare pictures it wrote were
the same as the committed ones. ``doc/integration.rst`` carries its figures.
``doc/rebanking.rst`` kept the figures of release 1.1 at the release and
carries this build's since.

Rehearsal
---------

``make rehearsal`` on the same build gave partition SIGNOFF PASS (31 checks)
and the top SIGNOFF OPEN on the die goal alone, with ``frozen`` passing at
both levels, no cell added, moved or resized, and 11 and 7 nets routed again
(:doc:`eco_rehearsal`).

CI
--

``.ci/run`` (``make -k ci``), with HOME unset, passed on a clean clone of
``399fbea`` (the release's design and scripts before the record and the
spare figures of the top's documents) in 51 minutes, while whole sign-offs
ran beside it, and again on a clean clone of ``6f9609f``, the record of this
release, in 46 minutes on an otherwise idle machine. It now builds the
rehearsal's layouts, runs its testbench cases and its sign-off's lock,
design, frozen and equiv checks, but not its whole sign-off.
