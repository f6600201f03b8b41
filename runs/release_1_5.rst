Release 1.5
===========

Release 1.5 is commit ``d028db9``. It mends two defects of the grant holds
that release 1.4's RTL showed at its ports, each at its cause, and lays both
levels out again.

Defects and causes
------------------

A channel's second grant that had to wait held the link. Release 1.4 kept a
grant that waits in one register of its channel, and a later grant of the
same channel stayed in the parser, with every packet behind it, until the
first was written. With the four channels of partition 0 ending frame 10
together and ``dm_ready`` low for 3,694 cycles, channel 3's two grants of
frame 12 waited for frame 10's results, which left at cycle 6,672. Channel
5's grant of frame 22, sent right behind them 195 cycles before that frame
began, was written only then, so both intervals of frame 22 counted in
``UNGRANTED``. The same hold kept a configuration write and a read behind two
grants until the hold time-out.

A frame cut by a disable kept its list. The partition ended a frame with a
last-interval marker only for ``rst_fe_n`` and a new ``ALIGN`` load. A
channel disabled in interval 0 of a frame of two gave no marker for the frame,
its list waited, and the first result of the frame of the same parity two
frames on released it. That result was looked up in the same cycle, before
the grants that had waited for the list were written, so the interval gave
no symbol word.

Mends
-----

- The grants that must wait share a store of 32 entries in the code table.
  Each channel's entries form a queue (a head and a tail entry for each
  channel and a link in each entry), so the grants of one channel are
  written in the order sent and other channels pass them. A grant of the
  parser whose channel has entries joins the queue without a table read.
  Only a grant that must wait while every entry is in use stays in the
  parser; a grant that can be written passes a full store.
- After a list release the channels with entries are tried again in turn
  (round robin over the 16 channels), the oldest entry of each. A written
  entry lets the next of its channel be tried at once.
- The writer ends a frame with a last-interval marker when the ``fe_first``
  of the frame's last interval, or of a later frame, arrives while the
  channel is disabled, through the marker paths of the abandoned frame.
- The list cursor holds an interval's first result while the list of its
  channel and parity still belongs to an earlier frame (which the result
  releases), and while the table reports that list as settling. A list
  settles from its release until an entry of its channel, picked after the
  release, has had to wait again, or until the channel has no entry and no
  grant in flight. This covers every release, whatever its cause, including
  a frame whose last marker was lost in a run of refused intervals.

A first version of the settling kept a list settling while any retry of its
channel was due, and picked the lowest channel first. A unit case showed it
unbounded: with channels 9 to 14 waiting and another list released every
fourth cycle, list (15, 1) stayed settling for more than 300 cycles, since
each release re-armed channel 15 before its turn. With the round robin and
the settling rule above, it settles within one round.

Tests
-----

Three cases join the ``holds`` run, and each fails on release 1.4's RTL
(``16d6312``) with the testbench of this release:

.. code-block:: none

   BENCH: the read behind channel 5's grant of frame 22 was answered at cycle 6716, so channel 3's second grant of frame 12 held the link
   channel 5 frame 22 interval 0 gave 0 of its 128 words
   BENCH FAIL second_aside: 12 errors
   channel 1 frame 32 interval 0 gave 0 of its 128 words
   BENCH FAIL disabled_frame: 130 errors
   BENCH: the write that enables channel 1 behind the grants of frame 42 had no read-back by frame 42's first chip, so it did not take effect in frame 41
   BENCH FAIL enable_behind: 11 errors

``disabled_frame`` also reads ``GRANTS`` 200 cycles after the grants of
frame 32 and expects both written, since the disable must have ended frame 30.
With the mended top and release 1.4's partition, where only the later
frame's word releases the list, that check alone fails (``GRANTS rose by 0
within 200 core cycles``). ``enable_behind`` leaves frame 41 ungranted, since
its last interval is despread on a tracker state that no interval 0 has set
since ``rst_core_n`` and the model cannot check it.

The code table's unit bench sets grants aside behind a waiting one, fills
the store and checks that a grant for a free list passes it while a waiting
one stays in the parser, and checks the settling and its bound. A new unit
bench drives the list cursor alone. Their bad cases (``tests/cases``) fail
as they must: ``parser_hold`` (a grant behind a channel's entries held in the
parser, as in release 1.4, 37 mismatches) and ``no_settling`` (the settling
forced low, 1 mismatch). The cursor's bench fails, with an ungranted result
in each of its two cases, when the cursor's wait is taken out, which is the
lookup of release 1.4.

Store size
----------

The store was first built with 64 entries. Synthesis gave the code table
435,500 um2 against 292,583 in release 1.4, and placement stopped: the
centre region from 0.20 of the width needed 125% of its rows, with the
placement padding on every cell of the code table. At 32 entries, with the
region from 0.05 and the store's cells without padding, the region was at
0.687 of its room on the first layout and is at 0.700 on the release's,
at the floorplan's bound of 0.70, and global routing leaves 1 track over on
1 gcell edge. No store of a fixed size serves every
``dm_ready`` pattern: during a stall the grants of the frames after each
waiting frame may still be sent, and they wait too.

Layout
------

The partition's synthesized cell area grew from 786,063 to 796,124 um2 (1.3%,
mostly larger drives across the netlist rather than the writer's few gates),
and its derived outline from 1,958.04 to 1,976.94 um of height. Its die goal
in ``signoff/dsb_partition.toml`` follows the outline. With the tree built to
0.08 ns as before, the routed ``clk_core`` spread was 0.154 ns against the
project's 0.15 (``make layout-figures-partition``); built to 0.07 ns it is
0.134 ns.

The first whole sign-off of the partition on this layout failed ``drc`` on
two markers of rule M2Fil.c (Metal2 fill to Metal2 at 0.42 um) at (357.75,
33.89) um. The fill piece there had a spike 0.36 um from a wire, with slanted
edges: the script cut a width or space marker out of a faulty piece by the
marker's polygon, which for a corner is a slanted quadrangle. It now cuts by
the marker's bounding box and drops any piece that is not rectilinear, and
the partition's ``drc`` passes.

Verdicts
--------

From a clean clone of that commit, placed beside the locked limits, with
``build`` a link to an empty cache folder, one command rebuilt both levels
from the RTL to GDS, ran the project's checks and then the whole sign-off of
each level, in 34 minutes. More ran on the same build:

::

   make -j3 signoff
   make handoff top-liberty images spare-pictures region-picture spare-map
   make interface-figures check-floorplan
   make density

.. code-block:: none

   SIGNOFF PASS dsb_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dsb_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's only open item is its die goal, which ``signoff/pending`` lists:

.. code-block:: none

   fail die_area_um2: 9.5633e+06 (at most 7e+06)

The block is therefore not signed off, and ``signoff run --release`` was not
run. ``drc`` and ``lvs`` passed at both levels on the filled GDS. ``record``
passed at both levels against ``runs/signoff.csv``, which was renewed with
``--record`` on a clone of ``bb7736c`` before the release commit
(``a494222``); the commits between them change the bad case of the
equivalence check and the text of the pending rows, not the layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, worst over both modes and three corners
     - +0.348 ns
     - +0.880 ns
   * - hold
     - +0.093 ns
     - +0.111 ns
   * - flat timing across the hierarchy, ``make flat-timing-top``
     -
     - setup +0.242 ns (slow), hold +0.081 ns (fast)
   * - cells as routed, fill aside (``placed_cells``)
     - 60,765, 1,024 of them spares
     - 27,006, 424 of them spares and revision ties; the block 270,066
   * - synthesized cells (``synth_cells``)
     - 47,934 (47,474 in release 1.4)
     - 18,518 (14,944)
   * - die
     - 1,005.6 x 1,976.94 um (1.988 mm2)
     - 4,161.12 x 2,298.24 um (9.563 mm2)
   * - spare cells
     - 64 groups, 13,122 um2, 1.38%
     - 26 groups in three rows, 5,331 um2, 1.09%
   * - routed utilization of the core, ``make layout-figures``
     - 69.9%
     - 44.3%
   * - wire length
     - 3.245 m
     - 2.575 m (2.329 m in release 1.4)
   * - static drop (``ir``)
     - VDD 3.38 mV (0.28%), VSS 3.92 mV (0.33%)
     - VDD 10.21 mV (0.85%), VSS 9.11 mV (0.76%)
   * - both levels added, ``make ir-sum``
     -
     - VDD 13.598 mV (1.13%), VSS 13.031 mV (1.09%)
   * - power on the ``workload`` run
     - 40.5 mW
     - 183.2 mW (174.0 in release 1.4)
   * - bench, eleven runs, simulated in sign-off
     - pass, 95 s in all
     - pass, 82 s in all
   * - coverage, lines and branches
     - 98.6%, 97.2%
     - 98.1%, 96.4%
   * - mutants, all and control
     - 90.0% (27 of 30), 90.0% (18 of 20)
     - 90.0% (27 of 30), 95.0% (19 of 20)
   * - ``clk_core`` register spread, slow and fast
     - 0.134 ns, 0.074 ns
     - 0.107 ns, 0.078 ns
   * - memory clock lead over the registers around them, slow
     - 0.493 to 0.574 ns
     - 0.444 and 0.549 ns
   * - global-route overflow over the adjusted capacity, default seed
     - none
     - 1 track on 1 Metal5 gcell edge (listed open)
   * - router DRC and antenna violations
     - 0
     - 0
   * - scan chains
     - 4 x 2,068 flops
     - 4 x 1,186 to 1,187 flops

Against release 1.4 the top's setup rose from +0.437 to +0.880 ns with the
centre region reaching further west, and its wire grew by 11% with the store
of grants aside (the top has 4,850 more cells). The partition's setup rose
from +0.275 to +0.348 ns with its tree built to 0.07 ns.

The project's own checks in the same command all passed: the scan shift
through every chain, the reset state of every control output, the withdrawn
macro in every netlist, DEF and GDS, the reset domain check of both levels'
synthesized netlists (8,272 and 4,746 registers with an asynchronous clear,
none cleared from another domain), flat timing of both levels in both modes, and the
layout figures of both levels against ``doc/layout_bounds.csv``. Each own
check's bad case failed as it must.

Hand-off and interfaces
-----------------------

``make handoff top-liberty images spare-pictures region-picture spare-map``
on the same build wrote the 28 hand-off views with their manifest. The
withdrawn-macro check passed on every hand-off file and both DEFs, and the
pin-order check on 176 ports of the partition and 282 of the top. The top's
Liberty model agreed with the routed top within 2.9 ps on every arc, against
the tolerance of 10 ps (:doc:`top_liberty`). The layout pictures, the spare
maps and pictures and the picture of the strip's regions in ``doc/images``
come from this build. ``make check-floorplan`` passed at both levels, with
the top's regions at 0.188 (west), 0.700 (centre), 0.105 (memories) and
0.612 (east) of their room against 0.70 and every named cell inside its
region.

``make interface-figures`` on the same build gave a longest MAC connection
of 914 um (697 in release 1.4), from ``mac_out_data[25]``'s register,
``dm_ready`` to its furthest register 637 um (1,057) and a worst output load
of 0.232 pF on ``mac_out_data[31]``'s 2x buffer (0.172 on ``dm_data[28]``).
The MAC link's output registers now stand further from their pins in the
east band, and the ``dm_`` registers nearer. Timing meets at every port.

Density
-------

``make density`` ran sign-off's ``drc`` with the kit's density rules on
each level's filled GDS of this build (``signoff/dsb_partition_density.toml``,
``signoff/dsb_top_density.toml``, each with its own ``--out``):

.. code-block:: none

   dsb_partition_density: FAIL drc, 3 of 5 items passed
     fail rule/TM1.c: Min. global TopMetal1 density 25.00%
     fail rule/TM2.c: Min. global TopMetal2 density 25.00%
   dsb_top_density: FAIL drc, 3 of 5 items passed
     fail rule/AFil.g: Min. global Activ density 35.00%
     fail rule/TM2.c: Min. global TopMetal2 density 25.00%

As in release 1.3, every density rule of Metal1 to Metal5, global and per
800 um window, passed at both levels, and TopMetal1's at the top. The
partition leaves TopMetal1 to the top, which fills it over the partitions,
and TopMetal2 and Activ are the chip's to fill. The kit's deck on the same
filled GDS (``run_drc.py --density_only``, run by hand outside the build)
gave the figures of each layer:

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - partition
     - top
   * - Activ
     - 35% to 55%
     - 36.08%
     - 34.82%
   * - GatPoly
     - at least 15%
     - 19.92%
     - 20.09%
   * - Metal1
     - 35% to 60%
     - 45.36%
     - 46.64%
   * - Metal2
     - 35% to 60%
     - 38.78%
     - 41.67%
   * - Metal3
     - 35% to 60%
     - 37.65%
     - 39.54%
   * - Metal4
     - 35% to 60%
     - 40.72%
     - 43.43%
   * - Metal5
     - 35% to 60%
     - 39.86%
     - 40.71%
   * - TopMetal1
     - 25% to 70%
     - 8.53%
     - 47.55%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%

CI
--

The first ``.ci/run`` on a clean clone of ``bb7736c``, with HOME unset,
failed in ``make equiv-case``: swapping the first two-input nand of the
routed partition ended in the equivalence checker with no relation found
between the registers (exit 2), where the case expected a difference (exit
1). The first three nands ended so. The case now accepts either verdict,
since both fail the check (``91be847``). ``.ci/run`` then passed on a clean
clone of ``a494222`` in 21 minutes, while the release's whole sign-off ran
beside it; ``a494222`` and ``d028db9`` differ in the text of the pending
rows alone. It passed again on a clean clone of ``b43f370``, with the
release's documents, in 18 minutes.

Not run
-------

The ECO rehearsal was not run on this release. Its patches and change files
were written against the release 1.3 layout and run at its commit
``8583184`` (:doc:`eco_rehearsal`); neither CI nor ``make signoff`` runs
them. Timing with the fill and the kit's extra rules on the filled GDS were
not run. No bench case fills the store of grants aside from the ports; the
code table's unit bench fills it. No bench run needs the cursor's wait: with
the wait taken out of the cursor all eleven runs passed, since in each the
grants aside are written before the first result of their frame arrives.
The list cursor's unit bench shows the wait, and the lost marker of a
refusal run, which the wait also covers, is not driven from the ports.
