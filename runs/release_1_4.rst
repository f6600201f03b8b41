Release 1.4
===========

Release 1.4 is commit ``3ab3531``. It mends seven defects that the RTL of
releases 1.2 and 1.3 showed at its ports, each at its cause, and lays both
levels out again:

- a reset of one clock domain now asserts asynchronously only in its own
  domain and reaches every other domain that it clears through a two-stage
  synchronizer there, so ``mac_in_ready`` and the rest of the MAC link's
  ``clk_mac`` side change only at ``clk_mac`` edges and the block counts the
  words that the scheduler counts (:doc:`reset_domains`);
- the chip writer keeps the skipped marker of the first refused interval of
  every run in one of five spare entries a channel, and a channel that loses
  its alignment or takes a new one while its frame is open ends that frame
  with a last-interval marker (:doc:`writer_markers`);
- a grant that must wait stands aside in a register of its channel while the
  link goes on, a list is released by its last marker, by a word of a later
  frame of its channel or by the time-out of a quiet channel, and the second
  hold condition walks the other channel's list (:doc:`grant_holds`);
- the testbench has a case for each defect at the ports, each failing on the
  release 1.3 RTL (:doc:`bench_defects`).

The interface and the specification give the behaviour as built. The MAC now
sends the grants of frame F+2 from the first chip of frame F+1. The mends
added 2.7% of cell area to a partition and 25% of cells to the top, so the
outline keeps its eleven strap pitches at an aspect of 1.9, the partition's
clock tree is built to 0.08 ns, across the top's strip the rails join
every second strap where the code table and the cursors draw the most
current, the top's centre region starts at 0.20 of the width, and the routed
repair also clears slew and capacitance limits (the floorplan notes,
sections Sizes, Top strip and Layers and grid).

From a clean clone of that commit, placed beside the locked limits, with
``build`` a link to an empty cache folder, one command rebuilt both levels
from the RTL to GDS, ran the project's checks and then the whole sign-off of
each level, in 34 minutes. Two more ran on the same build:

::

   make -j3 signoff
   make handoff top-liberty images spare-pictures region-picture spare-map
   make interface-figures check-floorplan

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS dsb_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dsb_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's only open item is its die goal, which ``signoff/pending`` lists:

.. code-block:: none

   fail die_area_um2: 9.4846e+06 (at most 7e+06)

The block is therefore not signed off, and ``signoff run --release`` was not
run. ``drc`` and ``lvs`` passed at both levels on the filled GDS
(``final_fill.gds``). ``record`` passed at both levels against
``runs/signoff.csv``, which was renewed with ``--record`` on the layouts of
the release candidate before the release commit (``dfbc30d``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, worst over both modes and three corners
     - +0.275 ns
     - +0.437 ns
   * - hold
     - +0.094 ns
     - +0.115 ns
   * - flat timing across the hierarchy, ``make flat-timing-top``
     -
     - setup +0.287 ns (slow), hold +0.084 ns (fast)
   * - cells as routed, fill aside (``placed_cells``)
     - 59,373, 1,024 of them spares
     - 22,156, 424 of them spares and revision ties; the block 259,648
   * - synthesized cells (``synth_cells``)
     - 47,474 (45,528 in release 1.3)
     - 14,944 (11,925)
   * - die
     - 1,005.6 x 1,958.04 um (1.969 mm2)
     - 4,161.12 x 2,279.34 um (9.485 mm2)
   * - spare cells
     - 64 groups, 13,122 um2, 1.38%
     - 26 groups in three rows, 5,331 um2, 1.34%
   * - routed utilization of the core, ``make layout-figures``
     - 69.3%
     - 35.3%
   * - wire length
     - 3.204 m
     - 2.329 m (2.065 m in release 1.3)
   * - static drop (``ir``)
     - VDD 3.08 mV (0.26%), VSS 3.88 mV (0.32%)
     - VDD 11.52 mV (0.96%), VSS 11.86 mV (0.99%)
   * - both levels added, ``make ir-sum``
     -
     - VDD 14.600 mV (1.22%), VSS 15.734 mV (1.31%)
   * - power on the ``workload`` run
     - 39.1 mW
     - 174.0 mW (168.9 in release 1.3)
   * - bench, eleven runs, simulated in sign-off
     - pass, 79 s in all
     - pass, 76 s in all
   * - coverage, lines and branches
     - 98.6%, 97.2%
     - 98.0%, 96.4%
   * - mutants, all and control
     - 90.0% (27 of 30), 90.0% (18 of 20)
     - 90.0% (27 of 30), 95.0% (19 of 20)
   * - ``clk_core`` register spread, slow and fast
     - 0.137 ns, 0.076 ns
     - 0.111 ns, 0.064 ns
   * - memory clock lead over the registers around them, slow
     - 0.523 to 0.568 ns
     - 0.537 and 0.592 ns
   * - global-route overflow over the adjusted capacity, default seed
     - none
     - 2 tracks on 2 Metal3 gcell edges (listed open)
   * - router DRC and antenna violations
     - 0
     - 0
   * - scan chains
     - 4 x 2,068 flops
     - 4 x 961 to 962 flops

Against release 1.3 the top's setup fell from +0.917 to +0.437 ns and its
wire grew by 13%, with the centre region reaching further west, and the
partition's setup from +0.350 to +0.275 ns with its tighter tree. The top's
drop on each rail is now under 12 mV, since the strip's rails join more straps
where its current is highest.

The project's own checks in the same command all passed: the scan shift
through every chain, the reset state of every control output, the withdrawn
macro in every netlist, DEF and GDS, the reset domain check of both levels'
synthesized netlists (8,272 and 3,845 registers with an asynchronous clear,
none cleared from another domain), flat timing of both levels in both modes,
and the layout figures of both levels against ``doc/layout_bounds.csv``. Each
own check's bad case failed as it must.

Layout changes
--------------

Three trials on the release's RTL set the layout changes, each read from
the flow's own logs and sign-off's reports before the next:

- At the aspect of 1.7 the partition's 2.7% more cell area rounded the
  outline from eleven to twelve strap pitches, 1,100.64 x 1,787.94 um, and
  the top's die grew to 4,541.28 x 2,109.24 um (9.58 mm2). At 1.9 the
  partition keeps eleven pitches and grows by 16 rows, and the top's die is
  9.485 mm2 with the widths of release 1.3.
- In the taller outline, with the tree built to 0.10 ns as before, the tree
  builder reported 99.3 ps and the routed ``clk_core`` spread was 0.199 ns
  at the slow corner against 0.15. The late end was the gated tap registers
  of the equalizer's channel 0 (1.789 ns), the early end the lane
  accumulators of group 0 (1.590 ns), with the whole distribution between
  them rather than a few registers apart. Built to 0.08 ns, the routed spread
  is 0.137 ns; the twelve-pitch trial had given 0.130 ns at 0.10.
- The top's sign-off ``ir`` failed on VDD, 22.8 mV (1.90%) at a cursor
  register of ``u_reassembler`` at (3,274, 197) um, against 1.5%. The drop map
  in 200 x 50 um tiles showed the strip between 2,800 and 3,400 um at 22 to
  23 mV, where release 1.3 had 12 to 14, with the cells of the grown code
  table and cursors there. Rails joining every second strap between 0.55
  and 0.80 of the die's width took the worst VDD drop to 11.7 mV (0.97%),
  now at the strip's east end, and VSS to 8.4 mV; global routing then ended
  with 6 tracks over on 6 gcell edges, one fewer than before the change.
- A first clean run of ``make ci`` on that layout failed ``make
  check-floorplan``: the top's centre region, from 0.30 to 0.79 of the
  width, held the grown code table and cursors at 78.5% of its room against
  the floorplan's 0.70. From 0.20 the region is at 65.9%, and global routing
  ends with 2 tracks over on 2 gcell edges.
- On that layout the top's sign-off ``electrical`` failed on one pin: the
  read enable of ``cs1`` had a slew of 0.770 ns against the memory's 0.595,
  driven by an ``sg13g2_inv_1`` that the timing repair had added 460 um away
  at the edge of the memories' region. The routed repair ran only for setup
  and hold margins; it now also runs ``repair_design`` while any slew or
  capacitance limit is broken, and one round, with 2 nets routed again,
  cleared it. The partition's routed repair needs no round, and its layout
  is the same file as before.

Hand-off and interfaces
-----------------------

``make handoff top-liberty images spare-pictures region-picture spare-map``
on the same build wrote the 28 hand-off views with their manifest. The
withdrawn-macro check passed on every hand-off file and both DEFs, and the
pin-order check on 176 ports of the partition and 282 of the top. The top's
Liberty model agreed with the routed top within 6.6 ps on all 1,404 arcs,
against the tolerance of 10 ps (:doc:`top_liberty`). The layout pictures, the spare maps and
pictures and the picture of the strip's regions in ``doc/images`` come from
this build. ``make check-floorplan`` passed at both levels, with the top's
regions at 0.187 (west), 0.659 (centre), 0.102 (memories) and 0.615 (east)
of their room against 0.70 and every named cell inside its region.

``make interface-figures`` on the same build gave a longest MAC connection of
697 um (716 in release 1.3), ``dm_ready`` to its furthest register 1,057 um
(693) and a worst output load of 0.172 pF on ``dm_data[28]``'s 2x buffer
(0.101 on a MAC output), with the reassembler's cursors and code table
spread further west. Timing meets at every port.

CI
--

``.ci/run`` (``make -k ci``), with HOME unset, passed on a clean clone of
``3ab3531`` in 17 minutes, while the release's whole sign-off ran beside it.

Not run
-------

``make density`` and the ECO rehearsal were not run on this release. The
rehearsal's patches and change files were written against the release 1.3
layout and run at its commit ``8583184`` (:doc:`eco_rehearsal`); neither CI
nor ``make signoff`` runs them. Timing with the fill and the kit's extra
rules on the filled GDS were not run, as in release 1.3.
