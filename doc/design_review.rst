Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Rows R1 to R12 come from that review, and
rows S1 to S6 from a second review of the plan and the requirements. Every
row held for the plan, and the specification now carries each fix. The last
column names the bench run (``+test=NAME`` of the top-level testbench), the
unit bench or the layout run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each modem's symbols left as one contiguous run on ``dm_``. One
       partition gives at most one result per two cycles, so 2,048 symbols
       needed more than the 3,200 cycles of an interval and the backlog grew.
     - serious
     - The reassembler merges the four partitions word by word, keeping code
       order within each modem, and every word carries modem, interval,
       position, I and Q. The next modem's slot is read as soon as a result
       enters a modem.
     - ``workload`` (16 whole-channel modems, ``interval_cycles`` at most
       3,200), ``small_grants`` (512 grants)
   * - R2
     - One pair swap for all four channels waited for the slowest channel, so
       a late, slow or idle channel lost intervals of the others.
     - serious
     - Each channel ping-pongs over its own four slots, intervals are read in
       the order they complete, and writes take the port in read pauses
       with a valid bit keeping the 4-cycle latency.
     - ``phases`` (offset phases, mixed rates, one idle channel)
   * - R3
     - With hop offset 100 and 32 lanes, physical code 0 fell in lane 28 and
       the lanes after it despread the wrong codes.
     - serious
     - Lanes after code 0 in a pass take window bits (j-1, j), with the select
       set once per pass and registered at stage 3.
     - ``equalizer`` (the hop steps through all 128 offsets); unit benches
       ``read_side_12``, ``_32``, ``_43`` and the case
       ``read_side_12.window_fault``
   * - R4
     - At 32 lanes three cycles of low ``res_ready`` let the next pass
       overwrite lanes 29 to 31 with no error count.
     - serious
     - The last chip-pair address of a pass is issued only when the hold
       registers are free.
     - ``grant_window`` (``dm_ready`` high 55% of cycles, with long bursts);
       unit benches at 12, 32 and 43 lanes with random release delays
   * - R5
     - A chip-level slicer error carried almost no channel information, so
       the shared taps drifted.
     - serious
     - Code-domain LMS on a configured reference code, with taps moved once
       an interval.
     - ``equalizer`` (known echo, bit-exact taps, falling reference error)
   * - R6
     - A grant for frame F+2 overwrote the slots that frame F's remaining
       results still used.
     - serious
     - A grant carries its frame number and waits until the list of the
       same parity is released. It stands aside in a store that the
       channels share while the link goes on, and the MAC sends the grants
       of F+2 from the first chip of F+1 (interface, Grants).
     - ``grant_window``, ``holds``
   * - R7
     - A reset of one side of the MAC link between a header and its data left
       the parser out of step, and a core reset left a read-back with no
       tail.
     - serious
     - The ``clk_mac`` side keeps the remaining length of the packet, a cut
       packet is discarded, and a cut read-back is completed with aborted
       words.
     - ``mac_cuts``
   * - R8
     - After an overrun or a reset in mid-interval, a partly written slot was
       despread as valid.
     - serious
     - A channel writes again only from its next ``fe_first``, and a partial
       interval gives only a skipped marker.
     - ``overrun``, ``resets``
   * - R9
     - ``LANES`` was to be set from the synthesis count, but the target counts
       placed cells, which scan makes larger.
     - serious
     - Cells are counted at synthesis and on the first placed database with
       scan, and ``LANES`` is set from the placed count.
     - runs record *Trial synthesis and the choice of LANES* and *Trial
       placement of both levels*
   * - R10
     - The east half of the strip was given both table macros and nearly all
       top logic, 104% full.
     - serious
     - Strip regions are assigned by area, with the reassembler's inputs
       and the code table at the centre. ``cs0`` and ``cs1`` were first
       placed at the centre too, and moved to the east end after global
       route, where the strip's centre overflowed beside them.
     - floorplan check of region utilization on the placed top; runs record
       *Both levels to GDS, first pass*
   * - R11
     - One set of read data registers could not sit near both pairs' pins,
       and the far pair would drive about 100 fF.
     - minor
     - Each pair has its own read data registers beside its pins, with the
       pair select at stage 3.
     - the partition's sign-off timing (slack and electrical checks) on its
       routed, extracted layout
   * - R12
     - A pair with its gap and halos was wider than the planned partition.
     - minor
     - Partitions widened and sized from the measured area (1,100.64 um wide
       when the fault was fixed). The width has changed since with the
       outline, and the document *Floorplan* gives the present one.
     - floorplan check of macro spacing and outline
   * - S1
     - A skipped interval or a stopped channel never delivered the last result
       of its frame, so a held grant stopped the MAC link for good.
     - serious
     - Every interval, skipped or not, gives an in-order marker, a word of a
       later frame releases a list whose last marker was lost, a channel
       that loses or replaces its alignment ends its open frame with a
       marker, and the time-out releases the list of a channel that has gone
       quiet (interface, Grants).
     - ``phases`` (a list that stays in use until the time-out), ``overrun``,
       ``holds``
   * - S2
     - A front-end reset lost an ``fe_first``, so the interval count and with
       it the hop offset and frame parity stayed one interval off for good.
     - serious
     - A reset of either domain clears the channel's alignment, and the
       channel gives no result until ``ALIGN`` is loaded at an ``fe_first``.
     - ``resets``, ``reset_all``
   * - S3
     - Moving a modem to another channel overwrote its slot while the old
       channel's frame still used it.
     - serious
     - Each slot holds its channel and frame bits 3:1, and the grant is held
       while that channel's list of the same parity is in use for that
       frame.
     - ``small_grants`` (real holds of moved modems), ``grant_window``
   * - S4
     - A code's tracking coefficient was carried over from one modem to the
       next, and unused codes drifted.
     - serious
     - The tracker takes ``TRK_INIT`` in the first interval of each frame.
     - ``workload``, ``small_grants`` (several frames, bit-exact symbols)
   * - S5
     - The 48-bit word had no room for the interval within the frame, so a
       missing interval could not be told from the others.
     - serious
     - I and Q are 13 bits each, and 6 bits carry the interval in the frame
       (frames of up to 64 intervals).
     - every bench run checks the interval field of every word
   * - S6
     - A MAC reset alone could leave the scheduler finishing a packet that
       the block took as a new header.
     - serious
     - ``rst_mac_n`` resets the link state of both ends, and the first word
       each way after it is a header.
     - ``mac_cuts``, ``resets`` (the link alone, with a read outstanding)

Shared equalizer
----------------

The change to one equalizer datapath for the four channels of a partition
was reviewed in the same way, with only the requirements, the specification
before and after, and the change. Rows E1 to E6 come from that review. The
writer and tracker changes made for area at the same time have had no such
review yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Channels 0 to 2 reach their 128th chip at T to T+2 and take the
       datapath until T+41, while channel 3's 128th chip waits in its queue.
       An ``fe_first`` that takes an alignment load arrives at T+40. If the
       delay line were cleared on acceptance, the queued 128th chip would be
       filtered against zeros and the next interval's taps would be wrong.
     - moderate
     - The load bit travels with each queued chip, and the specification
       now says that the delay line is cleared when the ``fe_first`` chip
       that took the load enters the filter.
     - unit bench ``equalizer``: channel 3's 128th chip waits from T+15 to
       T+43 behind the other three channels, and the ``fe_first`` of its
       next interval takes a load at T+40. Every output of two intervals on
       the four channels is held to the filter of the specification, and the
       outputs and taps to a run with the load 50 cycles later. The case
       ``equalizer.clear_on_accept`` clears the delay line on acceptance and
       fails on the 128th chip and the taps, and ``equalizer.load_ignored``
       never clears it and fails on the chips after the load. No top-level
       run aims at this case.
   * - E2
     - A ``CTRL`` write that disables adaptation, a ``TAP`` write or a
       front-end reset that lands between a channel's 128th chip and its
       pending update (up to 56 cycles) has no stated outcome.
     - moderate
     - Stated as the RTL already behaved. The update is decided when the
       128th chip enters the filter, by ``CTRL`` bit 1 and the chips having
       been accepted live, and is then always made. It reads ``CTRL`` bit 2,
       ``PILOT`` and ``EQ_AMP`` in its first cycle and ``EQ_STEP`` and each
       tap as it writes that tap. A ``TAP`` write never waits: it keeps the
       term if it lands before the update reaches its tap, and stands
       otherwise. An update ends at most 44 cycles after the decision, and
       taps written 44 cycles after clearing ``CTRL`` bit 1 are exact. The
       assertion ``a_update_kept`` holds a decided update.
     - unit bench ``equalizer``: the pending update of the last of four
       bunched channels met by bit 1 cleared before and after the decision,
       by ``TAP`` writes before, with and after the update's own write, and by
       a front-end reset, each against an undisturbed replay; the case
       ``equalizer.update_cancelled`` fails on ``a_update_kept``. Not covered:
       no top-level run writes ``CTRL`` or taps while an update is pending,
       and writes of ``PILOT``, ``EQ_AMP`` and ``EQ_STEP`` during an update,
       whose outcome is free, are not run.
   * - E3
     - The 10-cycle update was not derived. With an update of 18 cycles or
       more, four updates in a row make channel 3 wait over 75 cycles and
       lose a chip at full rate.
     - moderate
     - The interface now derives the worst wait (45 cycles against 69 for a
       lost chip, with two cycles of crossing jitter) and the margin, which an
       update of 16 cycles would use up.
     - ``workload`` (all 16 channels at full rate, every word exact); unit
       bench ``equalizer`` (longest wait 44 cycles, see E6)
   * - E4
     - "In the equalizer" was not defined for an interval whose update is
       still pending, so whether a later ``fe_first`` overflows was open.
     - minor
     - Defined: from the acceptance of an interval's ``fe_first`` chip until
       that chip leaves the filter, and a pending update counts for nothing.
     - unit bench ``equalizer``, which drops an ``fe_first`` that finds two
       intervals in the equalizer (see E5); run ``drops``, in which the
       second of two one-chip intervals is taken and the ``fe_first`` after
       them dropped while the interval before them waits for its update.
       Not covered: a case in which a pending update alone would decide
       whether an ``fe_first`` is dropped
   * - E5
     - After four queued updates, two one-chip intervals and crossing jitter
       can make a third ``fe_first`` find two intervals in the equalizer. The
       specification does not say whether the dropped ``fe_first`` still
       advances interval and hop, takes a pending load, or how ``DROPS`` and
       ``SKIPS`` count it.
     - minor
     - It still advances interval and hop and takes a pending load, as the
       RTL did. Its interval gives no results and no marker and is not
       counted in ``SKIPS``. The RTL let that interval's chips join the
       one-chip interval before it, which was then despread as valid under
       the wrong hop offset. The input queue now drops every chip of the
       channel after a drop, each counted in ``DROPS``, until an ``fe_first``
       is taken (one register a channel).
     - unit bench ``equalizer`` (one-chip intervals 1 and 2, then the
       ``fe_first`` of 3: 128 drops, 1 and 2 skipped, 4 despread); the case
       ``equalizer.keep_after_drop`` restores the old queue and fails. The
       nine bench runs pass on the changed RTL. Run ``drops`` makes the same
       drop from the ports on channel 1 and holds it to the model's overflow
       rule: ``DROPS`` reads 128, both one-chip intervals are skipped, the
       dropped interval counts in neither ``SKIPS`` nor ``INTERVALS``,
       ``ALIGN`` has moved past it, and the next two intervals and the taps
       are exact through a second tap. Its cases
       ``bench.drops.keep_after_drop`` and ``bench.drops.drop_uncounted``
       fail. Channel 5 of the same run drops an ``fe_first`` at a full
       queue while an ``ALIGN`` load is pending, and holds the load, the
       numbering after it and the delay line that it leaves uncleared to
       the model. Its cases ``bench.drops.drop_ignores_load`` and
       ``bench.drops.clear_after_drop`` fail. The dropped intervals of both
       channels end their frames and give no marker. A later frame of the
       channel releases their lists, so the ports do not show that marker.
       The closure build's layout carries the fix.
   * - E6
     - The new overflow rule stands only in the specification, and nothing
       states that traffic within the interface never fills the equalizer
       input, so a bench cannot judge a ``DROPS`` count at full rate.
     - minor
     - The interface (section Front-end streams) states the guarantee and
       its derivation: an update ends at most 56 cycles after its 128th chip
       is accepted, the next chip waits at most 45 cycles, and a chip is lost
       only after 69.
     - unit bench ``equalizer``: 40 rounds of four channels at one chip in
       20 ``clk_fe`` cycles with crossing jitter and the 128th chips within 4,
       8 or 20 ``clk_fe`` cycles; no drop, longest wait 44 and update end 56
       against the bounds; the case ``equalizer.fast_chips`` (14 cycles) must
       drop. ``workload`` reads ``DROPS`` as 0 on channels 0, 5, 10 and 15 at
       full rate. The four channels' 128th chips come within 15 ``clk_fe``
       cycles there, so no top-level run reaches the bunched worst case.

Writer and tracker
------------------

The area changes of the chip writer (one chip pair a channel, three-bit
queue entries, one write data path for both macro pairs) and of the tracker
(one multiplier a product, a code every four cycles) were reviewed in the
same way, with only the requirements, the specification, the interface and
the change. The reviewer's two directed benches are now unit benches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Both spare entries of a channel are busy, so their pointers meet. The
       older spare marker leaves in the same cycle as an ``fe_first`` of the
       channel that takes a spare entry (take-over or refusal). The pop's
       clear overrode the set, so the entry read as free while it held the
       new marker, and a later take-over wrote over it: one marker came out
       with another interval's number and another came out twice.
     - moderate
     - The pop's clear is applied before the set, so the entry stays busy,
       as it did before the area change.
     - unit bench ``writer_spare_reuse`` (the cycle-level case, checked
       against a model of the descriptors); the case
       ``writer_spare_reuse.set_before_pop`` runs the writer channel as it
       was and must fail on ``a_spare_popped``. The bench run ``overrun``
       reaches the case from the block's ports on channel 2 (cover
       ``overrun.spare_reuse``), and the case
       ``bench.overrun.set_before_pop`` must stop that run on
       ``a_spare_popped``. The model's checks do not see the old writer
       there.
   * - T1
     - ``OUT_SHIFT``, ``TRK_STEP`` and ``TRK_AMP`` are read in each cycle of
       a code, separately for the real and imaginary parts, and ``TRK_INIT``
       at the code's start. A write while codes are in flight can give a
       word whose two parts use different settings. The interface did not
       say when these registers take effect.
     - minor
     - The interface (section Configuration map of a partition) now says that they
       take effect at once and should be written while no channel of the
       partition is enabled. ``TRK_INIT`` is read once for each code, and
       the interface (section Where requests meet) gives the outcome of a
       write that meets the codes of an interval 0.
     - unit bench ``tracker_stalls`` (configuration accesses in every beat
       of a busy pipeline and ``res_ready`` back-pressure, every word and
       coefficient against a model of the arithmetic); the case
       ``tracker_stalls.step_ignored`` must fail. Bench run ``workload``
       writes ``TRK_INIT`` while intervals 0 are tracked, and its cases
       ``bench.workload.init_every_cycle`` and
       ``bench.workload.init_order`` must fail.

The reviewer also asked whether the writer learns of a chip dropped at the
equalizer input (row E5). Since the equalizer now drops every chip after a
dropped ``fe_first`` until the next one is taken, no chip of a dropped
interval reaches the writer. For a chip dropped in mid-interval, the writer
learns of the drop only when the next ``fe_first`` that is taken cuts the
interval. Run ``drops`` reaches this from the ports on channel 10: the
interval is skipped, its marker releases its list, and the next interval is
exact. The case ``bench.drops.keep_after_chip_drop`` fails.
