ECO safeguards
==============

The metal-only ECO stage (``flow/metal_eco.tcl``) holds a change to wires and
vias in three ways. It stops when the change file or the routing leaves any
cell added, removed, moved or resized. It stops when routing leaves an
antenna violation that metal bridges do not clear, or a DRC marker. It mends
a hold miss with the nearest free spare delay cell. None of these had been
seen to act in the rehearsal (:doc:`eco_rehearsal`). Each was run here on a
test change of its own, on the routed databases of the release 1.2 build
(commit ``9f1efc4``), with the stage and the cases of commit ``aa59e88``.

Changes to the stage
--------------------

The cell check now runs twice, once right after the change file and once
after all routing, so that a bad change stops before it is routed.

The router's own help was read for a repair that adds no cell. Its detailed
routing cures the antenna violations that it finds at the end of the route,
and the help says that this cure may use repeaters. The cure can be switched
off, and OpenROAD's ``repair_antennas -jumper_only`` holds the repair to
metal bridges, which the router places on the detailed routes. The stage now
routes the touched nets with the cure switched off (a hook in ``tools/``),
runs ``check_antennas``, and bridges what it finds with
``repair_antennas -jumper_only`` followed by a short detailed route. At the
end it runs the antenna check and the router's DRC check of the whole level
and stops if either leaves anything. The DRC report is read line by line,
and a line that does not fit the report's format stops the stage too. That
rule acted once during this work, on the first run of the blocked-pin case,
where the pattern for the source lines was wrong.

The hold repair read each miss from a list of path objects while it edited
the netlist and searched for more paths. Both leave the objects of the last
search stale, so the stage now reads every endpoint and its hold slack
first, then each endpoint's setup slack, and only then takes the spares. It
also prints each endpoint's hold and setup before and after the repair. The
hazard was found by reading. The hold case has one endpoint, on which the
old order would have worked as well.

Commands
--------

Each target runs the stage at 4 threads with the case as its change file.
``ECO_CASE_BUILD`` names the release build whose routed databases the stage
starts from, and defaults to the build folder of the same run. It was set to
the release 1.2 build folder (RELEASE_BUILD below) here.

::

   make metal-eco-cases ECO_CASE_BUILD=RELEASE_BUILD
   make metal-eco-marker-cases ECO_CASE_BUILD=RELEASE_BUILD
   make metal-eco-hold-case ECO_CASE_BUILD=RELEASE_BUILD

The logs are ``metal_eco_cases/CASE.log`` in the build folder.
``metal-eco-cases`` runs on the top, where the stage loads in about 4 s
against 8 s for the partition, and is part of ``ci-rehearsal``. The other
two targets run on the partition and stay outside CI.

.. list-table::
   :header-rows: 1

   * - target
     - case
     - the change
     - expected and seen
     - time
   * - ``metal-eco-cases``
     - resize
     - the free spare inverter nearest to the top's
       ``grant_error_event`` register (``spare_9_inverter``) becomes
       ``sg13g2_inv_2``
     - stops after the change file, resized 1
     - about 4 s
   * - ``metal-eco-cases``
     - move
     - the same inverter moves one site east
     - stops after the change file, moved 1
     - about 3 s
   * - ``metal-eco-marker-cases``
     - antenna
     - the delay cells of the twelve free spare groups farthest from the
       tracker's ``cfg_issued`` register join its Q
     - one antenna violation after routing, none after bridging, the stage
       ends
     - 16 s
   * - ``metal-eco-marker-cases``
     - undriven
     - the delay cells of the nearest and the farthest free groups share a
       new net that nothing drives
     - one antenna violation that bridging leaves, the stage stops
     - 13 s
   * - ``metal-eco-marker-cases``
     - blocked pin
     - an obstruction on Metal2 and Metal3 over the nearest free spare
       inverter, whose input then joins ``cfg_issued``'s Q
     - three DRC markers, the stage stops
     - 53 s
   * - ``metal-eco-hold-case``
     - hold
     - the nearest free spare flop takes ``cfg_issued``'s Q straight, on its
       reset, with the flop's clock passed through its own group's delay cell
     - one hold miss, one spare delay cell taken, hold met, the stage ends
     - 20 s

The targets took 7 s, 82 s and 20 s. With the cell stop turned into a
printed line, ``metal-eco-cases`` failed as it must. The stage went on
with the resized inverter and ended on three DRC markers, without the
message that the target looks for.

Results
-------

The stage's lines for the cell guard:

.. code-block:: none

   case: spare_9_inverter is now sg13g2_inv_2
   metal eco: after the change file, cells added 0, removed 0, moved 0, resized 1
   metal eco: the change touched cells, not only wires

   case: spare_9_inverter moved from 1503840 to 1504320
   metal eco: after the change file, cells added 0, removed 0, moved 1, resized 0
   metal eco: the change touched cells, not only wires

The antenna check's findings, as the cumulative area ratio of each gate
against the limit of 200:

.. list-table::
   :header-rows: 1

   * - case
     - net
     - gate
     - layer and ratio after routing
     - after bridging
   * - antenna
     - ``u_tracker.cfg_issued``
     - ``spare_44_delay/A``, ``spare_55_delay/A``
     - Metal4, 296.69 and 221.42
     - no violation, two bridges on the net
   * - undriven
     - ``eco_undriven``
     - ``spare_11_delay/A``, ``spare_50_delay/A``
     - Metal5, 690.17 and 686.33
     - the same

With no diffusion on the net, the ratio at the top layer counts the whole
net, which no bridge can shorten. The blocked pin's DRC report holds three
shorts between the new wire and the obstruction:

.. code-block:: none

   violation type: Short
   	srcs: net:u_tracker.cfg_issued obstruction:
   	bbox = (768.0000, 368.2400) - (768.6250, 368.4400) on Layer Metal3
   metal eco: 0 antenna violations and 3 DRC markers left, see final_antenna.rpt and final_drc.rpt

The hold repair:

.. code-block:: none

   metal eco: hold at spare_10_flop/D, hold -0.041 ns and setup 7.260 ns, spare_11_delay ahead of it
   metal eco: after the hold repair spare_10_flop/D has hold 0.269 ns and setup 6.452 ns

The miss is at the fast corner. A timing report of the stage's final
database and parasitics shows the repaired path there as below, with the
launch clock at 0.764 ns and the capture clock, behind the delay cell on the
clock, at 1.152 ns. ``spare_10_delay`` was on the clock, so the repair took
the next group's delay cell.

.. code-block:: none

   0.175    0.940 v u_tracker.cfg_issued$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.321    1.260 v spare_11_delay/X (sg13g2_dlygate4sd3_1)
   0.002    1.262 v spare_10_flop/D (sg13g2_sdfrbpq_1)
            1.262   data arrival time
   ...
            0.994   data required time
            0.269   slack (MET)

Slacks are the stage's own, from its extraction at both corners. They
differ from sign-off's, which reads the corners' parasitics (+0.350 and
+0.076 ns for the release partition, against +0.312 and +0.075 here).

.. list-table::
   :header-rows: 1

   * - case
     - level
     - nets routed again
     - setup, release and after
     - hold, release and after
     - cells added, removed, moved, resized at the end
   * - antenna
     - partition
     - 13
     - +0.312, -0.025 ns
     - +0.075, +0.075 ns
     - 0, 0, 0, 0
   * - undriven
     - partition
     - stopped
     - +0.312 ns
     - +0.075 ns
     - 0, 0, 0, 0
   * - blocked pin
     - partition
     - stopped
     - +0.312 ns
     - +0.075 ns
     - 0, 0, 0, 0
   * - hold
     - partition
     - 8
     - +0.312, +0.309 ns
     - +0.075, +0.075 ns
     - 0, 0, 0, 0

The antenna case loads ``cfg_issued``'s Q with twelve far gates, which costs
setup. The stage does not check setup, which is left to sign-off.

The rehearsal's changes on the revised stage
--------------------------------------------

The rehearsal's two change files were run by hand through the revised stage,
with the environment of ``make metal-eco-partition`` and
``make metal-eco-top`` but at 4 threads and with the outputs in a scratch
folder of this build. Each level has one antenna violation after routing,
which one bridge clears. The rehearsal's own log of release 1.2 shows one
violation at each level as well, which the router's own cure cleared with
one bridge, so that run had not been free of antenna violations as its
record said. The wire steps of the changed nets on each layer came out the
same as in that run at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - layer and ratio after routing
     - after bridging
     - nets routed again
     - setup and hold, after
     - stage's time
   * - partition
     - ``u_tracker.s1_frame_last$_DFF_P_/D``
     - Metal4, 204.47
     - no violation
     - 10
     - +0.312 and +0.075 ns, as before
     - 19 s
   * - top
     - ``spare_9_or2/A``
     - Metal3, 271.94, and Metal4, 275.06
     - no violation
     - 5
     - +0.905 and +0.100 ns, as before
     - 8 s

Not run or not checked
----------------------

- The cases were run on the release 1.2 build alone. The antenna and hold
  cases depend on the route and on a margin of 0.041 ns, so a new placement
  may leave them without a violation or a miss. Their targets then fail, and
  the case must be chosen again. With the eight farthest groups in place of
  twelve, the antenna case routed clean on this layout.
- The cases name two registers (``u_tracker.cfg_issued$_DFF_PP0_`` and
  ``u_code_table.grant_error_event$_DFF_PP0_``) and the master
  ``sg13g2_inv_2``. Spare cells are found by rule from those registers.
- The hold repair ran with one endpoint and one round. A round with several
  endpoints, a second round, and a miss at a port, for which the stage finds
  no cell and stops, were not run.
- The stage counts opens in the routed metal but does not stop on them. It
  does not check setup.
- ``make rehearsal`` and ``ci-rehearsal`` were not run again. The
  rehearsal's stage still runs at the wider thread count of detailed
  routing.
- No case was signed off. They test the stage and are no change to the
  design.
