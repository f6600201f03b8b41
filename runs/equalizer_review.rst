Open rows of the equalizer review
=================================

Rows E2, E5 and E6 of the shared equalizer's review were settled with a new
unit bench, ``tests/unit/tb_equalizer.sv``, which runs the equalizer and the
chip writer together (``make unit``). It was first run on the RTL of
``899fb7f``, unchanged, and then on the RTL with the input queue changed for
E5. The nine top-level bench runs were run on the changed RTL with
``make signoff-function-partition SIGNOFF_FUNCTION=design,bench,coverage``
and ``make signoff-function-top SIGNOFF_FUNCTION=design,bench``, two threads
each. Synthesis, layout, equivalence, gate-level runs and mutants were not
run on the changed RTL.

Dropped fe_first
----------------

On the unchanged RTL, the part that sends two one-chip intervals (1 and 2)
on channel 3 and then the ``fe_first`` of interval 3 failed. The queue
dropped that ``fe_first``, as the rule of two intervals in the equalizer
asks, but took the interval's other 127 chips, which then joined interval 2.
Interval 2 reached 128 chips and was despread as valid, under its own hop
offset, with the chips of interval 3, and its tap update was made from them.
The queue now drops every chip of the channel after a drop until an
``fe_first`` is taken, with one register a channel. The case
``equalizer.keep_after_drop`` forces that register low, which restores the
old queue. With the bench as committed it gives:

.. code-block:: none

   MISMATCH cycle 148023, dropped fe_first: 1 chips of channel 3 dropped at the equalizer input, model 128
   MISMATCH cycle 148023, dropped fe_first: 257 chips of channel 3 left the equalizer, model 130
   MISMATCH cycle 148023, dropped fe_first: chip 2 out of the equalizer is first 0 of interval -1, model first 1 of interval 4
   MISMATCH cycle 148023, dropped fe_first: queued interval 1 is 2 with skip 0, model 2 with skip 1
   MISMATCH cycle 148023, dropped fe_first: writer counted 0 drops and 1 skips, model 0 and 2
   MISMATCH cycle 148023, dropped fe_first: 2 tap updates on channel 3, model 1 (interval 4)

The first run on the unchanged RTL gave the same faults before the count of
tap updates was added to the bench.

.. list-table::
   :header-rows: 1

   * - figure, dropped fe_first part
     - before
     - after
   * - chips of channel 3 dropped at the equalizer input
     - 1
     - 128
   * - chips of channel 3 out of the equalizer
     - 257
     - 130
   * - interval 2
     - despread as valid
     - skipped
   * - ``SKIPS`` events of channel 3
     - 1
     - 2
   * - tap updates of channel 3
     - 2
     - 1

The other parts gave the same results before and after the change, since none
of them drops a chip at the equalizer input.

Full rate
---------

Forty rounds of four channels at one chip in 20 ``clk_fe`` cycles, with the
128th chips within 4, 8 or 20 ``clk_fe`` cycles and a crossing jitter of up to
two cycles drawn per chip:

.. code-block:: none

   full rate: 40 rounds of 4 x 128 chips every 20 clk_fe cycles, longest wait 44 cycles, longest queue 2 chips
   full rate: updates end at most 44 cycles after the 128th chip enters the filter and 56 after it is accepted

The interface derives 45 cycles for the wait, 44 and 56 for the end of an
update. Runs of 400 rounds with seeds 2, 3 and 4, on the unchanged RTL, gave
the same three figures. The longest wait came each time from the schedule
that the interface works through: 128th chip accepted at cycle 0, its update
started at 46 and ended at 56, next chip accepted at 24 and started at 68.
With one chip in 14 ``clk_fe`` cycles (case ``equalizer.fast_chips``), 250
chips of channel 0 were dropped at the input, as that case requires.

Pending update and take-over
----------------------------

The pending update of channel 3 was made when ``CTRL`` bit 1 was cleared after
its 128th chip entered the filter, and when the front-end reset came, with
every tap equal to the undisturbed replay. It was not made when bit 1 was
cleared in the cycle after the chip was accepted. Of three ``TAP`` writes
during the update, the one before the update reached tap 0 kept the term
(-99 and 0), and those in the cycle of the update's write of tap 7 and after
its write of tap 3 stood. The case ``equalizer.update_cancelled`` failed on
``a_update_kept`` in channel 3.

With no interval read, channel 0 filled slots 0 to 2 and took slot 3 over
twice. At the third cut both spare entries were busy, so the cut interval
kept slot 3 and the new one was refused: six intervals queued, four skips and
ten drops, as the specification now states. The writer is unchanged.

Top-level runs
--------------

All nine runs passed at both levels on the changed RTL, in 40 to 53 s in all,
with ``interval_cycles`` at 2,777. Coverage of the partition passed at 98.3%
of lines and 97.0% of branches. The line that sets the new register is not
reached, because no top-level run drops a chip at the equalizer input.

Queued load
-----------

Row E1 was settled later, on the frozen RTL, with a part added to the same
bench. Channel 0's 128th chip is accepted at T and those of channels 1 and 2
follow. Channel 3's comes at T+15, once the datapath has passed channel 3, so
it waits behind the three updates, and the ``fe_first`` of its next interval
takes a load at T+40. Only the unit benches were run. The top-level runs,
Verilator and the sign-off command were not run, since the RTL and the
top-level testbench are unchanged.

.. code-block:: none

   queued load: with channel 0's 128th chip at T, channel 3's was taken at T+15 and entered the filter at T+43, its load was taken at T+40

Every output of the four channels matched the filter of the specification,
and the outputs and taps matched a replay with the load 50 cycles later. A
first version of the part kept the default taps, with which an output does
not depend on the delay line, and caught the case ``equalizer.clear_on_accept``
in the taps alone. Echo taps are now written before the first chip. The case
forces the delay line to zero when a load is accepted and gives:

.. code-block:: none

   MISMATCH cycle 159076, queued load behind the 128th chip: channel 3, chip 127 of interval 0 is d2b008d0, model d2660888, filtered with the chips of its own interval
   MISMATCH cycle 159076, queued load behind the 128th chip: channel 3, chip 1 of interval 1 is e41fd3dd, undisturbed e42ed3ec
   MISMATCH cycle 159076, queued load behind the 128th chip: tap 1 after interval 0 is 0a77fa52, undisturbed 0a80fa4d

The case ``equalizer.load_ignored`` reads every load bit as 0 and fails on
chips 0 to 6 of interval 1 in both runs, first with:

.. code-block:: none

   MISMATCH cycle 152429, queued load, undisturbed: channel 3, chip 0 of interval 1 is 1f557fff, model 20547c71, filtered with the delay line cleared

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cycles simulated by the equalizer bench
     - 151,833
     - 165,150
   * - time of the equalizer bench in ``make unit``
     - 6 s
     - 5 s
   * - ``make unit``
     - 20 passed in 59 s
     - 22 passed in 70 s

The wall times vary by a second or two between runs.
