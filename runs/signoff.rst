Sign-off of both levels
=======================

Stacked lower pair
------------------

Whole runs of the sign-off command at both levels, made by one
``make -j3 signoff`` from a clean clone of commit ``f5aa027`` into an empty
build folder, in both modes, without ``--record``; the figures in
``runs/signoff.csv`` had been renewed on the same layouts before that
commit (``--only placement,routing`` and ``size`` with ``--record``). The
layout has the partitions' lower chip-buffer pair stacked at their west
edge, the partitions at 62% and the top strip's routing fixes
(:doc:`overflow`), and the testbench's ``drops`` run drops an ``fe_first``
that takes a pending load. The clone lay beside the lock, so ``lock`` ran.
The whole command took 42 minutes, rebuilding both levels to GDS.

The partition's run ended SIGNOFF PASS, 30 checks passed. The top's run
ended SIGNOFF OPEN, 30 checks passed and its only open item the die goal
that ``signoff/pending`` lists:

::

   SIGNOFF PASS dsb_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dsb_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - lock
     - pass
     - pass
   * - design, size, structure, bench (10 runs), coverage, mutants
     - pass; lines 98.5%, branches 97.5%; mutants 96.7% of all and 100% of
       the control mutants
     - pass; lines 98.0%, branches 97.1%; mutants 90.0% of all and 95.0% of
       the control mutants
   * - gatesim, equiv, rtl, crossings
     - pass
     - pass
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass; 0 router and 0 DRC violations; the kit's extra DRC rules were
       not run (``extra_rules = false``) and density was not checked
     - pass, with the same notes; the partitions and macros are black boxes
       in the top's DRC and LVS
   * - corners, parasitics, slack, clocks, constrained, exceptions, sdc,
       electrical
     - pass; setup +0.338 ns, hold +0.098 ns over both modes and three
       corners; clock skew 0.150 ns by the command's own measure
     - pass; setup +0.929 ns, hold +0.114 ns
   * - power, ir
     - pass; 37.0 mW on the ``workload`` run, 3.11 mV (0.26%) static drop
     - pass; 163.3 mW, 13.61 mV (1.13%) static drop, against 1.5%; both
       levels added, VDD 16.44 mV (1.37%) and VSS 16.00 mV (1.33%)
       (``make ir-sum``)
   * - levels
     - not applicable
     - pass: the partition's whole run passed
   * - goals
     - pass
     - open: ``die_area_um2`` 9,154,298 against 7,000,000 (listed)
   * - record
     - pass
     - pass

The top's static drop rose from 4.00 mV in release 1.0 to 13.61 mV, since
across the strip a rail now joins only every fourth strap of its net. It
stays within the top's share of 1.5% (18 mV).

The project's own checks in the same command passed: scan shift of all 20
chains, the four-state reset state, the withdrawn macro, flat timing across
the hierarchy in both modes at three corners (setup +0.279 ns, hold
+0.047 ns), and the layout figures (``clk_core`` register spread 0.123 ns in
the partition and 0.096 ns at the top at the slow corner, macro leads 0.46 to
0.55 ns, routed partition utilization 69.5%), each bad case failing as it
must. Global routing ended without overflow at both levels, after repair
and in the guides that detailed routing followed.

The layout called for no change of the RTL, which stays frozen at commit
``146234d``. The outline of this run is 1,005.6 x 1,878.66 um a partition
and a die of 4,161.12 x 2,199.96 um, over the 7 mm2 of the requirements,
which stands in ``signoff/pending`` under the top's goal.

Release 1.0
-----------

Whole runs of the sign-off command at both levels, made by one
``make -j3 signoff`` from a clean clone of commit ``c9f0660`` (see *Release
1.0*), in both modes, without ``--record``; the top's figures in
``runs/signoff.csv`` had been renewed on the same top layout before that
commit, and the ``record`` check passed at both levels.

The partition's run ended SIGNOFF PASS, 29 checks passed. The top's run ended
SIGNOFF OPEN, 29 checks passed and its only open item the die goal that
``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - design, size, structure, bench (10 runs), coverage, mutants
     - pass; lines 98.5%, branches 97.2%; mutants 96.7% of all and 100% of
       the control mutants
     - pass; lines 98.0%, branches 96.9%; mutants 90.0% of all and 95.0% of
       the control mutants
   * - gatesim, equiv, rtl, crossings
     - pass; ``rtl`` rests on 20,000 random cycles for 321 of 24,627 points
     - pass
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass; the kit's extra DRC rules were not run (``extra_rules = false``)
       and density was not checked
     - pass, with the same notes; the partitions and macros are black boxes
       in the top's DRC and LVS
   * - corners, parasitics, slack, clocks, constrained, exceptions, sdc,
       electrical
     - pass; setup +0.437 ns, hold +0.074 ns over both modes and three
       corners
     - pass; setup +0.931 ns, hold +0.120 ns
   * - power, ir
     - pass; 36.5 mW on the ``workload`` run, 4.02 mV (0.34%) static drop
     - pass; 161.9 mW, 4.00 mV (0.33%) static drop; both levels added, VDD
       7.01 mV (0.58%) and VSS 7.48 mV (0.62%) (``make ir-sum``)
   * - levels
     - not applicable
     - pass: the partition's whole run passed
   * - lock
     - not applicable in the clone; ``signoff lock`` passed beside the lock
     - as the partition
   * - goals
     - pass
     - open: ``die_area_um2`` 9,647,314 against 7,000,000 (listed)

Closure build
-------------

Whole runs of the sign-off command on the closure build (see *Closure
build*), layout of commit ``68d3dfa``, with the testbench of commit
``27a0eee``, in both modes, with ``--record``, which wrote
``runs/signoff.csv``:

::

   signoff run signoff/dsb_partition.toml -D build=build -j 8 --record
   signoff run signoff/dsb_top.toml -D build=build -j 8 --record

The partition's run took 27 minutes and ended SIGNOFF PASS. The top's run
took about 25 minutes and ended SIGNOFF OPEN, its only open item the die goal that ``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - design, size, structure, bench (9 runs), coverage, mutants
     - pass; lines 98.3%, branches 97.0%; mutants 96.7% of all and 100% of
       the control mutants
     - pass; mutants 90.0% of all and 95.0% of the control mutants
   * - gatesim, equiv, rtl, crossings
     - pass; ``rtl`` rests on 20,000 random cycles for 321 of 24,627 points
     - pass
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass; the kit's extra DRC rules were not run (``extra_rules = false``)
       and density was not checked
     - pass, with the same notes; the partitions and macros are black boxes
       in the top's LVS
   * - corners, parasitics, slack, clocks, constrained, exceptions, sdc,
       electrical
     - pass; setup +0.437 ns, hold +0.074 ns over both modes and three
       corners
     - pass; setup +0.820 ns, hold +0.128 ns
   * - power, ir
     - pass; 36.5 mW on the ``workload`` run, 4.02 mV (0.34%) static drop
     - pass; 161.6 mW, 3.95 mV (0.33%) static drop; both levels added, VDD 6.64 mV (0.55%) and VSS 7.44 mV (0.62%) (``make ir-sum``)
   * - levels
     - not applicable
     - pass: the partition's whole run passed
   * - goals
     - pass
     - open: ``die_area_um2`` 9,647,314 against 7,000,000 (listed)

An earlier top run on the same layout, before the partition's routed repair
aimed at 0.25 ns, failed ``min_period/func/slow_1p08V_125C`` by 1.5 ps at
``u_part0/clk_core`` (see *Closure build*).

Previous layout
---------------

Whole runs of the sign-off command on the final build (``build/b3``, see
*Both levels to GDS, final build*), in both modes, with ``--record``, which
wrote ``runs/signoff.csv``. Both runs name the build folder with
``-D build=build/b3``.

Partition, previous layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: ``signoff run signoff/dsb_partition.toml -D build=build/b3 -j 8 --record``
with the constraints of commit ``a693505``, 26 minutes on a loaded machine.
Verdict: SIGNOFF FAIL on one item, which ``signoff/pending`` now lists, so
the same layout reads OPEN.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench (9 runs), coverage, mutants
     - pass; mutants caught 86.7% of all and 85.0% of the control mutants
   * - gatesim, equiv, rtl, crossings
     - pass; ``rtl`` rests on 20,000 random cycles for 642 of 31,665 points
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass; the kit's extra DRC rules were not run (``extra_rules = false``)
       and density was not checked
   * - corners, parasitics, slack, clocks, constrained, exceptions, sdc
     - pass; setup +0.781 ns, hold +0.071 ns over both modes and three
       corners, clock latency 1.79 ns, skew 0.326 ns
   * - electrical
     - fail: ``port_buffers``, ``scan_in[0]`` meets the first flop of chain 0
       directly (listed)
   * - power, ir
     - pass; 51.0 mW on the ``workload`` run, 0.655 mV (0.055%) static drop
   * - goals
     - pass: ``bench_interval_cycles`` 2,765, ``die_area_um2`` 2,317,350

The timing figures are the sign-off command's, with max and min RC at 1.12
and 0.88 times the kit's nominal extraction. They are better than the
flow's (+0.636 ns setup), which uses the nominal rules.

Cause of the miss: stitching puts a buffer between each scan port and its
chain, but the clock tree stage's timing repair removed the one on
``scan_in[0]``, since it was not kept dont_touch. The mend is to set it
dont_touch in the stitching stage. It was left for the next layout run.

The mutant survivors that the runs did not catch, each a test to add:

- ``u_read.g_group[0].u_group.diff_q_3`` never reset (``dsb_lane_group.sv``)
- the channel counters' clear with ``reg_write & channel_space`` stuck at 0,
  and a constant bit of ``channel == c`` inverted (``dsb_part_config.sv``)
- ``owed_spare`` stuck at 1 (``dsb_writer_channel.sv``) and
  ``release_chan == c`` stuck at 1 (``dsb_chip_writer.sv``)
- bit 3 of ``interval_next`` stuck at 0 for channel 1 (``dsb_fe_input.sv``)
- ``tap_index == k`` stuck at 1 in a tap's write select (``dsb_equalizer.sv``)

Earlier whole runs of the partition on other builds of this session ended on
the same layout checks' predecessors: the first on crossings through the
test bypass, unbudgeted scan outputs, exceptions without a reason and
shift-mode hold across the crossings; the second on names with brackets that
the SPEF did not match; the third on a shift-mode timing session that did not
end in 60 minutes, because a hold exception passed every data pin. Each fix
is in *Both levels to GDS, final build*.

Top, previous layout
~~~~~~~~~~~~~~~~~~~~

Run: ``signoff run signoff/dsb_top.toml -D build=build/b3 -j 12 --record``
with the constraints of commit ``a693505`` and the partition's views and GDS
of the final build, 20 minutes. Verdict: SIGNOFF FAIL on three checks.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, bench, coverage, mutants
     - pass; mutants caught 90.0% of all and 75.0% of the control mutants
   * - gatesim, equiv, rtl
     - pass
   * - crossings
     - fail: the raw resets reach the partitions' reset pins, which the
       reset scheme wants to be flip-flops. The partitions synchronize the
       resets themselves, so the configuration now lists these eight
       crossings as scheme ``other`` with that reason; a run of
       ``--only crossings`` on the same layout then passed, 6 of 6
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass
   * - corners, parasitics, slack, clocks, constrained, exceptions, sdc
     - pass; setup +1.028 ns, hold +0.119 ns, clock latency 2.87 ns, skew
       0.149 ns
   * - electrical
     - fail: ``port_buffers``, nine ports meet logic with no buffer:
       ``mac_out_ready`` and eight of the scan inputs that feed the
       partitions (listed)
   * - power, ir
     - pass; 219.8 mW, 1.239 mV (0.10%) static drop
   * - levels
     - fail: the partition's report says FAIL, from its ``port_buffers``
       item, which was listed only after that run
   * - goals
     - pass

The scan inputs into the partitions are held by case analysis in mode func,
and the placement's port buffering leaves such inputs out. Why
``mac_out_ready`` has no buffer was not read. Both are for the next layout
run, with the partition's ``scan_in[0]``.

The two levels' static drop, added per rail by ``make ir-sum``: VDD 1.123 mV
(0.09%), VSS 1.894 mV (0.16%), against 36 mV (3%).

Mutant survivors at the top, each a test to add: ``head_chan == c`` stuck
at 0 in ``skip_popped`` (``dsb_chip_writer.sv``), the reset bypass's
``test_mode`` inverted (``dsb_reset_sync.sv``), ``~write`` stuck at 1 on a
chip buffer's ``A_REN`` (``dsb_sram_512x32.sv``), bit 7 of
``advanced_frame`` stuck at 0 (``dsb_fe_input.sv``), ``spare_available``
stuck at 1 and ``pair_done`` inverted (``dsb_writer_channel.sv``),
``reg_write`` stuck at 1 in ``channel_write`` (``dsb_part_config.sv``), and
``chosen[3]`` stuck at 1 in ``pending_taken`` (``dsb_chip_writer.sv``).

Excerpt of the top's verdict::

   SIGNOFF FAIL dsb_top (not signed off): 27 passed; failed: crossings,
   electrical, levels; not applicable: frozen, rebuilt, faults, record
   figures: bench_interval_cycles=2765 synth_cells=11590 die_area_um2=1.0899e+07
   cell_area_um2=3.1088e+05 power_mw=219.77 setup_slack_ns=1.0284
   hold_slack_ns=0.11871

Excerpt of the partition's verdict::

   SIGNOFF FAIL dsb_partition (not signed off): 28 passed; failed: electrical;
   not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_interval_cycles=2765 synth_cells=63053 die_area_um2=2.3174e+06
   cell_area_um2=1.2414e+06 power_mw=51.019 setup_slack_ns=0.78059
   hold_slack_ns=0.071361
