Release 1.1
===========

Release 1.1 is commit ``932da70``. It hands off the layout that followed
release 1.0 (partitions at 62% with the lower chip-buffer pair stacked at
their west edge, no global-route overflow), built by layout scripts that keep
to OpenROAD's commands (:doc:`layout_commands`), with the testbench's new
``drops`` and ``TRK_INIT`` checks. The RTL is the one frozen at ``146234d``.

From a clean clone of that commit, placed beside the locked limits, with
``build`` a link to an empty cache folder, one command rebuilt both levels
from the RTL to GDS, ran the project's checks and then the whole sign-off of
each level, and a second wrote the hand-off views on the same build:

::

   make -j3 signoff
   make handoff top-liberty images

The first took 49 minutes, while a CI run of the same commit ran beside it, and the second 4 minutes.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS dsb_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dsb_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's only open item is its die goal, which ``signoff/pending`` lists:

.. code-block:: none

   die_area_um2: 9.1543e+06 (at most 7e+06)

The block is therefore not signed off, and ``signoff run --release`` was not
run. The clone lay beside the locked limits, so ``lock`` ran and passed at
both levels.

A first ``make signoff`` of commit ``1c9352b``, the same design without the
renewed record, gave the same figures, but the top's ``record`` check failed
there: the top's wire length was 1.9917e+06 um against 1.8966e+06 recorded
for the earlier layout, over the 2% that the check allows. The figures of
``placement``, ``routing``, ``size`` and ``timing`` at both levels, and the
partition's ``power``, were then renewed on that build with ``--record``
(``runs/signoff.csv``), and the release commit carries the renewed file.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, worst over both modes and three corners
     - +0.367 ns
     - +0.899 ns
   * - hold
     - +0.109 ns
     - +0.121 ns
   * - flat timing across the hierarchy, ``make flat-timing-top``
     -
     - setup +0.399 ns (slow), hold +0.068 ns (fast, shift mode)
   * - cells as routed, fill aside (``placed_cells``)
     - 56,162
     - 17,798; the block 4 x 56,162 + 17,798 = 242,446
   * - die
     - 1,005.6 x 1,878.66 um (1.889 mm2)
     - 4,161.12 x 2,199.96 um (9.154 mm2)
   * - routed utilization of the core, ``make layout-figures``
     - 69.1%
     - 28.3%
   * - static drop (``ir``)
     - VDD 2.66 mV (0.22%), VSS 3.27 mV (0.27%)
     - VDD 13.87 mV (1.16%), VSS 13.45 mV (1.12%)
   * - both levels added, ``make ir-sum``
     -
     - VDD 16.525 mV (1.38%), VSS 16.724 mV (1.39%)
   * - power on the ``workload`` run
     - 36.3 mW
     - 160.9 mW
   * - bench, ten runs, simulated in sign-off
     - pass, 56 s in all
     - pass, 48 s in all
   * - coverage, lines and branches
     - 98.5%, 97.5%
     - 98.0%, 97.1%
   * - mutants, all and control
     - 96.7% (29 of 30), 100% (20 of 20)
     - 90.0% (27 of 30), 100% (20 of 20)
   * - ``clk_core`` register spread, slow and fast
     - 0.136 ns, 0.080 ns
     - 0.095 ns, 0.082 ns
   * - memory clock lead over the registers around them, slow
     - 0.505 to 0.570 ns
     - 0.503 and 0.524 ns
   * - global-route overflow over the adjusted capacity
     - none
     - none
   * - router DRC and antenna violations
     - 0
     - 0

Against the whole sign-off of ``f5aa027`` (:doc:`signoff`), the same floorplan
built by the scripts before their move, setup moved from +0.338 to +0.367 ns
in the partition and from +0.929 to +0.899 ns at the top, hold from +0.098 to
+0.109 ns and from +0.114 to +0.121 ns, and the block's cells from 244,174 to
242,446. The top's mutants now kill every control mutant, since the
``workload`` run catches the tracker's ``init_load`` mutant
(:doc:`bench_mutants`).

The project's own checks in the same command all passed: the scan shift
through every chain (4 x 1,980 flops in each partition, 4 x 776 to 777 at the
top), the reset state of every control output, the withdrawn macro in every
netlist, DEF and GDS, flat timing of both levels in both modes, and the
layout figures of both levels against ``doc/layout_bounds.csv``. Each own
check's bad case failed as it must.

The sign-off command's notes stand as before: DRC ran without the kit's
extra rules and without density, the memories and, at the top, the
partitions are black boxes in DRC and LVS, and equivalence and ``rtl``
compare with ``scan_en`` at 0.

Hand-off
--------

``make handoff top-liberty images`` on the same build wrote the 26 hand-off
views with their manifest, which names ``932da70``. The withdrawn-macro check
passed on every hand-off file and both DEFs, and the pin-order check on 176
ports of the partition and 282 of the top. The top's Liberty model agreed
with the routed top within 3.2 ps on all 1,404 arcs, against 10 ps
(``runs/top_liberty.rst``). The layout pictures in ``doc/images`` come from
this build. ``doc/integration.rst`` and ``doc/rebanking.rst`` carry its
figures.

CI
--

``.ci/run`` (``make -k ci``), with HOME unset, passed on a second clean clone
of ``932da70`` in 38 minutes, while the ``make signoff`` above ran beside it.
