Layout scripts on OpenROAD's commands
=====================================

The layout scripts used five commands and options of the router that OpenROAD
does not have. Every script under ``flow/``, ``scripts/`` and
``constraints/`` was read against the command list and the ``help`` text of
OpenROAD 26Q2 as installed: each command that a script calls, and each option
that it gives, directly or through a list such as ``tree_options``. The
router's own list was read the same way. No message of the router is parsed
by any script. These items were found and changed:

.. list-table::
   :header-rows: 1

   * - was
     - stages
     - now
   * - the kit's extraction rules named for the estimates
     - place, stitch, clock tree, global route
     - ``set_layer_rc`` for Metal2 to Metal5 and the vias, and ``set_wire_rc``
       from those layers, fitted per level to the extraction of the layout
       of ``f5aa027`` (``flow/rc/``, written by ``scripts/fit_layer_rc.py``)
   * - extraction handed straight to the timer
     - route, routed repair
     - ``extract_parasitics``, ``write_spef`` and ``read_spef``
   * - the router's own routed repair
     - routed repair
     - OpenROAD's ECO rounds in ``flow/eco.tcl``: ``repair_timing`` for
       setup or hold, whichever misses its margin, ``detailed_placement``
       with the unchanged cells held, the wires of every changed net
       removed, ``global_route -start_incremental`` and ``-end_incremental``,
       ``detailed_route`` and extraction again, at most three rounds
   * - the router's check mode of detailed routing, for the final DRC report
     - routed repair
     - ``drt::check_drc``
   * - the abstract's option that closes the interior
     - abstract
     - ``write_abstract_lef``, then the script keeps the obstruction shapes
       that reach within 20 um of the edge and adds one rectangle over the
       rest
   * - the tree builder's skew bound (``-max_skew``, ``-useful_skew``)
     - clock tree
     - hook ``clock_tree_skew_options``
   * - the routed-wiring check
     - route, routed repair
     - hook ``check_routed_wiring``

OpenROAD has no option for the last two, so they stand in
``tools/layout_hooks.tcl``, whose README gives the reasons. Nothing was run
in OpenROAD itself, which cannot read the router's databases. The reading was
by script and by eye, and an option built from a settings value at run time
would only be seen by eye.

Wire values
-----------

Each level's values are fitted by least squares, signal and clock nets apart,
from every routed net's length on each layer and via count against its total
capacitance and resistance in the nominal SPEF. Resistance is 0.44 ohm/um on
every layer and 20 ohm a via at both levels. Capacitance differs by level
(fF/um):

.. list-table::
   :header-rows: 1

   * - nets
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - residual (rms)
   * - partition, signal
     - 0.184
     - 0.152
     - 0.134
     - 0.125
     - 2.3 fF
   * - partition, clock
     - 0.144
     - 0.143
     - 0.125
     - 0.123
     - 4.4 fF
   * - top, signal
     - 0.114
     - 0.198
     - 0.118
     - 0.148
     - 10.7 fF
   * - top, clock
     - 0.140
     - 0.130
     - 0.118
     - 0.109
     - 3.2 fF

On the partition's global routes of ``f5aa027`` the first fit, which took
both levels together, gave setup +0.222 ns and hold +0.080 ns, where the
extraction of the routed partition gave +0.213 ns and +0.070 ns. The
extraction rules had given +0.260 ns and +0.100 ns there.

The first fit took both levels together and sized the clock tree with the
signal nets' values. The partition's tree then took 1,703 cells against
1,433, and the routed partition came to 70.3% of its core, over the bound
of 70%. The tree is now sized with the clock nets' values, which have less
coupling on Metal3 (0.143 against 0.152 fF/um in the partition, 0.130
against 0.198 at the top), and the repairs after it use the signal values.
Giving ``set_wire_rc -clock`` its own values instead changed nothing.

Figures
-------

Both levels were built by ``make all`` from clean clones. The router gave
the same partition database at 4 and at 8 threads, so the noise was measured by
building ``bb23aeb`` again with the placer's random seed at 2 and at 3. The
seed is an option of the router and was set only in those two clones.

.. list-table::
   :header-rows: 1

   * - build
     - setup, routed
     - hold, routed
     - overflow
     - router DRC
     - cells
     - routed repair
   * - partition, ``bb23aeb``
     - +0.213 ns
     - +0.070 ns
     - 0
     - 0
     - 56,836
     - the router's repair, to +0.254 ns
   * - partition, seed 2
     - -0.105 ns
     - +0.076 ns
     - 0
     - 0
     - 57,641
     - the router's repair
   * - partition, seed 3
     - +0.238 ns
     - +0.068 ns
     - 0
     - 0
     - 57,532
     - the router's repair
   * - partition, ``48acb48``
     - +0.399 ns
     - +0.083 ns
     - 0
     - 0
     - 56,173
     - 0 rounds, margin met
   * - top, ``bb23aeb``
     - +0.906 ns
     - +0.095 ns
     - 0
     - 0
     - 17,037
     - none needed
   * - top, seed 2
     - +0.849 ns
     - +0.098 ns
     - 0
     - 0
     - 16,842
     - none needed
   * - top, seed 3
     - +0.889 ns
     - +0.085 ns
     - 2
     - 0
     - 16,848
     - none needed
   * - top, ``48acb48``
     - +0.888 ns
     - +0.095 ns
     - 0
     - 0
     - 17,805
     - 0 rounds

Setup and hold are the routed stage's, before the routed repair, at the
slow corner with nominal extraction. Cells are counted in the final DEF
without fill. Overflow is the global router's final count over the adjusted
capacity, after repair. The partition's ``clk_core`` register spread was
0.136 ns on ``48acb48`` against 0.123, 0.125 and 0.142 ns on the three
builds of ``bb23aeb``. Its routed utilization was 69.1% against 69.5, 69.6
and 69.3%.

Every figure of the partition stayed within the seeds' spread or improved.
The top kept its timing, overflow and DRC within the spread. Its cell count
rose by 768 beyond that spread. Timing-driven placement at the top now
buffers 18% of the area against 10%, mostly as rebuffering cells (4,577
against 3,150). Which nets they serve was not traced. The later stages add
668 fewer cells than before, so 768 of the 1,436 remain. The block as a whole
holds 4 x 56,173 + 17,805 = 242,497 cells against 244,381 before, so the
change was kept. A trial with one fitted value for every signal wire (0.155
fF/um), in place of the two layers' values, made the top's placement buffer
19.5% and miss setup by 1.0 ns, so it was dropped.

Routed repair
-------------

No build of ``48acb48`` needed a repair round. The rounds were therefore run
on the routed partition of ``bb23aeb``, which misses the partition's setup
margin of 0.25 ns:

.. code-block:: none

   routed: setup 0.213 ns, hold 0.070 ns
   [INFO RSZ-0051] Resized 12 instances: 6 up, 0 up match, 6 down, 0 VT
   eco round 1: 31 nets routed again, setup 0.255 ns, hold 0.070 ns
   eco rounds: 1
   [INFO DRT-9903] check_drc: 0 violations.

The router's own repair had reached +0.254 ns on the same database with 16
cells resized and 4 pin swaps. An earlier version of the rounds also ran the
hold repair whenever setup missed, and the router's hold repair then padded
78 endpoints that met hold with 72 buffers, so hold repair now runs only
where hold misses its margin.

Not checked
-----------

The partition abstract's closed interior was not compared shape for shape
with the router's own option. Its pins are the same, and it has 2,333
obstruction rectangles against 2,069, since shapes that reach into the
interior are kept whole. Sign-off was not run on these builds; the whole
sign-off of release 1.1 (:doc:`release_1_1`) is the first one on this flow.