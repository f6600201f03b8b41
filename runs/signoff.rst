Sign-off of both levels
=======================

Whole runs of the sign-off command on the final build (``build/b3``, see
*Both levels to GDS, final build*), in both modes, with ``--record``, which
wrote ``runs/signoff.csv``. Both runs name the build folder with
``-D build=build/b3``.

Partition
---------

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

Top
---

TOP_RESULTS
