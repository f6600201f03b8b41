Floorplan
=========

The die is a rectangle of 4,161.12 x 2,298.24 um (9.56 mm2, 1.81:1), with the
long edge to the south. The four partitions stand in one row, ``u_part3`` to
``u_part0`` from west to east, above a strip of top logic along the south
edge. The floorplan stage derives the outline from the synthesized netlist
and the macro masters, so it follows the cell area as the RTL changes. The
die is larger than the 7 mm2 that the requirements allow, which is an open
item (see Area budget below).

Sizes
-----

A macro is 416.64 x 191.34 um. With a 10 um halo it takes 436.64 x 211.34 um
(0.0923 mm2). A chip-buffer pair with a 40 um gap at its centre for the write
and result buses is 2 x 416.64 + 40.32 + 2 x 10 = 893.6 um wide, the gap
rounded up to the 0.48 um site.

The partition's core area is

   A = S x f x (1 + p) / u + 5 x 436.64 x 211.34 um2

where S is the cell area of the synthesized netlist, f the scan swap factor
(``scan_area_factor``, 1.153, from the netlist's flops and the scan flops that
replace them), p the spare cells' share (``spare_share``, 0.0144, the 64
groups' area over the cells with scan, see Spare cells below) and u the
starting utilization (``utilization_target``, 0.62). The width W is a whole
number n of TopMetal1 strap pitches (95.04 um) less the channel c between
partitions, the largest multiple of the site within 40 um (39.84 um). n is
sqrt(A / a) + c over the pitch, rounded, with the aspect a (``aspect``,
height over width) at 1.9, and at least enough for the north pair and its
halos inside the core margins. The core height is A over the core width,
rounded up to whole 3.78 um rows. The core margins are 4.8 um across and one
row along.

The top's partitions stand W + c apart, which is the smallest multiple of the
strap pitch not below W, so the top's straps land on the partitions' supply
pins. The floorplan stops if c comes out above 40 um. The die is 4 (W + c) - c
plus twice 9.6 um wide. The strip under the partitions is the higher of two
heights, rounded up to rows: the top's cell area with scan and spares (a
share of 0.0155) at the placement
density of 0.5, plus ``cs0`` and ``cs1`` with halos, over the core width; or
the memory row (one row of margin, a halo rounded up to rows, the macro and
its halo) with a 90 um band above it (``strip_band``) that ``u_part0``'s
buses pass through. The die is the strip, the partition and a halo rounded up
to rows high, and the floorplan stops if it is outside 1.8:1 to 2.2:1.

.. list-table::
   :header-rows: 1

   * - figure
     - present netlist
   * - S
     - 793,582 um2
   * - A
     - 1,958,456 um2 (915,000 um2 of cells with scan and 13,176 um2 of spares)
   * - partition
     - 1,005.6 x 1,976.94 um, 11 pitches, 521 rows
   * - channel
     - 39.84 um
   * - strip
     - 309.96 um (259.16 by area, 306.46 by the memory row)
   * - die
     - 4,161.12 x 2,298.24 um, 9.56 mm2, 1.81:1

In release 1.2 the spare cells took the partition from 495 to 500 rows, 18.9 um taller
(1.0%), and the die from 9.154 to 9.233 mm2 (0.9%). The strip's height is set
by the memory row, so the top's own spares cost no area.

The partitions start at the 62% that the requirements ask for. With the
lower pair split to the side edges, 62% and 60% left hundreds of tracks of
global-route overflow beside the lower macros (see the runs' record Derived
floorplan), and the release 1.0 outline was derived at 57%. With the lower
pair stacked at the west edge, 62% routes without overflow and reaches 69.5%
as routed, within the 70% bound. An aspect of 1.9 gives eleven strap
pitches on the present netlist. At 1.7, the aspect of releases 1.1 to 1.3,
the 2.7% more cell area of release 1.4 rounded to twelve pitches, which
widened the die by four pitches to 9.58 mm2; eleven pitches and 16 more rows
gave 9.48 mm2. Release 1.5's netlist adds five rows (9.56 mm2). Release 1.6's
netlist is 2,542 um2 smaller, and with the earlier estimates of 1.15 and
0.0135 its outline was two rows shorter, which took the routed partition to
70.36% against the 70% bound; with the measured 1.153 and 0.0144 it is 521
rows again and reaches 69.1% as routed.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - content
   * - die
     - 4,161.12 x 2,199.96 um
     - four partitions, the strip
   * - partition
     - 1,005.6 x 1,878.66 um (1.889 mm2)
     - five macros, lanes, equalizer, tracker, crossings
   * - channel between partitions
     - 39.84 um
     - plain, no cells
   * - strip
     - 4,161.12 x 309.96 um below the partitions
     - top logic, ``cs0`` and ``cs1``

The width of 1,005.6 um makes the partitions repeat every 1,045.44 um,
eleven pitches of the TopMetal1 straps, so the top's straps land on the
partitions' supply pins, and leaves channels of 39.84 um, within the 40 um
that the requirements allow.

Area budget
-----------

The requirements allow a die of 7 mm2. At about 2:1 with the south edge long
that is 3,741.7 x 1,870.8 um. The row of four partitions keeps the margins
of today's die, 9.36 um at the east and west edges and 11.34 um between the
partitions and the strip, and channels of 39.84 um. A partition can then be
(3,741.7 - 2 x 9.36 - 3 x 39.84) / 4 = 900.9 um wide, which still takes a
chip-buffer pair side by side (893.3 um). The strip keeps its height of
309.96 um, which ``cs0`` and ``cs1`` with their halos and the band above them
need, so a partition is 1,870.8 - 309.96 - 11.34 = 1,549.5 um tall.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - macros with halos
     - placeable
     - cells at 62%, with scan
   * - partition
     - 900.9 x 1,549.5 um (1.396 mm2)
     - 5 x 0.0923 = 0.461 mm2
     - 0.935 mm2
     - 0.580 mm2
   * - top strip
     - 3,741.7 x 309.96 um (1.160 mm2)
     - 2 x 0.0923 = 0.185 mm2
     - 0.975 mm2
     - 0.604 mm2

The budget is therefore about 0.58 mm2 of cells with scan a partition at the
first placement, and 0.60 mm2 at the top. Repair and the clock tree add some
5% between synthesis and the routed database.

The top, at 0.278 mm2 with scan, is within its share. The partition held
1.174 mm2 with scan at synthesis before the area rework, 0.952 mm2 after it
and 0.876 mm2 with the narrower equalizer words, still 1.5 times its share.
The equalizer's per-channel registers (880 a channel, most of them taps,
delay line, tap correlations and despread sum) alone take 0.26 mm2 with scan,
and the registers of the configuration, writer and read side another 0.21
mm2, most of them specified registers, interval information and lane
accumulators. The runs' records Area by unit and Attempts at the 7 mm2 die
give what limits each unit.

Partition
---------

The pair ``cb0``, ``cb1`` lies along the north edge in R0 with its pins
facing south. The pair ``cb2``, ``cb3`` is mirrored (MX), so that its pins
face north, and both macros stand against the west edge, ``cb3`` 291 um
below ``cb2``. The macros block Metal1 to Metal4, so every vertical wire
between the pins on the south edge and the upper half of the partition
passes the lower pair. Side by side at the centre, with a 40 um gap, they
left 3,324 tracks of overflow at global route. Split to the side edges and
staggered, they left a corridor of 258 um and a 4.8 um slot at each die edge,
and global routing overflowed by 21 tracks at ``cb3``'s corners and in the
slot beside it. Stacked at the west edge, they leave one corridor of 569 um
east of them, and global routing ends without overflow (see the runs' record
Global-route overflow). The lanes, the code-hop ring and the distribution
registers lie between the two pairs. The equalizer, the front-end crossing,
the configuration registers and the tracker with ``trk`` lie south of the
lower pair, beside the partition's pins on its south edge.

Each macro is placed by a rule relative to the core, and its origin is
snapped to the sites and rows:

.. list-table::
   :header-rows: 1

   * - macro
     - rule
     - origin today (um)
     - orientation
   * - ``cb0``, ``cb1``
     - centred pair, 40.32 um apart, a halo below the core's north edge
     - 65.76 and 522.72, 1,689.66
     - R0
   * - ``cb2``
     - against the west core edge, foot at 0.5856 of the core height
     - 4.8, 1,107.54
     - MX
   * - ``cb3``
     - against the west core edge, foot at 0.4288 of the core height
     - 4.8, 812.70
     - MX
   * - ``trk``
     - under ``cb1``, 56.7 um above the core's foot
     - 522.72, 60.48
     - MX

Top strip
---------

The partitions stand in the order of the front-end groups on the pins, so
the four streams run north from their pins into their partitions without
crossing. The front-end register slices sit behind their pins in the west and
are fenced there. The reassembler's inputs and the code table take the
centre, where the partitions' results meet, and the MAC crossings, the parser
with the configuration master and the ``dm_`` registers sit east of them.
``cs0`` and ``cs1`` stand at the east end of the strip on its south edge,
pins facing north, ``cs1`` against the east core edge and ``cs0`` 19.68 um
west of it, so their halos overlap. At the centre they split the
reassembler from the code table, and the 640 nets that cross the centre of
the strip overflowed the bands beside them by 9,680 tracks. At the east end
only ``u_part0``'s buses pass them, over Metal5 and through the 90 um band
above them. The demodulator and MAC pins therefore end west of the macros.
Synthesis keeps the front-end slices, the MAC link, the parser (with the
configuration master), the code table, the reassembler and its skid buffers as
modules and writes the netlist flat, each gate named from its module's path
(``u_mac._123_``), so every cell of these units can be held to a region. The
placement stage fences four regions of the strip, given as shares of its width
and height:

.. list-table::
   :header-rows: 1

   * - region
     - box (shares of the strip)
     - members
   * - west
     - 0 to 0.491 across, 0 to 0.208 up
     - ``u_fe_slice*`` and the buffers of the ``fe`` and ``scan_out`` ports
   * - east
     - 0.505 to 0.79 across, 0 to 0.40 up
     - ``u_mac.*``, ``u_parser.*``, ``u_reassembler.u_dm_out.*`` and the
       buffers of the ``dm_`` and ``mac_`` ports
   * - centre
     - 0.05 to 0.79 across, 0.40 to 0.95 up
     - ``u_code_table.*`` and ``u_reassembler.*``, but for the two below
   * - memories
     - 0.79 to 1 across, 0.40 to 0.95 up
     - ``u_code_table.read_slot*`` and the ties of ``cs0`` and ``cs1``

The east band lies behind the demodulator and MAC pins, from 40 um east of the
die's centre to the memories' halos, and the centre band above it, under the
result pins of ``u_part2`` and ``u_part1``. The centre band starts at 0.05 of
the width, since the code table's store of grants that stand aside outgrew
it from 0.20, and the store's cells go without the placement padding that
the rest of the code table keeps. The code table's read registers sit
over the memories, since the memories' read path takes 6.8 ns of the 7.8 at
the slow corner: with the centre band reaching over the memories, the read
registers stood up to 1.8 mm west of them and the path kept 0.29 ns at global
route. The bands meet at 0.40 of the strip's height, and the centre stops 15
um short of the partitions' halos, since with the bands at 0.45 and the centre
up to the halos global routing overflowed by 4 tracks in the upper band. Other
cells stay outside the fences. The tree builder and the repairs put new cells
only where no fence closes the rows, so the stages lift the fences while cells
come in and draw them again before legalization, and each new cell joins the
fence that it stands in. The scan outputs' port buffers join the west region,
behind their pins on the west edge: left free, the buffer of ``scan_out[2]``
stood beside ``u_part0`` at the east end and drove 3.1 mm of wire, 0.626 pF at
the slow corner against its 0.6. The placer puts cells inside each region by their
connections, at a density of 0.5. The named cells of the code table and of the
reassembler's cursors keep two free sites at each side, and the placer swells
cells where its routes pass 90% of the capacity.

``make check-floorplan`` holds every region's named cells to it on the placed
design, at least 90% inside, and its cell area to at most 70% of the room that
the macros leave. Release 1.2's placement is its bad case
(``make check-floorplan-region-case``): with the named cells of the present
placement moved back to their release 1.2 places, 75% of the east region's
cells (2,506 of 3,345) are inside, and the check fails. The picture
below is the strip of the release 1.6 build (commit ``d6be179``, ``make
region-picture``): each 20 um tile takes the colour of the unit that holds
most of its cell area, shaded by how full it is, with the memories grey. The
partitions stand above it, and the release's figures are in the runs' record
Release 1.6.

.. image:: images/dsb_top_regions.svg
   :width: 100%

The whole routed top of the same build is ``images/dsb_top_final.png``.

.. image:: images/dsb_top_final.png
   :width: 640

Spare cells
-----------

Both levels hold groups of spare cells, so that a fault found after tape-out
can be fixed in the metal masks alone. A group is one row of 16 cells, 54.24
um long and 205 um2:

.. list-table::
   :header-rows: 1

   * - cell
     - kind
   * - ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_dlygate4sd3_1``
     - inverter, buffer, delay
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - two-input gates
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - complex gates
   * - ``sg13g2_sdfrbpq_1``
     - scan flop
   * - 4 x ``sg13g2_tielo``
     - ties, seven inputs each

Every input is tied low and every output is left open. The flop's clock,
reset and scan inputs are tied too, so it stands in no scan chain and no
clock tree and holds 0. The cells are named ``spare_G_KIND`` (for example
``spare_38_flop``), are dont_touch, and are held where detailed placement
legalized them, so no later repair moves them.

The placement stage puts a group at the centre of each cell of a grid over
the free core, after global placement and before detailed placement. A
group is left out where it would come within 10 um of a macro's halo or
where it would straddle a fence's edge; a group inside a fence joins that
fence. The outline counts the spares as a share of the cell area with scan.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - groups
     - area
   * - partition
     - 7 x 14 over the core, 142.3 x 140.7 um apart
     - 64
     - 13,122 um2, 1.38% of the placed cell area
   * - top
     - three rows of 13 across the strip, 319.3 x 98.7 um apart
     - 26
     - 5,331 um2, 1.09% of the placed cell area

At the top the rows stand at a sixth, a half and five sixths of the strip's
height: the lowest among the interfaces in the east band, the others among
the code table and the reassembler and in the free strip. Release 1.2 had
one row at mid-height on a 159.7 um pitch (20 groups, 1.27%), which left the
east band without spares once the interfaces were fenced there. The
memories and the fences' edges leave 13 of the 39 places out.

The four bits of the revision field of ``ID`` come from pairs of tie cells in
``u_parser.u_regs.u_revision``. Each pair is placed side by side at the
loads of its connected cell, next to the read mux, and held there.

The placement stage writes the map of spares and revision ties (level,
group, cell, master and place) to ``spare_map.csv`` of the level's build
folder. ``make spare-map`` copies it to ``doc/dsb_partition_spares.csv`` and
``doc/dsb_top_spares.csv``, and the hand-off carries it as ``NAME_spares.csv``.

Pins
----

All three interfaces sit on the south edge in the neighbours' order. From west
to east it carries front-end groups 3, 2, 1 and 0, from 40 um past the west
end to 40 um short of the centre (2,040.56 um). The demodulator's bits and
the MAC link follow, from 40 um past the centre to 73 um short of ``cs0``'s
halo (3,220.36 um). Clocks, resets, ``test_mode`` and scan are on the west
edge, from 20 um above the foot to 13.5 um below ``u_part3``'s halo. The
partition's pins span its south edge less 20 um at each end. The flow writes the order it placed to ``doc/dsb_top_pins.txt`` and
``doc/dsb_partition_pins.txt`` (``make pin-order``).

Layers and grid
---------------

Partition signals use Metal1 to Metal5. The partition's grid has Metal1
rails, Metal5 horizontal straps over the macros that cross their Metal4
supply pins, and TopMetal1 vertical straps, which are the partition's supply
pins. At both levels the Metal5 straps lie over the memories alone, since
elsewhere they joined nothing and took Metal5 from the wires. The top's
TopMetal1 straps lie on the partitions' straps, and top signals may use
TopMetal1. TopMetal2 is left to the chip. Each rail joins each TopMetal1
strap through a via stack one cut wide, since stacks as wide as the strap at
every row took the vertical tracks of the columns where wires pass the lower
macros. Across the top's strip a rail joins only every fourth strap of its
net, staggered from strap to strap, since a stack at every rail took 3 of the
26 tracks of each gcell edge at a strap column where the east-west buses pass.
Between 0.55 and 0.80 of the die's width, where the code table and the
reassembler's cursors draw the most current, a rail joins every second strap
(``strip_rail_dense``); with every fourth the top's VDD drop there reached
22.8 mV, 1.9% against its 1.5%.
The straps in the channels and beyond the outer partitions keep a stack at
every rail, since they reach the grid only through the rails, and every rail
segment keeps at least one stack. The partition's abstract closes each signal layer beyond 20 um of
its edge, so the top routes only to the partition's pins.

The static drop limit of 3% per rail is shared as 1.5% to the top and 1.5%
to each partition, since the drops of the two levels add.
