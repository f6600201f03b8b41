Release 1.6
===========

Release 1.6 is commit ``d6be179``. It mends the hold time-out of a channel
whose frame begins after a silence, and lays both levels out again. The
store of grants that stand aside is as in release 1.5 (see Not mended).

Defect and cause
----------------

A channel that began a frame after a silence was quiet. The code table set
a channel's quiet flag at the end of a period of ``HOLD_TIMEOUT`` cycles in
which no result or marker of the channel reached the reassembler, and
cleared it only when one did. A channel that began a frame after two silent
periods therefore stayed quiet through its first interval and that
interval's despreading, at least 3,200 cycles at full rate. A grant that
waited for the list of that frame in this time, on either hold condition,
timed out at once and released the list of a running frame, and the frame
lost every symbol.

Mend
----

Each partition gives the top a one-cycle pulse on ``chip_arrived`` for each
chip of an enabled, aligned channel that leaves its front-end crossing. The
code table counts it as it counts a word at the reassembler: it keeps the
channel heard for the period and clears its quiet flag at once. A channel
whose frame has begun is therefore never quiet while the chips of that frame
arrive, whatever it did before, and the time-out never releases the list of
such a frame. A disabled channel, or one that is not aligned, writes no chip
and counts nothing, so a stopped channel still falls quiet and its list is
still released by the time-out. The new outputs take the 3.0 ns budget of
the partition's other ``clk_core`` outputs (``doc/clocking.rst``, Port
budgets), and the interface's section Grants states the quiet rule as built.

Tests
-----

The case ``quiet_start`` joins the ``holds`` run. Channels 0, 1 and 6 stay
silent for 20,550 cycles, more than two periods of ``HOLD_TIMEOUT`` 8,000,
then channels 0 and 1 begin frames 10 and 20 together. Channel 0's grant of
frame 12 waits for the list of frame 10 (first condition), and modem 44's
grant on channel 6 for frame 30 waits while channel 1's list of frame 20
holds it (second condition). ``HOLD_TIMEOUT`` is 8,000 rather than its reset
value, which would need a silence of more than 262,144 cycles; 8,000 stays
above the 3,200-cycle interval at full rate, as the interface asks. On the
mended RTL ``HOLD_TIMEOUTS`` reads 0, ``GRANTS`` rises only after the last
chips of frames 10 and 20 (at cycles 7,310 and 7,973), and every symbol of
the six frames arrives. On release 1.5's RTL (``512c007``) with this
testbench the case fails and the other eight pass:

.. code-block:: none

   read of 4012 (HOLD_TIMEOUTS behind the grant of channel 6 frame 30) gave 00000002, expected 00000000
   BENCH: GRANTS read 7 at cycle 2668, before the last chips of frames 10 and 20, so a waiting grant was written while its list was in use
   channel 0 frame 10 interval 0 gave 0 of its 128 words
   read of 4015 (UNGRANTED) gave 00000200, expected 00000000
   BENCH FAIL quiet_start: 25 errors

The code table's unit bench lets channel 5 fall quiet, then drives chip
pulses alone while a grant waits behind its list: no time-out may follow
while they arrive, and one must follow once they stop. Its bad case
``code_table.chips_unheard`` counts the words at the reassembler alone and
fails the step, and the testbench case ``bench.holds.chips_unheard`` binds
the same fault into the block, where ``quiet_start`` fails on the read of
``HOLD_TIMEOUTS``.

Not mended
----------

A grant that must wait while all 32 entries of the store aside are in use
still stays in the parser, and every later packet waits behind it. No mend
was found that the block's memories allow. Under the interface's rules the
grants of frame F+2 of every channel may be sent from the start of F, and
each waits until the results of F have left the reassembler. A list holds a
grant for each of its 128 codes, so the 16 channels can have 2,048 grants
waiting at once with no stall at all, and with ``dm_ready`` holding back the
results of F-1 the grants of F+1 wait as well, up to 4,096. An entry holds 31
bits, so a store for 2,048 grants holds 63,488 bits, 3.9 times a 512x32
macro. The requirements fix the memories at 22, with the code-state table in
two of them, and the store of 32 entries already fills the top's centre
region to its bound (a store of 64 entries did not place, :doc:`release_1_5`).
Writing such a grant into the table at once needs a third slot a modem,
since a modem granted in frames F, F+1 and F+2 of one channel has three
grants live, and the table keeps two, one for each parity. A rule that the
MAC keeps at most 32 grants waiting would let the store serve every packet,
but it would take back the early grants of F+2 that the interface allows.
The RTL of the store, the interface's text on it and the README's open item
are therefore as in release 1.5.

Layout
------

The first whole sign-off of the partition on the new RTL (``607e0db``)
failed two checks. ``sdc`` found no port budget for ``chip_arrived``, which
now takes the 3.0 ns of the other ``clk_core`` outputs, and ``bench``
stopped on ``FIGURE quiet_start_grant_cycles 100 2601``, since a figure line
holds one number. CI on the same commit also found the reset-state check
unable to find the bracketed ``chip_arrived[0]`` to ``[3]`` in its log, since
it looked each output up as a pattern; it now matches the name as fixed text.

``make signoff`` on the next release candidate (``09ecd16``) stopped in the
partition's layout figures: the routed partition reached 70.36% of its core
against the 70% bound. This release's netlist is 2,542 um2 smaller at
synthesis, and the outline, which counted the scan swap as 1.15 times the
cell area and the spares as 1.35% of that, came out two rows shorter, while
the repairs after placement added 1,452 um2 more than in release 1.5. The
netlist's flops and their scan replacements give 1.152, and the 64 spare
groups take 1.43% of the cells with scan. With 1.153 and 1.44% the outline
is 521 rows again, the routed partition reaches 69.09% and its ``clk_core``
registers spread over 0.127 ns. A trial that kept the outline and lowered
the clock-tree stage's setup margin from 0.4 to 0.3 ns reached 69.56% but
spread the registers over 0.157 ns, and was not kept.

On that partition the top failed sign-off's ``electrical`` at the slow
corner: the port buffer of ``scan_out[2]`` stood beside ``u_part0`` at the
east end, 3.1 mm from its pin on the west edge, and drove 0.556 pF by the
flow's extraction and 0.626 pF at sign-off's max RC, against 0.6. The routed
repair now counts a load within 12% of its limit as a violation at the top,
but the port's net is kept as placed, so it could not buffer it. The scan
outputs' port buffers now join the west region behind their pins, and the
check passes.

Flat timing of the block then found chain 17's first flop 1 ps short of hold
in shift mode at the fast corner (``scan_in[17]`` to
``u_code_table.g_aside[12]``). The block's mean clock arrival, from which a
tester's scan inputs count, takes in the partitions' registers, which on
this tree stand about 0.2 ns ahead of the top's at the fast corner, while the
top's own timing sees only its own registers. The flow now repairs the
scan inputs' hold at the top with 0.3 ns in hand, and flat timing passes with
a worst hold of +0.019 ns (``dm_ready`` to ``u_reassembler.symbol_event``,
fast corner; +0.081 ns in release 1.5).

The top's tree is about 0.4 ns deeper than in release 1.5 (2.97 against
2.55 ns mean at the registers, slow corner), from the first layout of this
release's RTL on, and the tree builder reports it at 0.122 ns where it is
asked for 0.10; asked for 0.08 it gave the same tree. As routed the top's
``clk_core`` registers spread over 0.172 ns against the project's 0.15, from
the store's flops at the centre's west end (2.860 ns) to partition 0's
cursor at the east end (3.032 ns). Setup and hold are met at sign-off and in
flat timing, and the miss stands in ``signoff/pending``. Global routing ends
without overflow at both levels on the default seed.

Verdicts
--------

From a clean clone of that commit, placed beside the locked limits, with
``build`` a link to an empty cache folder, one command rebuilt both levels
from the RTL to GDS, ran the project's checks and then the whole sign-off of
each level, in 35 minutes. More ran on the same build, the density run in
20 minutes:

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
``--record`` on a build of ``e0c1f58`` before the release commit; the two
commits differ in ``runs/signoff.csv`` and the text of the pending rows.
The project's layout check of the top ended open on its one listed miss:

.. code-block:: none

   MISS  skew_ns          clk_core/slow      0.172  4173 registers, bound - to 0.15, ... listed as layout_figures.dsb_top.skew_ns.clk_core.slow
   layout figures of dsb_top: open, 1 listed misses

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup, worst over both modes and three corners
     - +0.395 ns
     - +0.849 ns
   * - hold
     - +0.087 ns
     - +0.103 ns
   * - flat timing across the hierarchy, ``make flat-timing-top``
     -
     - setup +0.389 ns (slow), hold +0.019 ns (fast)
   * - cells as routed, fill aside (``placed_cells``)
     - 61,483, 1,024 of them spares
     - 26,747, 424 of them spares and revision ties; the block 272,679
   * - synthesized cells (``synth_cells``)
     - 47,860 (47,934 in release 1.5)
     - 18,489 (18,518)
   * - die
     - 1,005.6 x 1,976.94 um (1.988 mm2)
     - 4,161.12 x 2,298.24 um (9.563 mm2)
   * - spare cells
     - 64 groups, 13,122 um2, 1.38%
     - 26 groups in three rows, 5,331 um2, 1.09%
   * - routed utilization of the core, ``make layout-figures``
     - 69.1%
     - 43.8%
   * - wire length
     - 3.196 m
     - 2.639 m
   * - static drop (``ir``)
     - VDD 2.74 mV (0.23%), VSS 3.34 mV (0.28%)
     - VDD 10.11 mV (0.84%), VSS 9.70 mV (0.81%)
   * - both levels added, ``make ir-sum``
     -
     - VDD 12.855 mV (1.07%), VSS 13.035 mV (1.09%)
   * - power on the ``workload`` run
     - 38.6 mW
     - 175.2 mW
   * - bench, eleven runs, simulated in sign-off
     - pass, 98 s in all
     - pass, 82 s in all
   * - coverage, lines and branches
     - 98.6%, 97.2%
     - 98.1%, 96.4%
   * - mutants, all and control
     - 90.0% (27 of 30), 90.0% (18 of 20)
     - 90.0% (27 of 30), 95.0% (19 of 20)
   * - ``clk_core`` register spread, slow and fast
     - 0.127 ns, 0.070 ns
     - 0.172 ns (listed), 0.104 ns
   * - memory clock lead over the registers around them, slow
     - 0.484 to 0.550 ns
     - 0.480 and 0.520 ns
   * - global-route overflow over the adjusted capacity, default seed
     - none
     - none
   * - router DRC and antenna violations
     - 0
     - 0
   * - scan chains
     - 4 x 2,069 flops
     - 4 x 1,186 to 1,187 flops

The project's own checks in the same command all passed, the top's layout
figures with their one listed miss: the scan shift through every chain, the
reset state of every control output (with ``chip_arrived``), the withdrawn
macro in every netlist, DEF and GDS, the reset domain check of both levels'
synthesized netlists (8,276 and 4,746 registers with an asynchronous clear,
none cleared from another domain), flat timing of both levels in both modes,
and the layout figures of both levels against ``doc/layout_bounds.csv``. Each
own check's bad case failed as it must.

Hand-off and interfaces
-----------------------

``make handoff top-liberty images spare-pictures region-picture spare-map``
on the same build wrote the 28 hand-off views with their manifest. The
withdrawn-macro check passed on every hand-off file and both DEFs, and the
pin-order check on 180 ports of the partition and 282 of the top. The top's
Liberty model agreed with the routed top within 6.6 ps on every arc, against
the tolerance of 10 ps (:doc:`top_liberty`). The layout pictures, the spare
maps and pictures and the picture of the strip's regions in ``doc/images``
come from this build. ``make check-floorplan`` passed at both levels, with
the top's regions at 0.190 (west), 0.696 (centre), 0.105 (memories) and
0.609 (east) of their room against 0.70 and every named cell inside its
region.

``make interface-figures`` on the same build gave a longest MAC connection
of 803 um (914 in release 1.5), from ``mac_in_data[31]`` to the receive
FIFO, ``dm_ready`` to its furthest register 1,120 um (637) and a worst output
load of 0.213 pF on ``dm_data[1]``'s 2x buffer (0.232 on ``mac_out_data[31]``
in release 1.5). Timing meets at every port.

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

As in release 1.5, every density rule of Metal1 to Metal5, global and per
800 um window, passed at both levels, and TopMetal1's at the top. The
partition leaves TopMetal1 to the top, which fills it over the partitions,
and TopMetal2 and Activ are the chip's to fill. The kit's deck on the same
filled GDS (``run_drc.py --density_only``, run by hand outside the build, on
a build of ``e0c1f58`` whose filled GDS files have the same sha256 as the
release build's) gave the figures of each layer:

.. list-table::
   :header-rows: 1

   * - layer
     - limits
     - partition
     - top
   * - Activ
     - 35% to 55%
     - 35.83%
     - 34.59%
   * - GatPoly
     - at least 15%
     - 19.92%
     - 20.09%
   * - Metal1
     - 35% to 60%
     - 45.28%
     - 46.58%
   * - Metal2
     - 35% to 60%
     - 38.76%
     - 41.67%
   * - Metal3
     - 35% to 60%
     - 38.17%
     - 39.96%
   * - Metal4
     - 35% to 60%
     - 40.95%
     - 43.56%
   * - Metal5
     - 35% to 60%
     - 39.86%
     - 40.44%
   * - TopMetal1
     - 25% to 70%
     - 8.53%
     - 47.53%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%

CI
--

``.ci/run`` with HOME unset passed on a clean clone of ``e0c1f58`` in 19
minutes, and again on a clean clone of the release commit ``d6be179`` in 19
minutes, while the release's whole sign-off ran beside it, and on a clean
clone of ``de2fed7``, with the release's documents, in 18 minutes. Earlier
runs on ``607e0db`` and ``09ecd16`` failed, on the faults that the section
Layout gives.

Not run
-------

The ECO rehearsal was not run on this release. Its patches and change files
were written against the release 1.3 layout and run at its commit
``8583184`` (:doc:`eco_rehearsal`); neither CI nor ``make signoff`` runs
them. Timing with the fill and the kit's extra rules on the filled GDS were
not run. No bench case fills the store of grants aside from the ports; the
code table's unit bench fills it. The quiet rule's case runs at a
``HOLD_TIMEOUT`` of 8,000, not at the reset value. The bench was not run in
Verilator outside sign-off, whose bench check runs it there.
