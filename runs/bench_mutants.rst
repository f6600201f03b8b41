Testbench against the mutant survivors
======================================

The last whole sign-off runs of both levels left seven survivors at the
partition and eight at the top. Each was worked through against the
specification. Where a behaviour that the specification states is broken, a
check or stimulus was added to one of the nine runs. Where none is, the reason
is given below. Afterwards the mutants were run again on both levels, on the
RTL before the area rework (the rework's RTL has other mutants, and its
mutant runs are still to do); the added checks pass the nine runs on the
reworked RTL too:

.. code-block:: none

   signoff run signoff/dsb_partition.toml -D build=build --only bench,coverage,mutants -j 3
   signoff run signoff/dsb_top.toml -D build=build --only bench,coverage,mutants -j 3

Both ran on commit ``0cd35cf`` with the draw's default seed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - all mutants, before
     - all mutants, after
     - control mutants, before
     - control mutants, after
   * - partition
     - 86.7% (26 of 30)
     - 93.3% (28 of 30)
     - 85.0% (17 of 20)
     - 100% (20 of 20)
   * - top
     - 90.0% (27 of 30)
     - 93.3% (28 of 30)
     - 75.0% (15 of 20)
     - 85.0% (17 of 20)

The bars are 85% of all and 70% of the control mutants. Coverage passed on
both levels in the same runs. The nine runs pass on the RTL and take 40 s in
all (44 s before), because the overrun run got shorter with its new phases.
The top's mutant of ``advanced_frame`` is counted as hung, not failed, since
the grants of the wrongly numbered frame wait for the hold time-out until the
watchdog ends the equalizer run.

Added checks
------------

.. list-table::
   :header-rows: 1

   * - survivor
     - behaviour that it breaks
     - check or stimulus
     - after
   * - partition: the counter clear with ``reg_write & channel_space``
       stuck at 0 (channel 2, ``INTERVALS``)
     - a write to a counter must clear it
     - ``overrun``: once the counters are still, each counter of each
       channel is cleared alone, and the same counter of all four channels
       of that partition is read back, 0 up to the cleared channel and its
       old value above it. ``INTERVALS`` must be non-zero before the clear.
     - caught
   * - partition: a constant bit of ``channel == c`` inverted (channel 1,
       ``INTERVALS``)
     - a clear of channel 0's counter must leave channel 1's alone, and a
       clear of channel 1's must zero it
     - the same check
     - caught
   * - partition: ``release_chan == c`` stuck at 1 (channel 0)
     - a slot that another channel releases must stay busy for channel 0
       until its own interval in it has been read
     - ``overrun``: the first channel of each group starts last, so that
       after the stall the other channels release each slot number before it
       and its next interval would overwrite chips not yet read
     - caught
   * - partition: bit 3 of ``interval_next`` stuck at 0 (channel 1)
     - in a frame of more than 8 intervals, interval 8 follows interval 7
     - ``phases``: channel 1 is aligned at interval 7 of a frame of 10 on
       written coefficients and sends intervals 7 and 8
     - caught
   * - partition: ``tap_index == k`` stuck at 1 in the write select of tap 4
       (channel 1)
     - a write to ``TAP`` k of a channel must leave every other tap of it
       unchanged
     - ``mac_cuts``: the seven channel registers and eight taps of all 16
       channels are written, then read back twice
     - caught
   * - top: ``reg_write`` stuck at 1 in ``channel_write`` (partition 2,
       channel 3, ``EQ_STEP``)
     - a configuration read must change no register
     - the same check; the first read of ``EQ_STEP`` writes the header of
       the read packet into it, which the second read shows
     - caught
   * - top: ``head_chan == c`` stuck at 0 in ``skip_popped`` (partition 3,
       channel 2)
     - a skipped interval frees its slot when its marker is taken, so the
       fourth interval after a cut interval is despread
     - ``small_grants``: channel 14 sends a cut interval of 60 chips at
       interval 1 and six intervals in all
     - caught
   * - top: bit 7 of ``advanced_frame`` stuck at 0 (partition 3, channel 3)
     - a frame number counts above 127 and wraps only after 255
     - ``equalizer``: channels 8 to 15 start at frames 128 to 135
     - caught (hung)

The mutants were first tried by forcing the mutated net in a copy of the
bench built outside the project, without assertions as the mutant runs have
them, and then by the sign-off runs above.

Survivors left
--------------

``u_read.g_group[0].u_group.diff_q_3`` never reset (partition)
   Equivalent. The register loads on every edge once the reset is released,
   and the lanes take it only on an accumulate edge, which needs a read's
   valid bit to pass the three reset registers before it. The reset value
   therefore never reaches a lane. The proof of the sign-off command did not
   finish on this depth.

``owed_spare`` stuck at 1 (partition, channel 0)
   Not reached. The marker of the first interval that the channel refuses
   is pushed from the second spare entry, with that entry's old frame and
   interval, and the first spare entry is never freed. At the ports this
   shows only when that refused interval is the last of its frame, whose
   list then waits for the hold time-out, or when the channel needs both
   spare entries at once. In ``overrun`` the first interval that channel 0
   refuses is not the last of its frame. A stall that ends with such a
   refusal is the test still missing.

The reset bypass's ``test_mode`` inverted (top, ``u_mac.u_mac_reset``)
   In functional mode the change releases the MAC link's ``clk_mac`` logic
   straight from ``rst_mac_n``, without the two-stage synchronizer. Every
   register that it releases also waits for the link crossing's own reset,
   which passes a synchronizer in each FIFO side and another before the
   receive and transmit logic. In ``mac_cuts``, ``mac_in_ready`` rose at the
   fifth ``clk_mac`` edge after each of the 15 releases of ``rst_mac_n``,
   with and without the change, so no port sees it. The other direction,
   a synchronized reset where ``test_mode`` should bypass it, is a scan
   behaviour. The testbench ties ``test_mode`` low, and the scan shift
   simulation runs on the netlists, which the mutants do not change. No
   gate-level case for it was added.

``~write`` stuck at 1 on ``A_REN`` of ``u_part2.u_read.u_cb2``
   Equivalent at the outputs. With both enables high the kit's model writes
   through, so the macro's output shows the written word after a write. The
   read data registers load on every edge, but the valid bit lets stage 3
   take them only in the cycle after they captured a read's output. A write
   to that pair is sampled at that capture edge at the earliest, so its word
   reaches the registers one edge later and is never despread.

``spare_available`` stuck at 1 (top, partition 0, channel 3)
   Not reached by a check that the specification supports. The change lets
   an interval take over the slot of the interval that it cuts, or lets a
   refused interval take a spare entry, while both spare entries still hold
   markers. The first is what the Chip buffer section of the specification
   states, without a limit on spare entries. The second overwrites the
   fields of a waiting marker, which belongs to an interval that found no
   slot twice in a row, and the Interface chapter (Front-end streams) lets
   such markers be lost.

``pair_done`` inverted in the load of ``pending_final`` (top, partition 3, channel 1)
   No port check follows from the specification. ``pending_final`` stays 0,
   so the descriptor of a complete interval no longer waits for its last
   chip pair to be written. The read side yields every cycle to a waiting
   write, so that pair is in the macros at most four cycles after the
   interval completes, while a pass reads pair 63 at least 63 cycles after
   its first read. Only the start of the despread moves, by a few cycles,
   and the specification gives no cycle for it.

``chosen[3]`` stuck at 1 in ``pending_taken`` (top, partition 3, channel 3)
   Not reached. Channel 3's waiting chip pair is taken as written whenever
   pair 0 is written, so it is lost only if another channel of the partition
   writes pair 0 in the cycle in which channel 3 finishes a pair. The
   crossing hands a partition at most one chip a cycle and every channel's
   equalizer has the same latency, so two channels finish pairs in one
   cycle only when a tap update delays one of them. A trial in ``phases``
   with the last group adapting at its mixed rates did not reach it and was
   not kept.

The read side's assertion
-------------------------

The four-cycle bound from a chip-buffer address to the lanes is checked by
the assertion ``a_read_to_lanes`` in the read side. The unit benches run
with the RTL's assertions evaluated, and the case
``read_side_32.late_accumulate`` forces every lane group's accumulate valid
one edge late. It passes only when the bench exits non-zero with a report
of that assertion:

.. code-block:: none

   ERROR: tests/unit/../../rtl/partition/dsb_read_side.sv:288: [ProcAssertFail] concurrent assertion failed
          Time: 14975000  Scope: tb_read_side.u_dut.g_group[0].a_read_to_lanes
   pass  read_side_32.late_accumulate (fails as it must: 4 reports of a_read_to_lanes)

The sign-off command builds the testbench in Verilator 5.046 without
``--assert``. That version evaluates concurrent assertions unless
``--no-assert`` is given, and the sign-off build holds the assertion's code,
so it is live in the nine runs. The same case built in Verilator without
``--assert`` stopped on ``a_read_to_lanes`` in group 0. The design
description has no key that passes Verilator options, and none was needed.
Note that the mutant runs leave assertions out, so an assertion kills no
mutant.

Not run
-------

Gate-level simulation of the new runs, the netlist scan and reset-state
scripts, and a whole sign-off run were not run. The mutants were drawn with
the default seed only. The partition's owed_spare and the top's
``chosen[3]`` survivors have no test yet.
