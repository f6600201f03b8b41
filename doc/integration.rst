Integration notes
=================

The block is placed at the chip as one hard macro, ``dsb_top``, which holds
the four ``dsb_partition`` instances and 22 RM_IHPSG13_1P_512x32_c2_bm_bist
macros. The figures below come from the release 1.6 build of both levels,
one ``make signoff`` from a clean clone of commit ``d6be179``, and from the
views that ``make handoff`` wrote from its databases, whose manifest names
the same commit (runs record *Release 1.6*), unless a figure names an
earlier release. Each figure names the report or script that gives it, so
that it can be refreshed from a later run.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff/`` with a
generated ``MANIFEST``. The manifest gives each file's sha256, its corner or
mode, the make target and commit of the stage that wrote it, and whether the
build folder was built from this commit's sources.

.. list-table::
   :header-rows: 1

   * - view
     - files, for each level
     - written by
   * - layout
     - ``NAME.gds``, with the metal fill of the section below
     - ``flow/gds.py``, then ``flow/fill.py``
   * - abstract
     - ``NAME.lef``
     - ``flow/abstract.tcl``
   * - timing
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - ``flow/abstract.tcl``, one corner a session
   * - netlist
     - ``NAME.v``, and ``NAME_power.v`` with supply pins for LVS
     - routed repair, ``flow/abstract.tcl``
   * - parasitics
     - ``NAME_max.spef``, ``NAME_nom.spef``, ``NAME_min.spef``
     - routed repair, ``scripts/spef_corner.py``
   * - constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - ``flow/mode_sdc.tcl``
   * - pin order
     - ``NAME_pins.txt``, also committed as ``doc/NAME_pins.txt``
     - ``flow/pins.tcl``
   * - spare map
     - ``NAME_spares.csv``, also committed as ``doc/NAME_spares.csv``
     - ``flow/spares.tcl``, ``flow/place.tcl``

The kit's extraction rules are nominal only. The slow corner is timed with
max RC and the fast corner with min RC, each with every capacitance 12% off
nominal and the resistance left nominal, which is how sign-off treats these
rules. Each Liberty model is written from the functional SDC without its
``set_driving_cell`` lines, so no driver of the block's own constraints is
counted into an arc, and with that corner's parasitics.

The constraints are the committed SDC of each mode as read on the routed
level, so the port delays name the register nearest the mean clock arrival
(``-reference_pin``) and need no script of the project.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (mm2)
     - source
   * - ``dsb_top``
     - 4,161.12 x 2,298.24
     - 9.563
     - ``SIZE`` of ``dsb_top.lef``
   * - ``dsb_partition``
     - 1,005.6 x 1,976.94
     - 1.988
     - ``SIZE`` of ``dsb_partition.lef``

The four partitions stand in one row along the north edge, 39.84 um apart,
above a strip of the top's own cells. As routed, the top holds 26,747 cells
of its own and a partition 61,483, fill and macros aside (``placed_cells`` of
each level's sign-off report), of which 424 and 1,024 are spare cells and
revision ties. A partition's cells fill 69.1% of its core
and the top's 43.8% of its own (``make layout-figures-partition`` and
``-top``). Of the top's cells, 1,088 are antenna diodes
(``sg13g2_antennanp``), placed beside every partition input and every top
gate that a partition drives, since the partition's abstract gives the
router no gate area on its pins.

The south edge is the long edge. The front end's four groups run from group 3
in the west to group 0 (Metal4, 40 um to 2,040 um from the west corner), and
the demodulator's port and then the MAC link follow east of them (Metal4,
2,121 um to 3,220 um). Clocks, resets, ``test_mode``, ``scan_en`` and the 20
scan chains' ports are on the west edge on Metal3, 20 um to 286 um from the
south corner. ``doc/dsb_top_pins.txt`` gives every port's edge, layer and
centre. ``make check-pins`` holds that order against the hand-off LEF and GDS.

Signals inside the block use Metal1 to TopMetal1. TopMetal2 is free for the
chip over the whole outline.

Metal fill
----------

``flow/fill.py`` adds the fill to each level's GDS as plain shapes on the
fill datatype (22) in the level's top cell, on the kit's 5 nm grid. The
partition fills Metal1 to Metal5 outside its memories. The top fills Metal1
to Metal5 outside the partitions and memories and TopMetal1 over the whole
die, the partitions included. Each level's abstract leaves its outer 20 um
open to the wires of the level above, so each level's fill stays out of that
band and the top fills the partitions' bands along with its own wires. Fill
shapes are 1 to 4.8 um wide and at least 0.42 um from metal and from each
other on Metal1 to Metal5, and 5 to 9.8 um wide and at least 3 um apart on
TopMetal1. In each tile of about 100 um the fill brings metal and fill
together to 50% where the room allows.

The chip must fill Activ, GatPoly and TopMetal2, which the block leaves
unfilled, and Metal1 to TopMetal1 within 20 um of the block's edge, which the
block's abstract leaves open to the chip's wires. The top's Activ is under
the kit's minimum, so the chip's Activ fill must reach over the block. The
figures below are the kit's density deck on the filled GDS of the release
1.6 build. The partition's Metal2 and Metal3
stay under 40% because its wires leave no more room for fill.

.. list-table::
   :header-rows: 1

   * - layer
     - kit's global limits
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
     - 8.53%, filled by the top
     - 47.53%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%

No 800 um window of Metal1 to Metal5 is outside the kit's 25% to 75% at
either level: the deck's window rules found none on the release 1.6 build.
On release 1.2's layouts with the same fill the windows ranged from 33.19% to
49.62% (runs record *Metal fill*). Sign-off's ``drc`` with the density rules
on (``make density``) failed on TopMetal1 and TopMetal2 in the partition and
Activ and TopMetal2 at the top, and on no other rule.

Power
-----

The block has one supply pair, VDD and VSS. Their pins are the block's
TopMetal1 straps, 4.0 um wide at a pitch of 95.04 um (``topmetal1_straps``
in ``flow/settings/dsb_top.tcl``). In ``dsb_top.lef`` VDD has 91 pin shapes
and VSS 89. Every strap is a pin across the south strip, up to 306.68 um
from the south edge, and straps of each net run on through the channels
between the partitions to the north edge. Elsewhere TopMetal1 is an
obstruction. The chip joins the pins from TopMetal2 straps that cross them,
with TopVia2 at each crossing.

The block's own grid carries the current down from there. Over each
partition the top's straps lie on the partition's own TopMetal1 pins. Each
Metal1 rail joins each TopMetal1 strap through a via stack one cut wide
(``rail_via_columns``), and the Metal5 straps join the TopMetal1 straps as
well. The macros' Metal4 supply pins join the Metal5 straps, which cross the
partitions' rows and, at the top, lie over the two memories alone.

The specification allows 3% static drop per rail for the block as a whole. It
is shared out as 1.5% to each level (``ir_drop_pct`` in each level's limits),
since the drops of the partition and the top add. Sign-off feeds each level
at its TopMetal1 pins with an ideal supply and reports the worst static drop
of each rail.

.. list-table::
   :header-rows: 1

   * - rail
     - partition
     - top
     - added
     - share of the 3%
   * - VDD
     - 2.744 mV (0.23%)
     - 10.111 mV (0.84%)
     - 12.855 mV (1.07%)
     - 36%
   * - VSS
     - 3.335 mV (0.28%)
     - 9.700 mV (0.81%)
     - 13.035 mV (1.09%)
     - 36%

The levels' figures are the rail drops of each level's sign-off in the release
1.6 build, added per rail by ``make ir-sum``. The worse rail is VSS. Across
the strip each rail joins only every fourth TopMetal1 strap of its net, which
leaves tracks for the buses to the partitions' pins (runs record *Sign-off of
both levels*), and every second one between 0.55 and 0.80 of the die's width,
where the code table and the reassembler's cursors draw the most current
(22.8 mV of VDD there with every fourth, runs record *Release 1.4*). The
chip's grid down to the TopMetal1 pins may therefore take up to 22.9 mV
(1.91% of the 1.2 V supply) on the worse rail, as long as the block's own
figure holds.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - relation
   * - ``clk_core``
     - 7.8125 ns (128 MHz)
     - 40 ns
     - asynchronous to the others in functional mode
   * - ``clk_fe``
     - 9.765625 ns (102.4 MHz)
     - 40 ns
     - asynchronous
   * - ``clk_mac``
     - 20 ns (50 MHz)
     - 40 ns
     - asynchronous

In shift mode all three clock ports are driven in phase at 25 MHz.

The partition builds its tree to 0.07 ns of skew and the top to 0.10 ns, both
with no useful skew. As
routed, the ``clk_core`` registers spread over 0.127 ns (slow) and 0.070 ns
(fast) in the partition and over 0.172 ns and 0.104 ns at the top, against
the project's 0.15 ns, which the top misses at the slow corner (listed in
``signoff/pending``; ``make layout-figures-partition`` and
``layout-figures-top``). The
insertion delays from each clock port to the registers are those of the
timing models' clock tree arcs, for a rising edge with a zero slew at the
port (``scripts/clock_insertion.py build/handoff``).

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - 2.107 to 3.191
     - 1.314 to 1.992
     - 0.872 to 1.322
   * - ``clk_fe``
     - 1.471 to 1.558
     - 0.947 to 1.022
     - 0.648 to 0.725
   * - ``clk_mac``
     - 1.042 to 1.094
     - 0.717 to 0.769
     - 0.526 to 0.575

The wide range on ``clk_core`` comes from the macros, whose clock pins are
tapped about 0.5 ns ahead of the registers (0.48 to 0.55 ns as routed in
the partition, 0.48 and 0.52 ns at the top). The
models hold these delays, so a chip tree that balances against the models
needs no other figure. The mean arrival at the registers, as the top's
sign-off measured it, is given below.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - 3.096
     - 1.918
     - 1.260
   * - ``clk_fe``
     - 1.588
     - 1.019
     - 0.695
   * - ``clk_mac``
     - 1.187
     - 0.807
     - 0.583

Resets and test
---------------

.. list-table::
   :header-rows: 1

   * - port
     - active
     - minimum length
     - note
   * - ``rst_core_n``
     - low
     - 200 ns
     - asserted asynchronously in its own domain and released there through the block's own synchronizers; every other domain that it clears takes it through a two-stage synchronizer, at that domain's clock edges
   * - ``rst_fe_n``
     - low
     - 200 ns
     - as above
   * - ``rst_mac_n``
     - low
     - 200 ns
     - as above
   * - ``test_mode``
     - high
     - static
     - 0 in functional use. At 1 the tester drives every reset past the synchronizers
   * - ``scan_en``
     - high
     - static while shifting
     - 0 in functional use

The 200 ns covers ten cycles of ``clk_mac``, more than the 88 ns that the
longest crossing's reset handshake needs (the clocking notes, section
Resets). The chip needs no reset sequencing. What each reset clears is given in the interface specification,
section Resets.

The block has 20 scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
15 run through the partitions, four each, and chains 16 to 19 through the
top's own flops. The lengths come from ``scan_chains.txt`` in each level's
build folder, and add up to the registers that sign-off counts (8,276 in a
partition and 4,746 at the top).

.. list-table::
   :header-rows: 1

   * - chains
     - flops per chain
     - lockup latches
   * - 0 to 15, in the partitions
     - 2,069
     - one in the first chain of each partition
   * - 16 to 19, at the top
     - 1,186 or 1,187
     - two in chain 16

Port budgets
------------

The views assume the budgets of the functional SDC. Each delay counts from
the mean clock arrival at the block's registers (see Clocks). Every output
is timed into the load below, and the views were written without a driving
cell.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max
     - min
     - output load
   * - ``fe*``
     - ``clk_fe``
     - 4.4 ns
     - 0
     - 10 fF
   * - ``dm_*``
     - ``clk_core``
     - 3.1 ns
     - 0
     - 10 fF
   * - ``mac_*``
     - ``clk_mac``
     - 11.0 ns
     - 0
     - 25 fF on ``mac_in_ready``, ``mac_out_valid`` and ``mac_out_data``, else 10 fF
   * - ``scan_out*`` (functional)
     - ``clk_core``
     - 3.1 ns
     - 0
     - 10 fF
   * - ``scan_*`` (shift)
     - ``clk_core``
     - 10 ns (a quarter of the shift period)
     - 0
     - 10 fF

The models' check arcs (setup and hold at inputs) hold the specification's
5% on-chip variation derates. Their delay arcs (clock tree and clock to
output) do not, and the chip must derate them as it derates any cell
(``set_timing_derate -early 0.95`` and ``-late 1.05``). With that setting the
top's model matched the routed top within 6.6 ps on every arc of the ``fe``,
``dm_`` and ``mac_`` ports at all three corners (``make top-liberty``, recorded in
``runs/top_liberty.rst``, tolerance 10 ps).

The models leave out path exceptions with ``-through`` or ``-to``. The only
such exceptions bound the crossings between clocks, which no port path
passes.

ECOs
----

Both levels are ready for a metal-only ECO: a fault found after tape-out can
be fixed by changing wires and vias alone, with every cell where it stands.

Spare cells
   Groups of 16 spare cells stand on a grid over the free core of each level,
   142 x 141 um apart in the partition and 319 x 99 um apart in three rows
   across the top's strip (Floorplan, Spare cells). A group holds an
   inverter, a buffer, a delay cell, NAND2, NOR2, AND2, OR2, AOI21, OAI21,
   XOR2, MUX2 and a scan flop, with every input tied low by the group's own
   tie cells. The map of every spare cell, with its group, master and place,
   is in the hand-off as ``NAME_spares.csv``. The partition holds 64 groups and
   the top 26, in three rows across the strip.

Revision field
   Bits 3:0 of ``ID`` are the layout revision, 2 in releases 1.2 to 1.6,
   so ``ID`` reads 0x0D5B0102. Each bit has a pair of tie cells,
   ``u_parser.u_regs.u_revision.gen_bit[i].u_high`` and ``u_low``, placed side
   by side beside the read mux, of which only one is connected. A metal-only
   ECO connects the bit's loads to the other cell of the pair and so advances
   the field.

.. list-table::
   :header-rows: 1

   * - bit
     - release 1.2
     - connected cell
   * - 0
     - 0
     - ``u_low``
   * - 1
     - 1
     - ``u_high``
   * - 2
     - 0
     - ``u_low``
   * - 3
     - 0
     - ``u_low``

Running a metal-only ECO
   An ECO lives in a folder of ``eco/``. The RTL change and the testbench
   change are patches (``rtl.patch``, ``tb.patch``) that make applies to a
   copy of the sources, so that the release's RTL and scripts stay as they
   are. The change of each level is a short Tcl file
   (``eco/NAME/dsb_partition.tcl``, ``eco/NAME/dsb_top.tcl``) that names the
   spare cells and revision ties to use. Three commands are given to it:
   ``net_of PIN`` gives the net on a pin (an open output gets a net of its own),
   ``eco_loads NET`` the inputs on a net, and ``eco_connect PIN NET`` moves an
   input or output onto a net. No tool derives the cell-level change from the
   RTL patch. It is written by hand against the release's netlist, and the
   equivalence checks of sign-off hold it to the patched RTL.

   The ECO stage (``flow/metal_eco.tcl``) starts from a level's routed
   database of the release build, makes the edits, routes every net that they
   touched again and leaves the other wiring as the router allows. A hold miss
   that remains takes the nearest free spare delay cell ahead of its endpoint.
   The stage writes the database, DEF, netlist, parasitics and constraints.
   GDS, metal fill and the partition's views follow as in the release, and
   the top's ECO reads the changed partition's views. ``make rehearsal`` runs all of this for the
   rehearsal and then both levels' sign-off configurations of the change
   (``signoff/dsb_partition_rehearsal.toml``, ``signoff/dsb_top_rehearsal.toml``),
   whose frozen tables start from the release's routed DEF. A new ECO copies
   that folder and those two configurations.

Safeguards of the ECO stage
   The stage stops, with a message that starts ``metal eco:``, when any cell
   was added, removed, moved or resized, checked once after the change file
   and once after all routing. The touched nets are routed without the
   router's own antenna cure, which may add cells. An antenna violation that
   routing leaves is bridged in metal alone (``repair_antennas
   -jumper_only``), and the stage stops if the final antenna check or the
   router's DRC check of the level leaves anything. A net that nothing
   drives cannot be bridged clear, because the ratio at its top layer counts
   the whole net. The hold repair prints each endpoint's hold and setup
   before and after, and the stage stops if hold is still missed after two
   rounds. It does not check setup, which sign-off does.

   Test changes in ``tests/cases`` (``metal_eco_*.tcl``) exercise each
   safeguard on the routed levels of a release build, by default the one in
   the same build folder (``ECO_CASE_BUILD``). ``make metal-eco-cases`` must
   see the stage stop on a resized and on a moved spare cell at the top, and
   runs in CI. ``make metal-eco-marker-cases`` must see one antenna violation
   bridged clear, and the stage stop on an undriven net and on a blocked pin.
   ``make metal-eco-hold-case`` must see a hold miss at a spare flop mended by
   a spare delay cell. These ran on the release 1.2 build. The cases find their cells by rule from two named
   registers, and the antenna and hold cases depend on the route, so a new
   placement can leave them without a violation or a miss (runs record *ECO
   safeguards*).

The rehearsal
   The rehearsal on the release 1.3 build made three changes on the
   release's own routed databases: the revision field from 2 to 3, a skipped
   interval that ends a frame counted in ``INTERVALS`` (partition: spare
   group 38's flop, inverter and AND2), and every hold time-out counted in
   ``GRANT_ERRORS`` (top: spare group 10's OR2). The specification's appendix
   gives their function, which is not part of the release. No cell was
   added, moved or resized at either level, and 11 nets (partition) and 6
   (top) were routed again. The partition's change left one antenna
   violation after routing, which the stage's metal bridge cleared. Setup
   and hold stayed at +0.350 and +0.076 ns in the partition and +0.917 and
   +0.115 ns at the top. The partition's sign-off of the change
   ended SIGNOFF PASS and the top's SIGNOFF OPEN on the die goal alone, with
   ``frozen`` passing at both levels. The ECO stage took 16 s on the partition
   and 8 s on the top (runs record *ECO rehearsal*).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - source
   * - withdrawn macro in every hand-off netlist, LEF, GDS, Liberty, SPEF and SDC, and both DEFs
     - none found in 28 files
     - ``make check-withdrawn-handoff``
   * - pin order against the hand-off LEF and GDS
     - 176 ports (partition) and 282 (top) in place and labelled
     - ``make check-pins``
   * - top model against the routed top, three corners
     - 1,404 arcs within 10 ps
     - ``make top-liberty``
   * - flat timing across the hierarchy, both modes, three corners
     - setup +0.302 ns (slow), hold +0.075 ns (fast)
     - ``make flat-timing-top``
   * - sign-off of the partition
     - SIGNOFF PASS, setup +0.350 ns (slow), hold +0.076 ns (fast)
     - sign-off command, ``report.json`` of the level
   * - sign-off of the top
     - SIGNOFF OPEN, with only the die area open as ``signoff/pending`` lists it
     - sign-off command, ``report.json`` of the level

Every timing check of the top passed, with setup +0.917 ns (slow) and hold
+0.115 ns (fast), and flat timing shows the partition's own paths meeting the
clock inside the top.

Not checked:

- The kit's extra rules. Sign-off leaves them out for designs of over
  10,000 cells. Its DRC and LVS of release 1.3 ran on the filled GDS that the
  hand-off carries and passed at both levels.
- Timing with the fill. The parasitics are extracted before fill.
- The inside of the partitions and macros in the top's DRC and LVS, which
  take them as black boxes. Each partition passed both at its own level.
- The scan outputs in equivalence, which compares both levels with
  ``scan_en`` at 0 only.
- LVS of ``NAME_power.v`` against the hand-off GDS at the chip.
- The partition's model against the routed partition. Flat timing across the
  hierarchy (``make flat-timing-top``) covers the partition's paths at the
  top instead.
- The shift mode through the models, which are written for the functional
  mode only.
