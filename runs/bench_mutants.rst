Testbench against the mutant survivors
======================================

The mutant checks of the sign-off command were run at both levels on the
RTL after the area rework, first with the testbench as it stood and then
with the tests below. Each run builds the testbench, runs the nine runs,
measures coverage and draws the 30 and 20 mutants with the default seed:

.. code-block:: none

   make mutants-partition
   make mutants-top

These run ``signoff run signoff/NAME.toml -D build=build --only
bench,coverage,mutants -j 4`` into ``build/signoff/NAME.mutants``. The draw
follows the RTL's text, so the same mutants were drawn before and after the
testbench changes. Bench and coverage passed in every run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - mutants
     - ``0cd35cf``, RTL before the rework
     - ``899fb7f``, reworked RTL, earlier testbench
     - ``bb3e07d``, reworked RTL, this testbench
   * - partition
     - all
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - partition
     - control
     - 100% (20 of 20)
     - 90.0% (18 of 20)
     - 100% (20 of 20)
   * - top
     - all
     - 93.3% (28 of 30)
     - 90.0% (27 of 30)
     - 90.0% (27 of 30)
   * - top
     - control
     - 85.0% (17 of 20)
     - 90.0% (18 of 20)
     - 95.0% (19 of 20)

The bars are 85% of all and 70% of the control mutants. At the partition,
12 mutants were set aside by rule and redrawn, because each changes only a
macro's idle pins, unused reads or scan mode, and the report counts one more
as proved equivalent and one as set aside. At the top, one mutant of each
draw was proved equivalent. The figures of ``0cd35cf`` come from the first
round below, on other mutants.

At ``54391c5``, the first commit of these tests, the partition's mutant of
``release_chan == c`` (channel 0) survived. The interval cut at interval 3
had moved the overwrite that kills it into codes that channel 0 did not
grant, so in ``bb3e07d`` the first channel of each group is granted every
code in ``overrun``. That run gave the partition 93.3% of all and 100% of the
control mutants, and the top the figures of ``bb3e07d``.

At release 1.0 (``c9f0660``), with the tenth run ``drops`` and the
equalizer bench's queued-load part, the whole sign-off of each level gave
the same figures: the partition 96.7% of all (29 of 30) and 100% of the
control mutants (20 of 20), the top 90.0% (27 of 30) and 95.0% (19 of 20).
The survivors are those listed below (see *Release 1.0*). After the
release the ``overrun`` run was changed to reach review row W1 from the
ports. ``make mutants-partition`` and ``make mutants-top`` at ``d307d17``, on
a clean clone after CI, gave the same figures and the same survivors, with
the ten runs taking 46 s in all at the partition and 53 s at the top.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - survivor at ``899fb7f``
     - behaviour that it breaks
     - check or stimulus
     - at ``bb3e07d``
   * - partition: ``spare_write`` stuck at 1 in the load enable of spare
       entry 0 (channel 3)
     - the marker of an interval that waits in a spare entry carries that
       interval's frame, interval and last-interval bit
     - ``overrun``: interval 3 of every channel is cut in a stall of five
       intervals, so interval 4 takes over its slot and interval 5 is
       refused while the cut interval's marker still waits. Both spare
       entries then hold markers. The cut interval ends a frame of 4 on half
       the channels and the refused one a frame of 3 on the others, so the
       grants two frames later wait for that marker. ``HOLD_TIMEOUT`` is
       50,000 cycles (the longest hold of the run is about 22,000) and
       ``HOLD_TIMEOUTS`` is read as 0 once the markers have left
     - caught
   * - partition: ``marker_pending`` never reset
     - ``rst_core_n`` clears the result pipeline, so no interval counts
       after it
     - ``reset_all``: ``dm_ready`` is held low while one channel of each
       partition despreads an interval granted from code 123 (code 121 in
       partition 2), so each result pipeline stops a few codes before the
       interval's marker. ``rst_core_n`` then falls alone, and
       ``INTERVALS`` must read 0
     - caught
   * - top: ``start_chip && head_first`` stuck at 1 in the load of
       ``code_zero`` (partition 3, channel 0)
     - the equalizer correlates with the physical reference code of the
       interval that it filters, also when that code is 0
     - ``workload``: the reference code of each channel lands on physical
       code 0 in its third interval
     - caught

Before these changes the reference codes were drawn at random or, in
``equalizer``, kept clear of physical code 0, and ``overrun`` cut no
interval during its stall. Each new check was seen to fail on a fault bound into the
RTL (``make bench-cases``, ``tests/cases/bench.*.sv``), where all five
cases passed in 4 min 53 s, 260 s of it the spare entry case, which must wait
for two time-outs. The first report of
``bench.overrun.spare_entry`` is the new read:

.. code-block:: none

   mismatch at 978958.600 ns: read of 4012 (HOLD_TIMEOUTS once the spare markers have left) gave 00000002, expected 00000000 under mask ffffffff

and ``bench.reset_all.marker_kept`` gives one report for each partition:

.. code-block:: none

   mismatch at 179519.600 ns: read of 002a (INTERVALS after rst_core_n with results held) gave 00000001, expected 00000000 under mask ffffffff

The behaviour behind each mutant was first tried in a copy of the RTL with
the change made by hand, outside the project, with the testbench built
without assertions as the mutant runs build it.

The earlier survivors
---------------------

``owed_spare`` (partition) and ``chosen[3]`` in ``pending_taken`` (top)
were survivors of the RTL before the rework, and neither name is in the
reworked writer.

The reworked writer channel writes a refused interval's marker into the
next spare entry and pushes it one cycle after the refusal
(``spare_owed``). The behaviour that ``owed_spare`` stood for, a marker
taken from the wrong spare entry, is what the ``overrun`` stimulus above
reaches, and its mutant at ``899fb7f`` is the spare entry 0 survivor, now
caught.

In the reworked writer ``wr_grant`` equals ``wr_request`` in the same cycle,
because the read side yields to a waiting write, so each channel's chip pair
is valid for exactly one cycle. The shared equalizer gives at most one chip
every four cycles to the whole partition, so two pairs never wait together
and the order among channels decides nothing. The loss of channel 3's pair
behind a lower channel therefore cannot happen, and that mutant has no
counterpart. A counter bound into a copy built outside the project found no
cycle with two pairs waiting in any of the nine runs in any partition, and
the closest writes of two channels were four cycles apart. A trial with the
four channels of each group sending in adjacent ``clk_fe`` cycles in
``equalizer`` brought them no closer and was not kept. The fault that
``chosen[3]`` stuck at 1 stands for now, channel 3 taking another channel's
write grant as its own, makes channel 3 queue a finished interval again and
is caught by ``workload`` (case ``bench.workload.pair_taken``).

The ``TRK_INIT`` survivor
-------------------------

The top's control mutant ``pipe_run & (beat == 2'd1)`` stuck at 1 in
``init_load`` (partition 2) survived release 1.0. It loads ``TRK_INIT`` into
the coefficient register in every cycle in which the tracker holds a code of
an interval 0, instead of once in beat 1. The register holds ``TRK_INIT``
either way, so the words differ only when ``TRK_INIT`` is written while the
tracker works on such a code, and the specification then gave no time at
which such a write takes effect.

In the RTL the coefficient register takes ``TRK_INIT`` once, in the code's
second cycle, and the real and imaginary products, the copy for the second
half of the code and the update all read that register or its copy. The
specification (section Code tracker) and the interface (section Where
requests meet) now say so: every code of an interval 0 that a write meets
uses the old or the new value entirely, and the codes of one interval take
the values in code order. Under the mutant, a write that lands on the edge
that ends beat 1 or beat 2 of a code gives a real part that uses the old
real part of g, and an imaginary part and g' that use the new value.

The ``workload`` run now writes ``TRK_INIT`` 11 times in each partition
while the first intervals 0 are tracked, and the model accepts only the
outcomes above. The case ``bench.workload.init_every_cycle`` forces the
mutant's ``init_load`` and must fail. It gave 15 such reports in the four
partitions, at least three in each, and the first is:

.. code-block:: none

   mismatch at 33731.201 ns: modem 0 channel 0 frame 0 interval 0 code 43 position 43 arrived at 33731.201 ns as 0000aff9bf3e (I -51 Q -194), the symbol of no TRK_INIT value that it can have taken: 40000000 gives I -194 Q -144, 00004000 gives I 143 Q -194

The other 15 reports of that run are words of interval 1 whose g' the model
then counts as unknown. With seeds 2 to 5 the same case failed with 3 to 5
such reports in every partition. The case ``bench.workload.init_order``
makes the odd codes of an interval 0 take the value before the last write,
and it fails on the order check.

``make mutants-top`` at ``23b97d2`` caught the mutant (number 95 of the
control draw) in ``workload``:

.. list-table::
   :header-rows: 1

   * - top
     - release 1.0
     - ``23b97d2``
   * - all
     - 90.0% (27 of 30)
     - 90.0% (27 of 30)
   * - control
     - 95.0% (19 of 20)
     - 100% (20 of 20)

One mutant of each draw was proved equivalent, and the survivors of the
whole draw are the three top survivors below. The mutant check took
1,072 s at 4 threads, and the ten bench runs 56 s. ``make mutants-partition``
was not run again.

Survivors left
--------------

``u_read.g_group[0].u_group.diff_q_3`` never reset (partition)
   Equivalent. The register loads on every edge once the reset is released,
   and the lanes take it only on an accumulate edge, which needs a read's
   valid bit to pass the three reset registers before it. The reset value
   therefore never reaches a lane. The proof of the sign-off command did not
   finish on this depth.

``code_zero`` never reset (top, partition 3, channel 1)
   Equivalent. The flag is loaded at every chip with ``fe_first`` when it
   starts in the filter, and read only for the chips that follow such a chip.
   Chips that reach the filter after a reset and before the first
   ``fe_first`` belong to no live interval, and their correlations are never
   used, because an update needs ``interval_live``, which the reset clears.
   The proof did not finish.

The reset bypass's ``test_mode`` inverted (top, ``u_mac.u_mac_reset``)
   Unchanged from the earlier record. In functional mode the change releases
   the MAC link's ``clk_mac`` logic straight from ``rst_mac_n``, without the
   two-stage synchronizer, but every register that it releases also waits
   for the link crossing's own reset, so no port sees it (``mac_in_ready``
   rose at the fifth ``clk_mac`` edge after each release of ``rst_mac_n`` in
   ``mac_cuts``, with and without the change). The other direction is a
   scan behaviour, which the testbench does not exercise.

``~write`` stuck at 1 on ``A_REN`` of ``u_part2.u_read.u_cb2``
   Equivalent at the outputs, as in the earlier record, and the read side's
   data path behind the macros is unchanged by the rework. With both enables
   high the kit's model writes through, and the word that a write puts on
   the macro's output reaches the read data registers one edge after the
   only edge at which stage 3 takes them.


Run times
---------

The nine runs as the partition's bench check ran them, in seconds of wall
time on the shared machine. A run that did not change varied by up to a
third between the runs of one session, with the machine's load.

.. list-table::
   :header-rows: 1

   * - run
     - ``899fb7f``
     - ``bb3e07d``
     - simulated time at ``bb3e07d``
   * - ``workload``
     - 3.8
     - 3.8
     - 146 us
   * - ``small_grants``
     - 5.3
     - 4.6
     - 215 us
   * - ``phases``
     - 3.9
     - 3.5
     - 166 us
   * - ``equalizer``
     - 7.3
     - 5.8
     - 258 us
   * - ``grant_window``
     - 4.4
     - 4.2
     - 186 us
   * - ``mac_cuts``
     - 2.5
     - 2.1
     - 100 us
   * - ``overrun``
     - 6.6
     - 8.4
     - 359 us (301 before)
   * - ``resets``
     - 7.3
     - 5.1
     - 248 us
   * - ``reset_all``
     - 4.1
     - 4.3
     - 221 us (170 before)
   * - all
     - 45
     - 42
     - 1,899 us (1,790 before)

The sign-off command reported 42 s in all for the partition's runs and 49 s
for the top's, against its aim of 40 s, so the runs were already over it
before these tests. The simulated time grew by 6%.

First round
-----------

These checks were added against the survivors of the last whole sign-off
runs, before the area rework, and still pass on the reworked RTL.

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

Mutants were drawn with the default seed only. The nine runs were not run
on netlists, and the netlist scan and reset-state scripts and a whole
sign-off run were not run. The fault cases were run in the simulator
(``make bench-cases``) and the nine runs by the sign-off command only. CI runs the bench and coverage checks
but not the mutant check, which takes about 12 minutes at the partition and
19 at the top with 4 threads.

Release 1.4
-----------

The mended RTL of release 1.4 drew new mutants at both levels. In the whole
sign-off of the release (``runs/release_1_4.rst``) the partition caught 27
of 30 (90.0%) and 18 of 20 control mutants (90.0%), and the top 27 of 30
(90.0%) and 19 of 20 (95.0%). Before the last testbench changes the
partition had five survivors of all, two of them in the writer's new
logic: the count of queued slots with a bit stuck at 0, and the test of a
waiting slot inverted. ``abandon_silent`` in ``holds`` kills both
(``runs/bench_defects.rst``). The top's mutant that takes ``fifo_ready`` as
always high in the link's word count survived until ``link_frame`` cut the
link with four reset lengths while a write's header waits.

The survivors of the release run, with the reason that no short run kills
each:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason
   * - partition
     - ``u_read.g_group[0].u_group.diff_q_3`` never reset (lane group)
     - as before: the register is written before it is read in every
       interval, so its reset value is never seen
   * - partition
     - ``rst_in_n`` stuck at 0 in ``test_mode ? rst_in_n : stage2`` of the
       front-end crossing's core reset
     - changes only the reset's bypass in test mode, which no functional
       run reaches; the scan and reset-state scripts run test mode outside
       the testbench
   * - partition
     - ``push_due`` of writer channel 0 never reset
     - the flag bridges the cycles between an interval's last pair and its
       push, and the first push after reset clears it; only an abandoned
       frame before the first interval completes after ``rst_core_n`` would
       show a wrong start value
   * - partition, control
     - ``spare_vacant & ~abandon_spare`` stuck at 0 in ``spare_available``
       of writer channel 1
     - stops take-overs and later refusals from taking a spare entry; the
       cut and refused intervals are then refused or lose their markers,
       which the interface allows outside its rules and ``overrun`` accepts
       within its stall window
   * - partition, control
     - ``last_refused`` stuck at 1 in ``abandon_marker`` of writer channel 1
     - puts an abandoned frame's bit on a refusal's marker that does not
       exist when the last interval took a slot; a later frame's word then
       releases the list, which the ports show only if the channel stops
   * - top
     - ``code_zero`` never reset, partition 3's equalizer channel 1
     - as before: written before it is read
   * - top
     - ``test_mode`` inverted in a partition's reset synchronizer
     - in functional mode the bypass then passes the raw reset, which in a
       simulation without delays asserts and releases as the synchronized
       one does
   * - top
     - ``~write`` stuck at 1 at a chip-buffer macro's read enable
     - the macro model reads on a write cycle without effect on the stored
       word
   * - top, control
     - ``push_due``'s clear stuck at 1 in partition 3's writer channel 1
     - as the partition's ``push_due`` above

Release 1.5
-----------

The RTL of release 1.5 drew its own mutants. In the whole sign-off of the
release (:doc:`release_1_5`) the partition caught 27 of 30 (90.0%) and 18 of
20 control mutants (90.0%), and the top 27 of 30 (90.0%) and 19 of 20
(95.0%). The survivors are the nine of release 1.4 above, at the same
places; none lies in the store of grants aside, the settling of the lists or
the writer's end of a disabled frame. The control survivor ``last_refused``
stuck at 1 in ``abandon_marker`` now also leaves the interval after the lost
marker complete, since the cursor waits for the list that the later frame's
word releases.

Release 1.6
-----------

The RTL of release 1.6 drew its own mutants. In the whole sign-off of the
release (:doc:`release_1_6`) the partition caught 27 of 30 (90.0%) and 18 of
20 control mutants (90.0%), and the top 27 of 30 (90.0%) and 19 of 20
(95.0%). The survivors are the nine of release 1.4 above, at the same
places; none lies in the partition's ``chip_arrived`` register or in the
code table's quiet rule.
