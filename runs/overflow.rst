Global-route overflow
=====================

Global routing must leave no overflow against the adjusted capacity before
detailed routing. Both levels routed in detail without a violation in every
run below, and the router reported free raw tracks on every overflowing
gcell edge, so none of the overflow is over the raw capacity.

Cause
-----

In both levels the overflow gathered in the columns of the TopMetal1 supply
straps. Each Metal1 rail joined each strap through a via stack as wide as
the strap (4 um) at every row, so the landings on Metal2 to Metal5 took
about 4 um of tracks in each strap's column. In the partition these columns
lie in the passage west of ``cb3``, where the wires from the pins to the
upper half pass the lower pair (vertical congestion at x = 590 and 640 um).
At the top they cross the strip's east-west buses between 2,200 and 2,900 um
(horizontal, on Metal3):

::

   violation type: Vertical congestion
        comment: capacity:15 usage:18 congestion:3
        bbox = (640.8000, 842.4000) - (648.0000, 849.6000) on Layer -

Fix
---

Each rail's via stack is now one cut wide (``add_pdn_connect -max_columns``,
``rail_via_columns``). The top's Metal3 keeps 0.3 of its tracks for pin
access in place of 0.4, since the strip's cells stand at half density. A
trial that thinned the partition's placement to 40% beside the lower pair's
inner edges made it worse (93 tracks after repair) and was taken back, as was
an earlier trial with blockages at every memory corner.

.. list-table::
   :header-rows: 1

   * - level, layout
     - overflow after global routing and repair
   * - partition, stacks as wide as the strap
     - 37 tracks
   * - partition, stacks one cut wide
     - 6 tracks
   * - partition, stacks one cut wide, tree built to 0.10 ns (closure build)
     - 21 tracks on 19 gcell edges, beside ``cb3``'s west edge and corners
   * - top, stacks as wide as the strap
     - 85 tracks
   * - top, stacks one cut wide
     - 23 tracks
   * - top, Metal3 at 0.3
     - 9 tracks
   * - top, Metal3 at 0.3, tree built to 0.10 ns with bounded clusters (closure build)
     - 11 tracks

Metal5 straps over the memories only
------------------------------------

The closure build's partition overflowed at ``cb3``'s north-west corner, above
its pins, in Metal3 and Metal5 alike. The Metal5 straps ran across every row
at a pitch of 37.8 um, yet they joined nothing but the memories' Metal4 pins
to the TopMetal1 straps, since the cells' rails reach TopMetal1 through their
own stacks. A trial placed them in the memories' grid over the memories
alone (``metal5_straps_over``). That gave the partition's global router 13%
more Metal5 (548,107 against 485,633 gcell tracks), and the overflow fell to
10 tracks on the first route and to 4 on 3 gcell edges after repair, none of
them on Metal5:

::

   Metal3          300211        114702           38.21%             1 /  0 /  4
   Metal5          548107        111219           20.29%             0 /  0 /  0
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The partition routed clean with setup +0.301 ns and hold +0.093 ns after the
routed repair, but the clock tree built on the new placement failed the
layout figures: the ``clk_core`` registers spread by 0.193 ns at the slow
corner (bound 0.15), between configuration registers on the root nets of
their clock gates (1.618 ns) and others on gated leaves 300 um long
(1.811 ns), and ``cb0``'s clock pin led the registers around it by only
0.267 ns (bound 0.4 to 0.6). Bounding the leaf clusters to 100 um, as at the
top, made the tree later as a whole and left the spread at 0.182 ns, with
three memories outside their lead. A third tree, unbounded but with the
memories' taps sought up to 1,200 um away as at the top, brought four of the
five leads within bounds (``cb0`` at 0.380 ns) and left the overflow at 4
tracks, but the spread stayed at 0.182 ns. Its ends are the configuration
registers, each field behind a clock gate of its own with three to six
registers: ``ctrl_q`` hung straight on the gates' root nets (1.624 ns) and
``eq_step_q`` and ``trk_step`` on leaves up to 300 um long (1.805 ns), while
the other 7,650 registers lay between 1.64 and 1.77 ns. The partition therefore keeps its Metal5
straps across the rows in this release, and the change waits for a tree set
up for that placement.

At the top the straps across the strip also joined nothing but the two
memories, and they now lie over those alone.

Partition abstract
------------------

The top, rebuilt on the trial partition, first overflowed by 9 tracks over
the partitions themselves, where gcells had a capacity of 2. The
partition's abstract had drawn each signal layer as its own shapes grown a
little, and the top's router had threaded about 1,000 wire segments on
Metal2 to Metal5 through the gaps, each reaching more than 20 um inside a
partition (the closure build held about 640 such segments). The abstract
now closes every signal layer beyond 20 um of the partition's edge, so that
the top routes to the pins and not across a partition. A trial that closed
the layers over the whole partition overflowed the channels between the
partitions by 66 tracks and was not kept.

Other trials
------------

Two more trials were judged at global route on the partition and not kept:

- Each rail joined every second strap of its net, which halved the stacks in
  each strap column. The partition overflowed by 2 tracks after repair (4
  without), within the spread between runs, and its setup at global route
  fell to -0.158 ns. At the top the same rule cut the straps in the channels
  between the partitions off the grid, since those reach it only through
  the strip's rails.
- The clock trees' non-default rule (double spacing) on the root net alone,
  in place of the upper half of the levels, since seven clock nets crossed
  the first overflowing edge. The partition overflowed by 5 tracks after
  repair.

.. list-table::
   :header-rows: 1

   * - level, layout
     - overflow after global routing and repair
   * - partition, Metal5 straps over the memories only (trial)
     - 4 tracks on 3 gcell edges, at ``cb3``'s north-west corner and in
       the 4.8 um margin east of it
   * - top, on that partition, abstract of grown shapes (trial)
     - 9 tracks, over the partitions
   * - top, on that partition, abstract closed beyond 20 um of the edge
       (trial)
     - 8 tracks on 8 gcell edges, in the strip's strap columns
   * - top, on the closure partition, Metal5 over its memories, abstract
       closed beyond 20 um (release)
     - 10 tracks on 10 gcell edges

Release 1.0 left 21 tracks in the partition and 10 at the top. The runs
below were made on the release's RTL, each stage run alone from the
release's databases at the same thread count, and judged at global route
and, for the partition, by the routed layout figures.

Partition
---------

With the Metal5 straps over the memories alone and the taps reaching
1,200 um, the tree came out at 0.104 ns, but ``cb0`` was tapped only
0.384 ns ahead. Each tap is now tried with ``sg13g2_buf_4`` and ``buf_8``,
which brought all five leads to 0.49 to 0.50 ns. Routed, that layout spread
by 0.186 ns (1.623 to 1.809 ns). The late registers were the configuration
fields ``eq_step_q`` and ``trk_step`` and the tracker's coefficient
registers, all gated and all around ``cb3``'s north-west corner, where the
corridor's wires turn into the macro's pin edge and the clock nets were led
round the congestion. Global routing estimates of the same tree gave
0.155 ns with the same ends, while placement estimates gave 0.098 ns.

.. list-table::
   :header-rows: 1

   * - trial (on Metal5 over the memories, two tap buffers)
     - overflow after repair
     - routed ``clk_core`` spread, slow
   * - as it stands
     - 8 tracks, 6 of them in the 4.8 um slot east of ``cb3``
     - 0.186 ns
   * - slot east of ``cb3`` widened to 14.4 um
     - 9 tracks, the slot filled to 43 of 41
     - not routed
   * - both slots closed to Metal2 to Metal4
     - 14 tracks, in the corridor west of ``cb3``
     - not routed
   * - tree built to 0.06 ns
     - the same tree as at 0.10 ns
     - 0.186 ns
   * - leaf clusters within 100 um
     - 4 tracks
     - 0.175 ns
   * - clock nets on Metal4 and Metal5
     - 5 tracks
     - 0.177 ns
   * - both of the last two
     - 7 tracks
     - 0.162 ns
   * - sharper clock edges (70 ps at the registers)
     - 5 tracks
     - 0.240 ns
   * - lower pair stacked at the west edge
     - none
     - 0.103 ns

Four more tries changed nothing or made it worse and were not kept: the
tree builder's own evening-out of the tree (``repair_clock_tree``), which
judged its rounds by a skew that counts the macro taps and undid them,
copies of clock gates (no copy was made), TopMetal1 for signals (36,655
gcell tracks, most under the straps, which overflowed themselves), and
moving late gated branches to earlier tree nets on global-route estimates,
which made the spread wider (1.598 to 1.796 ns).

The vertical wires past the lower pair were the cause of both the overflow
and the late branches. Split to the side edges, the pair left a corridor of
258 um and two slots of 4.8 um at the die edges; a slot held 13 tracks a
gcell and the router filled it, and widened or closed it moved the overflow
into the slot or the corridor. Stacked at the west edge, ``cb3`` 291 um
below ``cb2``, the pair leaves one corridor of 569 um. At the 57% outline
that layout routed without overflow, with a spread of 0.103 ns, and at the
62% that the requirements ask for, in eleven strap pitches in place of
twelve, it also routed without overflow:

::

   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   (after the repair on global routes no gcell edge exceeds the adjusted capacity)

Top
---

The release's report put the top's overflow in the strip's strap columns.
A global route of the release's tree with every rail stack in the strip
removed still overflowed by 9 tracks, at the same gcells (2,736 um, 216 um,
108% of what detailed routing can fill), so most of it was local demand:
the code table's 32 gated lists and the reassembler's cursors packed among
``u_part1``'s result buses, below the partitions' pins. Removing the
double-spaced rule from all 357 clock nets gave 6 tracks. Global routing
with more rounds, without timing weights, and with other layer adjustments
gave 1 to 20 tracks and was not kept.

.. list-table::
   :header-rows: 1

   * - top trial
     - views of the partition
     - overflow after repair
   * - release 1.0
     - release 1.0
     - 10 tracks on 10 gcell edges
   * - double-spaced rule on the root nets alone
     - release 1.0
     - 9 tracks
   * - and the placer's routability aim at 0.9
     - release 1.0
     - 3 tracks
   * - the same
     - stacked lower pair, 57%
     - 2 tracks
   * - and two free sites beside the code table's cells
     - stacked lower pair, 57%
     - 1 track
   * - and beside the cursors' cells
     - stacked lower pair, 57%
     - none
   * - the same, rebuilt
     - that partition routed again on its own guides
     - 3 tracks, at strap columns
   * - and rails joining every fourth strap in the strip
     - the same
     - 2 tracks, at a plain column and the partitions' pin row
   * - and a 90 um band above the memory row
     - the same
     - 1 track, none after a full route of the repaired netlist
   * - all of it, the build below
     - stacked lower pair, 62%
     - none

The runs showed that the top stood within a track or two of its capacity, so
every fix stays in: the stacks cost 3 of the 26 tracks of each gcell edge at
a strap column, and the band adds rows where the buses meet the pins. A
full route of the repaired netlist, tried where the incremental update left
overflow, stood in the groute stage of the signed-off commit ``f5aa027``; its
case never arose there, and it was taken out after that run, since it rested
on the router's own trial commands. The groute stage without it gave
byte-identical databases and guides at both levels. The route stage now reads the guides that the groute stage wrote,
in place of routing again, since that second route had left 2 tracks where
the judged one left none.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - this build
   * - partition
     - 21 tracks on 19 gcell edges
     - none
   * - top
     - 10 tracks on 10 gcell edges
     - none

The figures of this build are in :doc:`signoff` (build of the stacked lower
pair). Detailed routing is clean at both levels.
