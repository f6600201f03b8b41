Release 1.3
===========

Release 1.3 is commit ``8583184``. The GDS that sign-off checks is the GDS
that the hand-off carries: both levels' sign-off configurations, and the ECO
rehearsal's, read the filled GDS, and the top's partition macro is the
filled partition GDS that passed ``drc`` and ``lvs`` at its own level. The
fill is new and meets the kit's density rules on every layer that the block
fills (:doc:`metal_fill`). The top's interface logic is fenced behind its
pins, with the code table and the reassembler's inputs at the centre and the
code table's read registers over its memories (:doc:`top_regions`). The
ECO stage stops on a changed cell and on an antenna or router marker, and its
hold repair and bridge-only antenna repair have run on test changes
(:doc:`eco_safeguards`). The RTL is release 1.2's.

From a clean clone of that commit, placed beside the locked limits, with
``build`` a link to an empty cache folder, one command rebuilt both levels
from the RTL to GDS, ran the project's checks and then the whole sign-off of
each level. Four more ran on the same build:

::

   make -j3 signoff
   make handoff top-liberty images spare-pictures region-picture
   make rehearsal
   make density
   make interface-figures

The first took 51 minutes, the second 1 and the third 50. The fourth ran
the partition's density run (11 minutes), whose failing verdict on the
chip's layers stopped make before the top's; the top's was then started by
hand with the same command (38 minutes, beside the rehearsal), and the
target now runs both. The last took 5 seconds.

A first run of the same command on ``34a4b2f``, whose fill is the one before
``b15387d``, ended with the same verdicts (partition SIGNOFF PASS, top
SIGNOFF OPEN on the die goal alone; 56 minutes). The fill's own check then
found pieces joined by a neck that broke the fill width and space rules,
which sign-off's deck without the extra rules does not see, so the release
was built again on ``8583184``.

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS dsb_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dsb_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's only open item is its die goal, which ``signoff/pending`` lists:

.. code-block:: none

   fail die_area_um2: 9.2329e+06 (at most 7e+06)

The block is therefore not signed off, and ``signoff run --release`` was not
run. ``drc`` and ``lvs`` passed at both levels on the filled GDS
(``final_fill.gds``): partition drc 957 s, lvs 1,034 s. ``record`` passed at
both levels against ``runs/signoff.csv``, renewed before the release for the
top's synthesized cells and wire length (``34a4b2f``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, worst over both modes and three corners
     - +0.350 ns
     - +0.917 ns
   * - hold
     - +0.076 ns
     - +0.115 ns
   * - flat timing across the hierarchy, ``make flat-timing-top``
     -
     - setup +0.302 ns (slow), hold +0.075 ns (fast)
   * - cells as routed, fill aside (``placed_cells``)
     - 57,594, 912 of them spares
     - 17,994, 424 of them spares and revision ties; the block 248,370
   * - synthesized cells (``synth_cells``)
     - 45,528
     - 11,925 (11,643 in release 1.2, flat)
   * - die
     - 1,005.6 x 1,897.56 um (1.908 mm2)
     - 4,161.12 x 2,218.86 um (9.233 mm2)
   * - spare cells
     - 57 groups, 11,687 um2, 1.29%
     - 26 groups in three rows, 5,331 um2, 1.65%
   * - routed utilization of the core, ``make layout-figures``
     - 69.9%
     - 28.5%
   * - wire length
     - 3.062 m
     - 2.065 m (2.015 m in release 1.2)
   * - static drop (``ir``)
     - VDD 2.94 mV (0.25%), VSS 3.02 mV (0.25%)
     - VDD 14.37 mV (1.20%), VSS 11.10 mV (0.92%)
   * - both levels added, ``make ir-sum``
     -
     - VDD 17.315 mV (1.44%), VSS 14.117 mV (1.18%)
   * - power on the ``workload`` run
     - 38.3 mW
     - 168.9 mW
   * - bench, ten runs, simulated in sign-off
     - pass, 42 s in all
     - pass, 40 s in all
   * - coverage, lines and branches
     - 98.5%, 97.5%
     - 98.0%, 97.1%
   * - mutants, all and control
     - 96.7% (29 of 30), 100% (20 of 20)
     - 90.0% (27 of 30), 100% (20 of 20)
   * - ``clk_core`` register spread, slow and fast
     - 0.122 ns, 0.083 ns
     - 0.099 ns, 0.078 ns
   * - memory clock lead over the registers around them, slow
     - 0.514 to 0.543 ns
     - 0.488 and 0.560 ns
   * - global-route overflow over the adjusted capacity, default seed
     - none
     - 2 tracks on 2 gcell edges (listed open, :doc:`top_regions`)
   * - router DRC and antenna violations
     - 0
     - 0

The partition is byte for byte release 1.2's routed layout (its ``final.def``
is the same file), so its figures are those of :doc:`release_1_2`; only its
GDS gained the new fill. Against release 1.2 the top's setup moved from
+0.800 to +0.917 ns and hold from +0.119 to +0.115 ns. The kept modules
cost 282 synthesized cells (2.4%) and the fenced strip 2.5% more wire. The
top's VDD drop rose from 11.96 to 14.37 mV, with its worst point at a clock
leaf buffer in the centre band, and its VSS drop fell from 15.40 to
11.10 mV; the two levels add to 1.44% of the 3% allowed.

The project's own checks in the same command all passed: the scan shift through every chain, the reset state of
every control output, the withdrawn macro in every netlist, DEF and GDS,
flat timing of both levels in both modes, and the layout figures of both
levels against ``doc/layout_bounds.csv``. Each own check's bad case failed as
it must. ``make check-floorplan check-floorplan-region-case``, run after on
the same build, passed: every region's named cells stand inside it (820 of
820 west, 6,670 of 6,670 centre, 64 of 64 memories, 3,392 of 3,392 east),
with cell area at 19%, 56%, 11% and 61% of each region's room against 70%,
and release 1.2's placement failed the check (east 2,543 of 3,392).

The sign-off command's notes stand as before: DRC ran without the kit's
extra rules and without density, the memories and, at the top, the
partitions are black boxes in DRC and LVS, and equivalence and ``rtl``
compare with ``scan_en`` at 0.

Density
-------

``make density`` ran sign-off's ``drc`` with the kit's density rules on
each level's filled GDS (``signoff/dsb_partition_density.toml``,
``signoff/dsb_top_density.toml``, each with its own ``--out``):

.. code-block:: none

   dsb_partition_density: FAIL drc, 3 of 5 items passed
     fail rule/TM1.c: Min. global TopMetal1 density 25.00%
     fail rule/TM2.c: Min. global TopMetal2 density 25.00%
   dsb_top_density: FAIL drc, 3 of 5 items passed
     fail rule/AFil.g: Min. global Activ density 35.00%
     fail rule/TM2.c: Min. global TopMetal2 density 25.00%

Every density rule of Metal1 to Metal5, global and per 800 um window,
passed at both levels, and TopMetal1's at the top. The partition leaves
TopMetal1 to the top, which fills it over the partitions (47.55% at the
top), and TopMetal2 and Activ are the chip's to fill. The kit's deck on the
same filled GDS (``run_drc.py --density_only``) gave the figures of each
layer:

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - partition
     - top
   * - Activ
     - 35% to 55%
     - 35.96%
     - 34.40%
   * - GatPoly
     - at least 15%
     - 19.84%
     - 20.44%
   * - Metal1
     - 35% to 60%
     - 45.07%
     - 46.53%
   * - Metal2
     - 35% to 60%
     - 38.48%
     - 41.63%
   * - Metal3
     - 35% to 60%
     - 37.43%
     - 39.73%
   * - Metal4
     - 35% to 60%
     - 40.83%
     - 43.52%
   * - Metal5
     - 35% to 60%
     - 39.52%
     - 40.52%
   * - TopMetal1
     - 25% to 70%
     - 8.54%
     - 47.55%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%

The partition's filled GDS is the same file that :doc:`metal_fill`
measured. Since rules of layers that a block can't fill fail, the release's
configurations keep density off, as their comments say.

Hand-off
--------

``make handoff top-liberty images spare-pictures region-picture`` on the
same build wrote the 28 hand-off views with their manifest, which names
``8583184``. The withdrawn-macro check passed on every hand-off file and both
DEFs, and the pin-order check on 176 ports of the partition and 282 of the
top. The top's Liberty model agreed with the routed top within 3.0 ps on all
1,404 arcs, against 10 ps (``runs/top_liberty.rst``). The layout pictures,
the spare maps and pictures and the picture of the strip's regions in
``doc/images`` come from this build.

Interfaces
----------

``make interface-figures`` on the same build gave the after column of
:doc:`top_interfaces`. The longest MAC connection fell from 2,104 to 716 um,
the ``dm_`` inputs' from 967 to 693 um, and the worst output load from
0.346 pF on a 4x buffer to 0.101 pF on a 2x buffer.

Rehearsal
---------

``make rehearsal`` on the same build gave partition SIGNOFF PASS (31 checks)
and the top SIGNOFF OPEN on the die goal alone (31 passed), with ``frozen``
passing at both levels, no cell added, moved or resized, and 11 and 6 nets
routed again. The partition's change stayed on spare group 38, since its
placement is release 1.2's; the top's took group 10, the nearest to its
target in the fenced placement. Setup and hold did not move at either level
(:doc:`eco_rehearsal`).

CI
--

``.ci/run`` (``make -k ci``), with HOME unset, passed on a clean clone of
``8583184`` in 49 minutes, while the release's whole sign-off ran beside it.
