ECO rehearsal
=============

The rehearsal shows that a fault found after tape-out can be fixed in the
metal masks alone. It makes the three changes of the specification's
appendix (Appendix: ECO rehearsal changes) on the routed databases of a
release build (release 1.3 since that release, release 1.2 before), using only the spare cells and revision ties that the
release placed, and signs the result off against the release's layout.

::

   make rehearsal

The target applies ``eco/rehearsal/rtl.patch`` and ``eco/rehearsal/tb.patch``
to a copy of the sources in ``build/rehearsal/src``, synthesizes the patched
RTL of each level as the reference netlist, runs the ECO stage
(``flow/metal_eco.tcl``) on the partition with ``eco/rehearsal/dsb_partition.tcl``,
writes the changed partition's GDS, metal fill and views, runs the stage on the
top with ``eco/rehearsal/dsb_top.tcl`` and the changed partition's views, and
then the whole sign-off of ``signoff/dsb_partition_rehearsal.toml`` and
``signoff/dsb_top_rehearsal.toml``. Their frozen tables start from the
release's routed DEF of each level and keep placement, base layers, ports,
pins, pin order, outline and clock tree.

The changes
-----------

.. list-table::
   :header-rows: 1

   * - change
     - level
     - cells used
     - wiring
   * - revision 2 to 3
     - top
     - ``u_parser.u_regs.u_revision.gen_bit[0].u_high``
     - the bit's one load leaves ``u_low`` for ``u_high``, and ``u_low``'s
       net goes
   * - time-out as grant error
     - top
     - ``spare_10_or2`` (release 1.2: ``spare_9_or2``)
     - ``grant_error_event``'s D takes the OR of its old input and
       ``hold_timeout_event``
   * - skipped frame end
     - partition
     - ``spare_38_flop``, ``spare_38_inverter``, ``spare_38_and2``
     - the flop takes ``s0_frame_last`` on a leaf of the core clock's tree,
       its reset pin on the buffered tie-high net that holds the target's own
       reset pin high, and
       ``s1_skipped``'s D takes its old input AND NOT the flop

Each spare group was chosen as the nearest to the register that the change
ends on: group 38 stands 82 um from ``u_tracker.s1_skipped``, and at the
top of release 1.3 group 10 stands 89 um from
``u_code_table.grant_error_event`` (group 9, 58 um, in release 1.2). The
partition's placement is the same in both releases, so its group stayed;
the top's fenced placement moved its spare rows. The top's register names
carry the kept-module netlist's cell suffix (``$_DFF_PN0_``). The change files name pins of
registers and spares, so they follow the release's netlist and not names
that the layout gave its nets.

Figures
-------

The figures come from ``make rehearsal`` on the release 1.3 build of commit
``8583184`` (``runs/release_1_3.rst``), with release 1.2's (build of
``9f1efc4``) beside the top's where they differ; the partition's are the same
in both but for the stage's time. The cell and net counts are the frozen
check's figures, the slacks the sign-off's worst over both modes and three
corners, and the layers and the stage's time come from the ECO stage's log
(``logs/metal_eco.log`` in each level's rehearsal folder).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF OPEN, 31 passed, the die goal alone open
   * - ``frozen``
     - pass, 8 of 8 items (the spare flop's clock excepted)
     - pass, 7 of 7 items
   * - ``cells_added``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0
     - 0, 0, 0
   * - ``cells_removed``
     - 0
     - 1 (see below)
   * - ``nets_rerouted``
     - 11
     - 6 (release 1.2: 7)
   * - nets that the stage routed again
     - 10
     - 5, and one removed
   * - antenna violations after the stage's routing, after bridging
     - 1, 0
     - 0, 0 (release 1.2: 1, cleared by the router's own cure)
   * - setup, release and after
     - +0.350 ns, +0.350 ns
     - +0.917 ns, +0.917 ns (release 1.2: +0.800 ns)
   * - hold, release and after
     - +0.076 ns, +0.076 ns
     - +0.115 ns, +0.115 ns (release 1.2: +0.119 ns)
   * - layers that changed
     - Metal1 to Metal5
     - Metal1 to Metal5
   * - wire steps of the changed nets, Metal1 to Metal5, before
     - 88, 343, 206, 221, 57
     - 32, 98, 30, 5, 0
   * - the same, after
     - 94, 324, 300, 178, 34
     - 34, 111, 79, 26, 11
   * - wire length, release and after
     - 3,062,379 um, 3,062,662 um
     - 2,065,384 um, 2,065,794 um
   * - ECO stage's time
     - 13 s (release 1.2: 16 s)
     - 6 s (release 1.2: 8 s)
   * - equiv and rtl against the patched RTL
     - pass, pass
     - pass, pass
   * - bench, the patched testbench's runs
     - 12 of 12 pass, 43 s
     - 12 of 12 pass, 44 s

The release's sign-off figures of the same build are +0.350 and +0.917 ns
setup and +0.076 and +0.115 ns hold, so the change moved no worst path.
``make rehearsal`` took 50 minutes on the release 1.3 build, while the
release's density run went beside it. Both levels' sign-off of the change
read the filled GDS. The
whole ``make rehearsal-layout`` (copy tree, both synthesis runs, both ECO
stages, the partition's GDS, fill and views, the top's GDS and fill) took
7 minutes, of which 2.5 went to the partition's metal fill.

``nets_rerouted`` counts one net more than the stage routed at each level.
At the top the extra one is the revision bit's old net, which the stage
removed once ``u_low`` drove nothing. ``cells_removed`` counts 1 at the top
while ``placement`` and ``base_layers`` report no change and the DEF keeps
every instance in its place: ``u_parser.u_regs.u_revision.gen_bit[0].u_low``
now has no connection, and the final netlist lists it with an empty pin, so
the count is read as that cell leaving the logic. No cell left the layout.

The patched testbench has 13 runs and sign-off takes at most 12, so the
rehearsal's design files leave out ``rehearsal_revision``. ``mac_cuts`` and
``reset_all`` read ``ID`` against the patched model in its place, and ``make
rehearsal-cases`` runs all 13.

Each change's own run fails on the release RTL and passes on the patched RTL
(``make rehearsal-cases``):

.. code-block:: none

   pass  rehearsal_revision on the release RTL (fails as it must: 4 reports, 2 s)
   pass  rehearsal_partition on the release RTL (fails as it must: 5 reports, 2 s)
   pass  rehearsal_top on the release RTL (fails as it must: 3 reports, 1 s)
   ...
   pass  rehearsal_revision on the patched RTL (0 s)
   pass  rehearsal_partition on the patched RTL (2 s)
   pass  rehearsal_top on the patched RTL (0 s)
   16 passed, 0 failed

Not run or not checked
----------------------

- The ECO stage's hold repair with spare delay cells did not run, since
  neither level missed hold after the change. It was exercised on a test
  change of its own (:doc:`eco_safeguards`).
- Each level's change left one antenna violation after routing, which the
  router's own antenna cure cleared with one metal bridge inside detailed
  routing, and the final antenna check then found none. The changes run
  again on the revised stage show the violation on
  ``u_tracker.s1_frame_last``'s D in the partition and on ``spare_9_or2``'s A
  at the top. The cell count after routing showed that the cure had added
  no cell, but the stage would not have stopped on a violation left over.
  It now routes without that cure, bridges the violations itself and stops
  on any that remain (:doc:`eco_safeguards`).
- The rehearsal ran on the default placement seed only.
- In release 1.3 the top's change left no antenna violation after routing,
  and the partition's one was bridged by the stage.
- The partition's new flop is functionally a registered copy of
  ``s0_frame_last`` at the take edges that load the target (the
  specification's appendix gives the function). The flop is needed by the
  patched RTL, which the equivalence checks compare register by register.
