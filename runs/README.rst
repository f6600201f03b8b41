Runs
====

Each run that decided something has a record in this folder. Figures are at
the slow corner unless a column says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - :doc:`trial_synthesis` (32 lanes)
     - ``442f8a9``
     - partition
     - synthesis
     - +0.19 ns
     - 0
     -
     -
     -
     - 1.161 mm2 of cells
   * - :doc:`trial_synthesis` (12 lanes)
     - ``442f8a9``
     - partition
     - synthesis
     - +0.18 ns
     - 0
     -
     -
     -
     - 0.989 mm2 of cells
   * - :doc:`trial_placement`, plan outline
     - before ``34ae3c8``
     - partition
     - failed in global placement (134% utilization)
     -
     -
     -
     -
     -
     - 1.33 mm2 outline
   * - :doc:`trial_placement`, resized outline
     - ``34ae3c8``
     - partition
     - placement
     - +0.35 ns
     - 0
     - -0.57 ns (no repair)
     -
     -
     - 2.316 mm2 outline, 61.7%
   * - :doc:`trial_placement`, resized outline
     - ``34ae3c8``
     - top
     - placement
     - +0.50 ns
     - 0
     - -0.20 ns (no repair)
     -
     -
     - 10.90 mm2 die
   * - :doc:`partition_cts_groute`
     - this record's commit
     - partition
     - global route
     - +0.579 ns
     - 0
     - +0.281 ns (slow)
     - 3,324 tracks over adjusted capacity, none over raw
     -
     - 1.599 mm2 of cells, 70%
   * - :doc:`first_layout`
     - ``b003a42``
     - partition
     - GDS
     - +0.443 ns
     - 0
     - +0.063 ns (fast)
     - 3 tracks over adjusted capacity, none over raw
     - 0
     - 1.237 mm2 of cells
   * - :doc:`first_layout`
     - ``b003a42``, ``dd2a921``
     - top
     - GDS
     - +0.755 ns
     - 0
     - +0.070 ns (fast)
     - 38 tracks over adjusted capacity, none over raw
     - 0
     - 0.309 mm2 of cells
   * - :doc:`equivalence_first`
     - ``b003a42``
     - both
     - equivalence of the routed netlists
     -
     -
     -
     -
     -
     -
   * - :doc:`final_build`
     - ``be1fa49``
     - partition
     - GDS
     - +0.636 ns
     - 0
     - +0.077 ns (fast)
     - 2 tracks over adjusted capacity, none over raw
     - 0
     - 1.241 mm2 of cells
   * - :doc:`final_build`
     - ``78d1a54``
     - top
     - GDS
     - +1.016 ns
     - 0
     - +0.081 ns (fast)
     - 29 tracks over adjusted capacity, none over raw
     - 0
     - 0.311 mm2 of cells
   * - :doc:`tracker_read_area`
     - ``97d4418``
     - partition
     - synthesis
     - -1.506 ns
     -
     -
     -
     -
     - 1.111 mm2 of cells with scan
   * - :doc:`area_by_unit`, before the rework
     - ``c000d03``
     - partition
     - synthesis, hierarchy kept
     -
     -
     -
     -
     -
     - 1.174 mm2 of cells with scan
   * - :doc:`bench_mutants`
     - ``bb3e07d``
     - both
     - RTL testbench and mutants
     -
     -
     -
     -
     -
     - 0.952 mm2 of cells with scan (partition)
   * - :doc:`area_by_unit`, after the rework
     - ``634ff40``
     - partition
     - synthesis, hierarchy kept
     -
     -
     -
     -
     -
     - 0.952 mm2 of cells with scan
   * - :doc:`area_rework_build`
     - ``c358738``
     - partition
     - GDS
     - +0.058 ns
     - 0
     - +0.072 ns
     - 3 tracks over adjusted capacity
     - 0
     - 63,774 cells, 2.109 mm2 outline
   * - :doc:`area_rework_build`
     - ``c358738``
     - top
     - GDS
     - +0.618 ns
     - 0
     - +0.090 ns
     - 42 tracks over adjusted capacity
     - 0
     - 15,400 cells, 10.04 mm2 die
   * - :doc:`area_by_unit`, narrower equalizer words
     - ``3032233``
     - partition
     - synthesis, hierarchy kept
     -
     -
     -
     -
     -
     - 0.876 mm2 of cells with scan
   * - :doc:`derived_floorplan`, 62%
     - ``4363f68``
     - partition
     - GDS
     - +0.009 ns
     - 0
     - +0.077 ns
     - 297 tracks (first pass)
     - 0
     - 1.984 mm2 outline, routed utilization 70.1%
   * - :doc:`closure_build`
     - ``68d3dfa``
     - partition
     - GDS
     - +0.279 ns
     - 0
     - +0.076 ns
     - 21 tracks over adjusted capacity
     - 0
     - 56,783 cells, 2.014 mm2 outline
   * - :doc:`closure_build`
     - ``68d3dfa``
     - top
     - GDS
     - +0.813 ns
     - 0
     - +0.087 ns
     - 11 tracks over adjusted capacity
     - 0
     - 16,876 cells, 9.65 mm2 die
   * - :doc:`overflow`, Metal5 over the memories (trial)
     - trial on ``45e0cc9``
     - partition
     - GDS
     - +0.301 ns
     - 0
     - +0.093 ns
     - 4 tracks over adjusted capacity
     - 0
     - clock spread 0.193 ns, not kept
   * - :doc:`release_1_0`
     - ``c9f0660``
     - partition
     - GDS, whole sign-off
     - +0.279 ns
     - 0
     - +0.076 ns
     - 21 tracks over adjusted capacity
     - 0
     - 56,783 cells, 2.014 mm2 outline
   * - :doc:`release_1_0`
     - ``c9f0660``
     - top
     - GDS, whole sign-off
     - +0.920 ns
     - 0
     - +0.092 ns
     - 10 tracks over adjusted capacity
     - 0
     - 17,147 cells, 9.65 mm2 die
   * - :doc:`overflow`, lower pair split, Metal5 over the memories, two tap
       buffers (trial)
     - trial on ``5ee71e9``
     - partition
     - GDS
     - +0.296 ns
     - 0
     - +0.069 ns
     - 8 tracks over adjusted capacity
     - 0
     - clock spread 0.186 ns, not kept
   * - :doc:`overflow`, lower pair stacked at the west edge, 57% (trial)
     - trial on ``5ee71e9``
     - partition
     - GDS
     - +0.266 ns
     - 0
     - +0.060 ns
     - none
     - 0
     - clock spread 0.103 ns, 2.014 mm2 outline
   * - :doc:`signoff`, stacked lower pair
     - ``f5aa027``
     - partition
     - GDS, whole sign-off
     - +0.338 ns
     - 0
     - +0.098 ns
     - none
     - 0
     - 56,786 cells, 1.889 mm2 outline
   * - :doc:`signoff`, stacked lower pair
     - ``f5aa027``
     - top
     - GDS, whole sign-off
     - +0.929 ns
     - 0
     - +0.114 ns
     - none
     - 0
     - 17,030 cells, 9.15 mm2 die
   * - :doc:`layout_commands`, OpenROAD's commands
     - ``48acb48``
     - partition
     - GDS
     - +0.399 ns
     - 0
     - +0.083 ns
     - none
     - 0
     - 56,173 cells
   * - :doc:`layout_commands`, OpenROAD's commands
     - ``48acb48``
     - top
     - GDS
     - +0.888 ns
     - 0
     - +0.095 ns
     - none
     - 0
     - 17,805 cells
   * - :doc:`release_1_1`
     - ``932da70``
     - partition
     - GDS, whole sign-off, hand-off
     - +0.367 ns
     - 0
     - +0.109 ns
     - none
     - 0
     - 56,162 cells, 1.889 mm2 outline
   * - :doc:`release_1_1`
     - ``932da70``
     - top
     - GDS, whole sign-off, hand-off
     - +0.899 ns
     - 0
     - +0.121 ns
     - none
     - 0
     - 17,798 cells, 9.15 mm2 die
   * - :doc:`spare_cells`, seed 2
     - ``5eda1a6``
     - partition
     - GDS
     - +0.293 ns
     - 0
     - +0.079 ns
     - none
     - 0
     - 57,343 cells
   * - :doc:`spare_cells`, seed 3
     - ``5eda1a6``
     - partition
     - GDS
     - +0.331 ns
     - 0
     - +0.082 ns
     - none
     - 0
     - 56,480 cells
   * - :doc:`spare_cells`, 148 um top row (trial settings)
     - ``5eda1a6``
     - top
     - GDS
     - +0.897 ns
     - 0
     - +0.105 ns
     - 3 tracks
     - 0
     - 18,134 cells
   * - :doc:`spare_cells`, seed 2, 4x outputs
     - ``5038ec4``
     - top
     - GDS
     - +0.799 ns
     - 0
     - +0.089 ns
     - none
     - 0
     - 17,774 cells
   * - :doc:`spare_cells`, seed 3, 4x outputs
     - ``5038ec4``
     - top
     - GDS
     - +0.893 ns
     - 0
     - +0.097 ns
     - none
     - 0
     - 17,756 cells
   * - :doc:`release_1_2`
     - ``9f1efc4``
     - partition
     - GDS, whole sign-off, hand-off
     - +0.350 ns
     - 0
     - +0.076 ns
     - none
     - 0
     - 57,594 cells, 1.908 mm2 outline
   * - :doc:`release_1_2`
     - ``9f1efc4``
     - top
     - GDS, whole sign-off, hand-off
     - +0.800 ns
     - 0
     - +0.119 ns
     - none
     - 0
     - 17,697 cells, 9.23 mm2 die
   * - :doc:`eco_rehearsal`
     - ``9f1efc4``
     - partition
     - metal-only ECO, whole sign-off
     - +0.350 ns
     - 0
     - +0.076 ns
     - none
     - 0
     - 57,594 cells, none added or moved
   * - :doc:`eco_rehearsal`
     - ``9f1efc4``
     - top
     - metal-only ECO, whole sign-off
     - +0.800 ns
     - 0
     - +0.119 ns
     - none
     - 0
     - 17,697 cells, none added or moved
   * - :doc:`top_interfaces`, before
     - ``9f1efc4``
     - top
     - interface figures of the release 1.2 build
     - +0.800 ns
     - 0
     - +0.119 ns
     - none
     - 0
     - 17,697 cells, 9.23 mm2 die
   * - :doc:`eco_safeguards`, a resized and a moved spare cell (bad
       changes)
     - ``aa59e88`` on the ``9f1efc4`` build
     - top
     - ECO stage, stopped after the change file as it must
     - +0.905 ns (release)
     -
     - +0.100 ns (release)
     -
     -
     - 1 cell resized, then 1 moved
   * - :doc:`eco_safeguards`, long wires to twelve spare delay cells (test
       change)
     - ``aa59e88`` on the ``9f1efc4`` build
     - partition
     - metal-only ECO, one antenna violation bridged
     - -0.025 ns
     -
     - +0.075 ns
     -
     - 0
     - none added or moved
   * - :doc:`eco_safeguards`, an undriven net (bad change)
     - ``aa59e88`` on the ``9f1efc4`` build
     - partition
     - ECO stage, stopped on one antenna violation left
     - +0.312 ns (release)
     -
     - +0.075 ns (release)
     -
     - 0
     - none added or moved
   * - :doc:`eco_safeguards`, a blocked pin (bad change)
     - ``aa59e88`` on the ``9f1efc4`` build
     - partition
     - ECO stage, stopped on DRC markers
     - +0.312 ns (release)
     -
     - +0.075 ns (release)
     -
     - 3
     - none added or moved
   * - :doc:`eco_safeguards`, a hold miss at a spare flop (test change)
     - ``aa59e88`` on the ``9f1efc4`` build
     - partition
     - metal-only ECO, one hold round
     - +0.309 ns
     -
     - +0.075 ns
     -
     - 0
     - none added or moved, one spare delay cell taken
   * - :doc:`eco_safeguards`, the rehearsal's changes on the revised stage
     - ``aa59e88`` on the ``9f1efc4`` build
     - partition
     - metal-only ECO, one antenna violation bridged
     - +0.312 ns
     -
     - +0.075 ns
     -
     - 0
     - none added or moved
   * - :doc:`eco_safeguards`, the rehearsal's changes on the revised stage
     - ``aa59e88`` on the ``9f1efc4`` build
     - top
     - metal-only ECO, one antenna violation bridged
     - +0.905 ns
     -
     - +0.100 ns
     -
     - 0
     - none added or moved
   * - :doc:`top_regions`, runs 1 to 3, A and C (trial settings)
     - ``80b2933`` and after
     - top
     - global route (run 1: clock tree)
     - +0.287 to +0.783 ns
     -
     -
     - 4 to 43
     -
     - 11,931 synthesized cells
   * - :doc:`top_regions`, settings B, default seed
     - ``d951341``
     - top
     - GDS
     - +0.903 ns
     - 0
     - +0.095 ns
     - 2
     - 0
     - 18,004 cells
   * - :doc:`top_regions`, settings B, seed 2
     - ``d951341``
     - both
     - global route
     - +0.575 ns (top)
     -
     - +0.099 ns (top)
     - 0
     -
     -
   * - :doc:`top_regions`, settings B, seed 3
     - ``d951341``
     - both
     - global route
     - +0.674 ns (top)
     -
     - +0.100 ns (top)
     - 0
     -
     -
   * - :doc:`metal_fill`
     - ``b15387d`` on the layout of ``9f1efc4``
     - partition
     - metal fill, density rules
     -
     -
     -
     -
     - density: TM1.c and TM2.c only, both left to the levels above
     - 57,594 cells, 1.908 mm2 outline
   * - :doc:`metal_fill`
     - ``b15387d`` on the layout of ``9f1efc4``
     - top
     - metal fill, density rules
     -
     -
     -
     -
     - density: AFil.g and TM2.c only, both left to the chip
     - 17,697 cells, 9.23 mm2 die
   * - :doc:`release_1_3`, ``make signoff``
     - ``8583184``
     - partition
     - GDS, whole sign-off (PASS)
     - +0.350 ns
     - 0
     - +0.076 ns
     - 0
     - 0
     - 57,594 cells, 1.908 mm2 die
   * - :doc:`release_1_3`, ``make signoff``
     - ``8583184``
     - top
     - GDS, whole sign-off (OPEN, die goal)
     - +0.917 ns
     - 0
     - +0.115 ns
     - 2
     - 0
     - 17,994 cells, 9.23 mm2 die
   * - :doc:`release_1_3`, ``make density``
     - ``8583184``
     - both
     - drc with density (FAIL on the chip's layers alone)
     -
     -
     -
     -
     - 0 outside density
     -
   * - :doc:`eco_rehearsal`, on the release 1.3 build
     - ``8583184``
     - both
     - whole sign-off of the change (PASS, OPEN on the die goal)
     - +0.350 / +0.917 ns
     - 0
     - +0.076 / +0.115 ns
     -
     - 0
     - no cell added, moved or resized
   * - :doc:`top_interfaces`, after
     - ``8583184``
     - top
     - interface figures of the release 1.3 build
     - +0.917 ns
     - 0
     - +0.115 ns
     - 2
     - 0
     - 17,994 cells, 9.23 mm2 die
   * - :doc:`grant_holds`
     - ``477b134``
     - top
     - synthesis, layout estimate
     - +0.14 ns
     - 0
     -
     -
     -
     - 14,994 cells (11,925 on ``376c7f5``)
   * - :doc:`reset_domains`, release 1.3 RTL
     - ``797a76c``
     - partition
     - synthesis, reset domain check (FAIL)
     - -0.871 ns (estimate)
     - -373.7 ns
     -
     -
     -
     - 45,533 cells, 1.154 mm2
   * - :doc:`reset_domains`, release 1.3 RTL
     - ``797a76c``
     - top
     - synthesis, reset domain check (FAIL)
     - -1.497 ns (estimate)
     - -38.2 ns
     -
     -
     -
     - 11,931 cells
   * - :doc:`reset_domains`, new reset scheme
     - ``9fd1bee``
     - partition
     - synthesis, reset domain check and crossings (pass)
     - -0.853 ns (estimate)
     - -445.3 ns
     -
     -
     -
     - 46,112 cells, 1.158 mm2
   * - :doc:`reset_domains`, new reset scheme
     - ``9fd1bee``
     - top
     - synthesis, reset domain check and crossings (pass)
     - -1.175 ns (estimate)
     - -29.7 ns
     -
     -
     -
     - 11,942 cells
   * - :doc:`release_1_4`, outline at aspect 1.7
     - ``06708a4``
     - partition
     - GDS, own checks
     - +0.336 ns
     - 0
     - +0.077 ns
     - 0
     - 0
     - twelve pitches, 1.968 mm2; the top's die 9.58 mm2
   * - :doc:`release_1_4`, aspect 1.9, tree to 0.10 ns
     - ``06708a4``
     - partition
     - GDS, layout figures (FAIL, register spread 0.199 ns)
     -
     -
     -
     - 0
     - 0
     - eleven pitches, 1.969 mm2
   * - :doc:`release_1_4`, tree to 0.08 ns
     - ``742ebf5``
     - both
     - GDS, partition sign-off (PASS); top ``ir`` FAIL, 22.8 mV
     - +0.275 ns
     - 0
     - +0.094 ns
     - 7 (top)
     - 0
     - 9.48 mm2 die
   * - :doc:`release_1_4`, rails at every second strap
     - ``4f75477``
     - top
     - GDS, whole sign-off (OPEN, die goal)
     - +0.730 ns
     - 0
     - +0.106 ns
     - 6
     - 0
     - 21,670 cells; floorplan check FAIL, centre region 78.5%
   * - :doc:`release_1_4`, centre region from 0.20
     - ``76a1ad7``
     - top
     - GDS, sign-off ``electrical`` FAIL (one memory pin's slew)
     -
     -
     -
     - 2
     - 0
     - centre region 65.9%
   * - :doc:`release_1_4`, ``make signoff``
     - ``3ab3531``
     - partition
     - GDS, whole sign-off (PASS)
     - +0.275 ns
     - 0
     - +0.094 ns
     - 0
     - 0
     - 59,373 cells, 1.969 mm2 die
   * - :doc:`release_1_4`, ``make signoff``
     - ``3ab3531``
     - top
     - GDS, whole sign-off (OPEN, die goal)
     - +0.437 ns
     - 0
     - +0.115 ns
     - 2
     - 0
     - 22,156 cells, 9.485 mm2 die
   * - :doc:`release_1_5`, store of 64 grants aside
     - before ``0a51187``
     - top
     - failed in global placement (centre region 125%)
     -
     -
     -
     -
     -
     - code table 435,500 um2 of cells
   * - :doc:`release_1_5`, 32 entries, centre from 0.05
     - ``c733c42``
     - top
     - GDS (the flow's own timing)
     - +0.816 ns
     - 0
     - +0.082 ns
     - 1
     - 0
     - centre region 68.7%
   * - :doc:`release_1_5`, tree to 0.08 ns
     - ``7948c69``
     - partition
     - GDS, ``make layout-figures-partition`` FAIL
     - +0.298 ns
     - 0
     - +0.028 ns
     -
     - 0
     - ``clk_core`` spread 0.154 ns, 1.988 mm2 die
   * - :doc:`release_1_5`, tree to 0.07 ns
     - ``8877521``
     - partition
     - GDS, whole sign-off ``drc`` FAIL (M2Fil.c, 2)
     - +0.270 ns
     - 0
     - +0.081 ns
     -
     - 0
     - ``clk_core`` spread 0.134 ns
   * - :doc:`release_1_5`, ``make signoff``
     - ``d028db9``
     - partition
     - GDS, whole sign-off (PASS)
     - +0.348 ns
     - 0
     - +0.093 ns
     - 0
     - 0
     - 60,765 cells, 1.988 mm2 die
   * - :doc:`release_1_5`, ``make signoff``
     - ``d028db9``
     - top
     - GDS, whole sign-off (OPEN, die goal)
     - +0.880 ns
     - 0
     - +0.111 ns
     - 1
     - 0
     - 27,006 cells, 9.563 mm2 die
   * - :doc:`release_1_6`, first whole sign-off
     - ``607e0db``
     - partition
     - GDS, whole sign-off FAIL (bench, sdc)
     - +0.349 ns
     - 0
     - +0.084 ns
     - 0
     - 0
     - a figure line with two numbers; no budget for ``chip_arrived``
   * - :doc:`release_1_6`, record run
     - ``826eade``
     - partition
     - GDS, whole sign-off (PASS)
     - +0.349 ns
     - 0
     - +0.084 ns
     - 0
     - 0
     - 61,546 cells, 1.980 mm2 die
   * - :doc:`release_1_6`, record run
     - ``826eade``
     - top
     - GDS, whole sign-off (OPEN, die goal)
     - +0.613 ns
     - 0
     - +0.101 ns
     - 1
     - 0
     - 26,897 cells, 9.532 mm2 die
   * - :doc:`release_1_6`, ``make signoff``
     - ``09ecd16``
     - partition
     - GDS, ``make layout-figures-partition`` FAIL
     -
     -
     -
     -
     -
     - 70.36% routed utilization against 70%
   * - :doc:`release_1_6`, CTS margin 0.3 ns (not kept)
     - before ``967f557``
     - partition
     - GDS, ``make layout-figures-partition`` FAIL
     - +0.395 ns (flow)
     -
     -
     -
     - 0
     - 69.56% routed, ``clk_core`` spread 0.157 ns
   * - :doc:`release_1_6`, measured scan and spare shares
     - ``967f557``
     - partition
     - GDS
     - +0.395 ns
     - 0
     - +0.087 ns
     - 0
     - 0
     - 69.09% routed, spread 0.127 ns, 1.988 mm2 die
   * - :doc:`release_1_6`, on that partition
     - ``967f557``
     - top
     - GDS, electrical FAIL
     - +0.918 ns
     - 0
     - +0.108 ns
     -
     - 0
     - ``scan_out[2]`` buffer 0.626 pF against 0.6
   * - :doc:`release_1_6`, scan outputs in the west region
     - ``9efd4c2``
     - top
     - GDS, flat timing FAIL (hold)
     - +0.863 ns
     - 0
     - +0.097 ns
     -
     - 0
     - flat hold -0.001 ns at ``scan_in[17]``; spread 0.170 ns
   * - :doc:`release_1_6`, scan hold reserve
     - ``e0c1f58``
     - top
     - GDS, whole sign-off (OPEN, die goal)
     - +0.849 ns
     - 0
     - +0.103 ns
     - 0
     - 0
     - flat hold +0.019 ns; spread 0.172 ns (listed)

The word widths of the equalizer were studied by simulation alone, outside
the flow, in :doc:`equalizer_precision`. The open rows of the shared
equalizer's review were settled by its unit bench and the testbench, also
without a layout, in :doc:`equalizer_review`.

The three attempts at the 7 mm2 die are summed up in :doc:`area_attempts`, and
the global-route overflow and the clock spread in :doc:`overflow` and
:doc:`partition_skew`. Release 1.0 and its ``make signoff`` run are recorded
in :doc:`release_1_0`, and the whole sign-off of the layout after it in
:doc:`signoff`. The move of the layout scripts to OpenROAD's own commands,
with the builds that measured its effect, is in :doc:`layout_commands`.
Release 1.1, the first ``make signoff`` and hand-off on those scripts, is
recorded in :doc:`release_1_1`. The spare cells of release 1.2 and the
routing over three placement seeds with them are in :doc:`spare_cells`,
release 1.2 in :doc:`release_1_2`, and the rehearsal of a metal-only ECO on
its layout in :doc:`eco_rehearsal`. The top's interface figures on the
release 1.2 build, the before of a later change to the strip or the pins,
are in :doc:`top_interfaces`. The ECO stage's safeguards, each run on
a test change against that layout, are in :doc:`eco_safeguards`, whose
slacks are the stage's own and not sign-off's. The fenced regions of the
top's strip, with the trials that set them and three placement seeds, are in
:doc:`top_regions`. The metal fill that replaced the fill of release 1.2,
measured on that release's layouts, is in :doc:`metal_fill`, and release 1.3
with its density run in :doc:`release_1_3`. The grant holds and list
releases of the code table, with their testbench runs and synthesis, are in
:doc:`grant_holds`. The reset scheme in which each
reset asserts only in its own domain, and the netlist check that stands in for
its simulation, are in :doc:`reset_domains`. The writer's skipped markers
are in :doc:`writer_markers`, the testbench cases of the release's port
defects in :doc:`bench_defects`, and release 1.4, with the layout trials
that set its outline, clock tree, strip grid, centre region and routed
repair, in :doc:`release_1_4`. Release 1.5, with the store of grants that
stand aside, the settling wait of the list cursors, the trials of the store's
size and the fill repair, is in :doc:`release_1_5`. Release 1.6, with the
chips that keep a running channel from falling quiet, the partition's outline
from measured shares, the top's scan ports and the reasons why the store of
grants aside keeps its size, is in :doc:`release_1_6`.
