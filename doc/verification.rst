Verification
============

The block is verified by a self-checking top-level testbench with a
reference model, by unit benches for the latency rules, and by the project's
own checks on the layout. The sign-off command runs the testbench on the RTL
(and, from the first routed layout on, on the netlists).

Top-level testbench
-------------------

``tb/dsb_tb.sv`` drives the four front-end groups, acts as the MAC scheduler
and the burst demodulator, and checks every ``dm_`` word against the
reference model in ``tb/dsb_model_pkg.sv``. The model follows the
specification bit for bit on the data path: code bits, equalizer and its LMS
update, despreading, tracker, and reassembly through the code-state lists.
Words of one modem must arrive in order of interval and position, with exact
values, and every expected word must arrive. The testbench was written from
the specification, not from the RTL. It does not look inside the design.

The model's equalizer rounds every chip and filter output by 4 bits before
the tap correlations and the despread sum of the reference code, and takes
its decision, error and update shift at that scale, as the specification
gives them (section Equalizer). The despread outputs of all codes, which the
tracker reads, use the unrounded filter outputs. The reference error power
that the ``equalizer`` run checks is not the update's own error. It is taken
from the unrounded despread output of the reference code against 128 times
``PILOT`` or ``EQ_AMP``, with the slicer's signs from that output, so that it
measures the equalized chips and does not depend on the rounding.

The model also applies the overflow rule of the equalizer input
(specification, section Equalizer). Having no cycle timing, it bounds the
time at which each chip that a channel's queue took leaves the filter. The
chip leaves no earlier than 4 core cycles after its arrival and after the
chip before it, and 10 cycles later still behind an update. It leaves no
later than 49 cycles after its arrival within the front-end rules (the wait
of 45 that the interface derives, section Front-end streams), and otherwise
no later than 44 cycles after the later of its arrival and the chip before
it. While no other channel of the partition has taken a chip since the core
reset, the datapath serves the channel alone, and a chip leaves no later than
4 cycles after the later of its arrival and the chip before it, or 10 cycles
more behind an update. The first chip that another channel takes puts every
chip that may still wait back on the shared bounds. Arrivals may be up to 2
cycles late. A chip is dropped only where the input is full under every
timing within these bounds, and the model reports any chip whose fate the
bounds leave open, so a run reaches the rule only where the specification
decides it. A dropped ``fe_first`` moves the interval and hop offset on and
takes a pending load, does not cut the interval before it, and leaves the
delay line as it was. It starts no interval, so it gives no marker, while an
interval that is despread or cut gives one. The model notes each frame whose
last interval gives a marker, since that marker releases the frame's list.
Chips that follow the 128th of an interval before the next ``fe_first`` are
filtered and counted in ``DROPS`` (interface, section Front-end streams). The
chips that a channel enabled in mid-interval takes before its next
``fe_first`` count in ``DROPS`` too. The model counts them from the answer to
a later read of the partition, by which the enabling write had taken effect,
and allows those before it as slack.

The model cannot tell in which cycle a code of an interval 0 took
``TRK_INIT``, so it keeps every value written to each partition with the time
at which the write was sent and the time at which a later read of the same
partition was answered, by which the write had taken effect. A code can have
taken each value that was sent before its word was seen on ``dm_`` and that
no later write had replaced, as far as the answered reads show, before the
interval's 128th chip was accepted. The word must be the symbol of one of
these values in both parts, and the code's g' is that of the value that the
word shows. No code may show a value older than one that a code before it
in the same interval showed. These bounds are wider than those of the
interface (section Where requests meet), which are given at the partition's
configuration bus and ``res_``, and the testbench sees only the MAC link and
``dm_``. The order of codes from different intervals is not checked, since
their words belong to different modems and leave in an order that is free.
A word that two values give leaves its place in the order open, and the
g' of its code is unknown if the two values' g' differ.

``make precision`` holds the model's equalizer and adaptation to a separate
copy of the specification's arithmetic in the word-width study program
(``tests/precision/tb_eq_precision.sv``, variant ``spec``). Over 10
scenarios, 3 seeds and 100 intervals each, every filter output, every tap
after each update and every error power must match exactly. Its bad case
drops one more chip bit from the correlation and must differ.

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it does
   * - ``workload``
     - full load on all 16 channels, one modem holding each channel and an
       echo on every channel, with the equalizer's reference on physical
       code 0 in the third interval of each channel; prints
       ``FIGURE interval_cycles N``, the most cycles from the first to the
       last word of one partition's interval, and gives the activity for
       power. While the tracker works on the first intervals 0, each
       partition's ``TRK_INIT`` is written 11 times, 197 cycles apart (three
       passes and 5 cycles, so that the writes meet every beat of a code),
       with values turned by multiples of 30 degrees, and read back after
       each write
   * - ``small_grants``
     - 512 small grants spread over the channels, with modems moved between
       channels, and a cut interval whose slot must be free for the fourth
       interval after it
   * - ``phases``
     - channels offset in interval phase and hop, at mixed chip rates, one
       idle, three starting mid-frame (one at interval 7 of a frame of 10),
       and a list held until the time-out
   * - ``equalizer``
     - channels with known echoes, bit-exact taps, a falling reference error,
       a hop that steps through all 128 offsets, and frame numbers that wrap
       after 255 or lie above 127
   * - ``grant_window``
     - grants of frame F+2 sent while F drains with ``dm_ready`` high 55% of
       cycles, and configuration reads of an idle channel
   * - ``mac_cuts``
     - the register map, every channel register and tap read twice after
       its writes, packets cut by each reset in each word of a write and a
       read-back, then a packet in the first cycle after the reset. Its
       ``link_frame`` case then samples ``mac_in_ready`` 3 ns before each
       ``clk_mac`` edge, as the link's external delay leaves it to the
       scheduler, and lowers ``rst_core_n`` alone 2.5 ns before the edge that
       offers a write's header and then its data word, with resets of four
       lengths so that they end on both parities of the cycles in which a
       second write's header waits on ``mac_in``. The read of ``ID`` behind
       them must come back with header 0x3200_4000, unless the link took it
       in the edges before its ``clk_mac`` side entered reset, and later
       packets must stay in frame
   * - ``overrun``
     - overruns and short intervals: an interval is complete and exact or
       absent, and the counters agree; the first channel of each group is
       last in phase, so that other channels release each slot number first.
       Interval 3 of every channel is cut during the stall, so interval 4
       takes over its slot and interval 5 is refused while the cut
       interval's marker still waits, and both spare entries are in use. On
       half the channels the cut interval ends a frame and on the others the
       refused one does, so the grants two frames later wait for that
       marker, and ``HOLD_TIMEOUTS`` must still be 0 once it has left.
       Channel 2 cuts interval 8 after 39 chips, so that the ``fe_first``
       of interval 9 takes over its slot in the cycle where the read side
       takes the older spare marker while both entries are busy (review row
       W1). Each
       counter is then cleared alone and must read 0 while the same counter
       of every other channel keeps its value. After ``rst_core_n`` its
       ``lone_refusal`` case runs channel 2 alone with ``dm_ready`` low, so
       that the reassembler stalls partition 0 while intervals 0 to 7 arrive.
       The words up to the first of interval 1 are then taken, which frees
       interval 0's slot, and ``dm_ready`` falls again. Interval 8 must be
       despread in that slot and interval 9, the last of frame 4, refused.
       The channel stops there, and the grant of frame 6 must be read back
       in ``GRANTS`` within 1,000 cycles with no time-out
   * - ``drops``
     - partition 0 with its four channels adapting. Channel 1 ends its first
       interval on a chip that comes 60 ``clk_fe`` cycles late, and then
       sends two one-chip intervals and the ``fe_first`` of a whole interval
       one ``clk_fe`` cycle apart. The first interval's update holds the
       one-chip intervals in the equalizer, so that ``fe_first`` is dropped
       together with the 127 chips that follow. ``DROPS`` must read 128,
       ``SKIPS`` must count the two one-chip intervals and not the dropped
       one, ``ALIGN`` must have moved past it, and the two intervals after
       it must give every word exactly, through an echo and a second tap,
       with exact taps at the end. The dropped interval is the last of
       frame 4 (``FRAME_LEN`` 4), so it must leave that frame's list in use.
       Channel 5 is alone in partition 1, so its chips wait only for its
       own, and its frames have two intervals. Its second interval has 131
       chips, and the three after the 128th follow it 1, 1 and 5 ``clk_fe``
       cycles apart and wait behind the update. While that interval is sent, an ``ALIGN`` load with a new
       hop offset is written, one interval index past the one that would
       follow, and must read back pending. The next ``fe_first`` comes one
       cycle after the last of those chips, finds the queue full and is
       dropped with its interval, which the load makes the only interval of
       frame 21. It must take the load, so ``ALIGN`` must read back aligned
       with the loaded numbering and no load pending before the next
       ``fe_first``, and the two intervals after it must
       give every word exactly under the new hop offset and interval,
       filtered with the chips taken before the load. ``DROPS`` of channel 5
       must read 131, ``SKIPS`` 0 and ``INTERVALS`` 4, and its taps must be
       exact at the end. Channel 10 is alone in partition 2 with frames of
       two intervals. Its second interval starts one ``clk_fe`` cycle after
       the 128th chip of the first, and chips 1 to 3 follow 1, 4 and 1
       cycles apart, so chip 3 finds three chips queued behind the update
       and is dropped without ``fe_first``, with the 124 chips after it.
       ``DROPS`` must read 125, ``SKIPS`` 1 and ``INTERVALS`` 3, that
       interval must give no word, and the next one must be exact, filtered
       with the three chips taken before the drop. ``HOLD_TIMEOUT`` is 3,000
       cycles, against the 850 for which the grant of channel 5 frame 22
       waits for the marker that ends frame 20, and ``HOLD_TIMEOUTS`` must
       read 0 once the traffic has ended. It is then set to 200 cycles, and
       a grant two frames on is sent for frame 4 of channel 1, frames 21 and
       22 of channel 5 and frames 40 and 41 of channel 10. ``HOLD_TIMEOUTS``
       read around each must not rise, because each frame's last marker
       or a word of the next frame releases its list
   * - ``resets``
     - each reset alone in mid-traffic, then an access in the first cycle
       after it ends
   * - ``reset_all``
     - all three resets together at the minimum length, from a random start
       and in each cycle of a crossing transfer; then ``rst_core_n`` alone
       while ``dm_ready`` holds every partition's results a few codes before
       the end of an interval, after which no ``INTERVALS`` counter may
       count
   * - ``holds``
     - nine cases of grant holds and list releases, each after
       ``rst_core_n``. In
       ``long_frame`` a frame of 42 intervals is granted whole and the grant
       of F+2 sent after F's first chip must not hold the read behind it. In
       ``held_other`` a grant of channel 6 must not wait for the end of
       channel 0's longer frame. In ``cut_frames`` ``rst_fe_n`` cuts a
       frame, and the grants of the frames after the realignment must be
       written before their first chip. In ``slot_alias`` a modem whose slot
       was last written for another channel's ended frame must be written
       at once. In ``abandon_silent`` ``rst_fe_n`` finds a frame open with
       no interval being written on each channel of partition 0, once with
       every result gone and once with two intervals' results held back,
       and the channels stay silent, so only the partition's markers that
       end the frames can let the grants two frames on be written at once.
       In ``second_aside`` two grants of one channel stand aside while
       ``dm_ready`` holds its frame's results, and a grant of another
       channel sent behind them just before its frame must be written at
       once. In ``disabled_frame`` a channel disabled in interval 0 of a
       frame of two must end that frame, so that the grants two frames on
       are written at once. In ``enable_behind`` the write that enables the
       channel again follows those grants and must not wait behind them.
       In ``quiet_start`` three channels stay silent for more than two
       periods of ``HOLD_TIMEOUT`` before their frames begin, and a grant
       that waits for a running frame's list, on either hold condition, must
       not time out while that frame's chips arrive.
       Every granted symbol must arrive

Faults that the testbench must catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-cases`` (``scripts/bench_cases.sh``) runs the testbench in the
simulator with a fault bound into the RTL from ``tests/cases/bench.RUN.NAME.sv``.
A case passes only if run ``RUN`` fails with the report that the file's
``expect`` line names, or, for a case with an ``assertion`` line, only if
the run stops on that RTL assertion. The RTL itself is not changed. The case
``bench.drops.open_fate`` binds into the testbench instead and changes its
sequence, to show that the model reports a chip whose fate is left open.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - report that must appear
   * - ``bench.drops.keep_after_drop``
     - the equalizer input takes the chips that follow a drop
     - a word of the one-chip interval 2 of channel 1, which those chips
       complete
   * - ``bench.drops.drop_uncounted``
     - a chip dropped at the equalizer input is not counted
     - ``DROPS of channel 1``
   * - ``bench.drops.open_fate``
     - channel 1's late chip comes at the usual chip period
     - a chip whose drop ``is left to timing``
   * - ``bench.drops.drop_ignores_load``
     - an ``fe_first`` dropped at the equalizer input leaves a pending
       ``ALIGN`` load to the next ``fe_first`` that is taken
     - ``ALIGN of channel 5 after its dropped fe_first``
   * - ``bench.drops.clear_after_drop``
     - the ``fe_first`` taken after a dropped one that took a load clears
       the delay line
     - a word of interval 0 of frame 22 of channel 5, the first interval
       after the drop
   * - ``bench.overrun.skipped_not_last``
     - the marker of a skipped interval leaves without its last-interval
       bit
     - the grant of channel 2 frame 6 not written at once, since the
       refused interval 9 alone ends frame 4 and the channel stops there
   * - ``bench.drops.keep_after_chip_drop``
     - only a dropped ``fe_first`` makes the equalizer input drop the chips
       after it, so a chip dropped in mid-interval is lost alone
     - a word of interval 0 of frame 41 of channel 10, the first interval
       after the drop (``DROPS`` of channel 10 reads 1 further on)
   * - ``bench.overrun.spare_entry``
     - the first spare entry of channel 3 never takes a marker, so its
       markers carry frame 0
     - a symbol word of channel 3 frame 205 of the wrong value: the last
       channel of each group counts frames above 127, where frame 0 is a
       later frame
   * - ``bench.overrun.set_before_pop``
     - the spare entries clear on a pop that meets a set, as before the
       fix of review row W1
     - the assertion ``a_spare_popped`` when the marker of the cut
       interval 8 of channel 2 leaves
   * - ``bench.overrun.release_other``
     - channel 0 frees a slot whenever another channel releases that slot
       number
     - the assertion ``a_release_busy``, on the first release of a slot
       that channel 0 does not hold
   * - ``bench.holds.chips_unheard``
     - the code table's quiet rule counts a channel's words at the
       reassembler alone, not its chips
     - ``HOLD_TIMEOUTS behind the grant of channel 6 frame 30`` in
       ``quiet_start``, where both waiting grants time out at once
   * - ``bench.reset_all.marker_kept``
     - a marker that waits behind the last code of an interval outlives
       ``rst_core_n``
     - ``INTERVALS after rst_core_n with results held``
   * - ``bench.workload.code_zero``
     - the equalizer takes the code-0 flag of the other interval slot
     - a symbol word of the wrong value
   * - ``bench.workload.pair_taken``
     - channel 3 takes the grant of every chip-pair write as its own
     - an unexpected symbol word
   * - ``bench.workload.init_every_cycle``
     - the tracker loads ``TRK_INIT`` in every cycle in which it holds a
       code of an interval 0, not once in the code's second cycle
     - a word that is ``the symbol of no TRK_INIT value`` that its code
       can have taken
   * - ``bench.workload.init_order``
     - the odd codes of an interval 0 take the value that ``TRK_INIT`` held
       before its last write
     - a word of a value ``which was written before the value`` that a
       code before it took

With the writer as it was before the fix of row W1, the model's checks
of the ``overrun`` run all pass. The marker written in the W1 cycle keeps its
value, and the entry is not written again before the marker leaves, so every
port shows the same words and only ``a_spare_popped`` fails. A port-visible
error would need two more spare-taking ``fe_first`` of channel 2 before that
marker leaves, which no run gives.

Markers travel on each partition's result stream inside ``dsb_top``, and the
testbench sees them only through the lists that they release. A word of a
later frame of the channel releases a list as well, so a frame's last marker
shows at the ports only where the channel stops after that frame. The
``overrun`` run stops channel 2 after a refused interval that ends a frame
and checks that the grant two frames on is written at once. The markers of
frames that a later frame follows, such as the frames of ``drops`` that end
on a dropped interval, the skipped bit of a marker, and the markers of the
intervals that do not end a frame are not checked.

Covers
~~~~~~

``make bench-covers`` (``scripts/bench_covers.sh``) binds each cover in
``tests/cover/RUN.NAME.sv`` into the RTL for run ``RUN`` and passes when the
run passes and prints at least one ``COVER NAME`` line. A case
``tests/cases/cover.RUN.NAME.args`` names a cover and a run that must not
reach it, and passes only if the check reports it unreached.

.. list-table::
   :header-rows: 1

   * - cover
     - condition
     - result
   * - ``overrun.spare_reuse``
     - a writer channel with both spare entries busy takes a spare entry in
       the cycle that the older marker leaves
     - reached once, channel 2 (partition 0), by a take-over
   * - ``cover.drops.spare_reuse`` (case)
     - the same cover on the ``drops`` run
     - must report it unreached

The step that reaches W1 rests on cycle timing. With a gap one ``clk_fe``
cycle shorter or longer, the ``fe_first`` of interval 9 of channel 2 reached
the writer 2 cycles early or 1 cycle late, and
channel 0 is moved 8 ``clk_fe`` cycles later from interval 7 because its
equalizer jobs held that cycle. A change of seed or of the RTL's timing can
therefore lose the cover, and ``make bench-covers`` then fails.

Unit benches
------------

``scripts/unit.sh`` runs the unit benches in ``tests/unit`` with the
simulator and ends with a count of passed and failed benches. The array bench
checks the read latency of each rebanked array (the chip-buffer pair,
``trk``, and ``cs0`` with ``cs1``) against a cycle model, with random reads,
masked writes and idle cycles. The read-side bench runs ``dsb_read_side`` at
12, 32 and 43 lanes, checks every lane's despread value against the formula
of the specification, checks at the macro pins that every read's sums reach
the hold entry on the cycle that a 4-cycle pipeline gives, and holds random
release delays against lost or overwritten results. Each bench has a
bad-model case in ``tests/cases`` that must fail.

The equalizer bench runs ``dsb_equalizer`` and ``dsb_chip_writer`` together,
with every chip-buffer write granted at once and every slot released as soon
as its interval is taken. It looks inside the design for the queue of each
channel and for the start of each chip and update. Its parts are:

- full rate on all four channels, one chip in 20 ``clk_fe`` cycles, with a
  crossing jitter of up to two cycles drawn per chip and the 128th chips of
  the channels within 4, 8 or 20 ``clk_fe`` cycles of each other. No chip may
  be dropped, every interval must update the taps and be queued, and the
  longest queue wait and the end of each update are held to the bounds of the
  interface (45, 44 and 56 cycles);
- a pending update of the last of four bunched channels, met by ``CTRL``
  bit 1 cleared before and after the update is decided, by ``TAP`` writes
  before, with and after the update's own write of the tap, and by a
  front-end reset. Each is compared with a replay of the same chips without
  it;
- a load taken by the ``fe_first`` of channel 3 while its 128th chip still
  waits behind the updates of the other three channels, with echo taps
  written before the first chip. Every output of the four channels is held
  to the filter of the specification, with the taps that the chip started
  with and the delay line cleared at each chip that took a load. The outputs
  and taps are also compared with a replay in which the load comes 50 cycles
  later;
- outside the front-end rules, two one-chip intervals and a third
  ``fe_first`` that finds both in the equalizer, followed by a whole
  interval;
- take-over on a channel whose intervals are never read, until both spare
  entries are busy.

Its cases are a front end faster than the interface allows
(``equalizer.fast_chips``), a queue that takes chips again straight after a
drop (``equalizer.keep_after_drop``), a model of take-over without the
spare-entry limit (``equalizer.take_over_unlimited``), a delay line cleared
when the ``fe_first`` that took a load is accepted
(``equalizer.clear_on_accept``), a load bit that reads as 0 in every queued
chip (``equalizer.load_ignored``), and a binding that cancels a decided
update (``equalizer.update_cancelled``), which must fail on the assertion
``a_update_kept``. Assertions in the RTL are
evaluated in every unit bench, and a bench whose assertion fails exits
non-zero and fails.

The ports of ``dsb_read_side`` cannot separate a 4-cycle pipeline into the
accumulators from a 3-cycle pipeline followed by one more register, so the
exact bound rests on the RTL's own assertion on the valid bit
(``a_read_to_lanes``). The case ``read_side_32.late_accumulate`` binds
``tests/cases/late_accumulate.sv`` into every lane group and forces its
accumulate valid one edge late. It passes only when the bench exits non-zero
with a report of that assertion. Verilator evaluates concurrent assertions
without ``--assert`` (version 5.046, which the sign-off command runs), so the
assertion is also live in every run of the top-level testbench, where a
failure stops the run. The same case built in Verilator stopped on
``a_read_to_lanes`` in group 0.

Own checks on the layout
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - its bad case
   * - ``make check-floorplan``
     - utilization, halos, macro orientation, pin sides and order, routing
       layers, strip regions by area, and at least 90% of each region's named
       cells inside it on the placed design
     - ``tests/cases/floorplan_bad_partition.*``; for the regions' members,
       release 1.2's placement of the top (``make check-floorplan-region-case``,
       ``tests/cases/floorplan_release_1_2.*``)
   * - ``make interface-figures``
     - the top's interface figures of a routed build (``runs/top_interfaces.rst``);
       a missing input or section stops it
     - ``make interface-figures-case``, the unrouted global-route database
   * - the ECO stage (``flow/metal_eco.tcl``)
     - no cell added, removed, moved or resized; no antenna or router marker
       left after a bridge-only repair; hold mended by spare delay cells
     - ``make metal-eco-cases`` (a resized and a moved spare, in CI),
       ``make metal-eco-marker-cases``, ``make metal-eco-hold-case``
   * - ``make check-withdrawn``
     - no netlist, DEF or GDS of any level names the withdrawn 512x64 macro
     - ``tests/cases/withdrawn/old_chip_buffer.v`` and ``.gds``
   * - ``make netlist-checks-partition``, ``make netlist-checks-top``
     - every scan chain returns a 128-bit pattern after exactly its length
       (``scan_chains.txt`` of the stitching stage), and after reset no
       control output is unknown in a four-state simulation from an unknown
       start
     - ``tests/cases/scan_shift.*.bypass.tcl``,
       ``tests/cases/reset_state.partition.busy.tcl``,
       ``tests/cases/reset_state.top.abort.tcl``
   * - ``make equiv``
     - each level's last netlist equal to its RTL, in two proofs through the
       synthesized netlist, with ``scan_en`` held low
     - ``make equiv-case``, a gate swapped by
       ``tests/cases/equiv_swapped_gate.tcl``
   * - ``check-gds-case``
     - the GDS stage names every cell that has no layout
     - ``tests/cases/gds_missing_sram.def``
   * - ``make flat-timing-top``
     - setup and hold in both modes at the slow, typical and fast corners, with
       every partition's routed netlist and parasitics under its instance; no
       unconstrained endpoint, and parasitics on every loaded net
     - ``tests/cases/flat_timing_bad.py``
   * - ``make layout-figures-partition``, ``make layout-figures-top``
     - utilization, channels between macros and to the core edge, and clock
       latency, skew and memory clock lead at the slow and fast corners, against
       ``doc/layout_bounds.csv``
     - ``tests/cases/layout_figures_bad.py``
   * - ``make ir-sum``
     - the static drop of the partition and the top added for each rail, at
       most 3% of 1.2 V (36 mV)
     - ``tests/cases/ir_sum_bad/``

Flat timing reads the top's final netlist and parasitics, then each
partition's final netlist linked under ``u_part0`` to ``u_part3`` with its
parasitics read once for each instance (``read_spef -path``), so paths that
cross a partition's edge are timed on both sides at once. The partition's
timing views are not used. ``make flat-timing-partition`` runs the same
script with the partition as the top level. Each mode is a session of its
own with that mode's constraints on the built tree, and the worst paths of
each corner are written to ``build/checks/NAME/flat_timing.MODE.rpt``.

Utilization is the cell area without fill, decap and tap cells, over the
core less the macros and their halos. A channel is the narrowest gap of a
macro to another macro, and to the core edge. Clock latency runs from the
clock port to every register clock pin, midway between early and late
arrival. Macro clock pins are left out of the skew, because the memories are
tapped early on purpose. Each memory's clock pin is held instead to its lead
over the mean latency of the registers within 150 um, as the clock tree
stage measures it. Every bound in ``doc/layout_bounds.csv`` names its
source. A bound that matches no figure of its level fails, which catches a
misspelt row.

The drop of each rail is read from the voltage of every cell pin that the
sign-off command writes for that rail (``ir/NET.voltage.csv``). A run whose
DEF has changed since is refused.

The scan shift simulation holds ``test_mode`` and ``scan_en`` high and runs
all clocks in phase at 40 ns. The reset-state simulation runs the clocks at
their functional rates, holds every reset low for 200 ns, and samples each
control output on every falling edge of its clock for 6 us after release.
Both run the kit's cell models without their specify blocks, on the level's
final netlist, with the partition's final netlist under each instance at the
top. A listed miss of the layout figures is a row named
``layout_figures.LEVEL.FIGURE.SCOPE`` in ``signoff/pending``. It leaves the run
open, and a listed row under which nothing fails is a fault.
Flat timing takes a register clock pin without a clock as intended only where
the cell is named ``spare_*`` and a tie cell of its spare group drives the
pin. Its bad case holds a flop named ``spare_0_flop`` whose clock pin no tie
cell drives, and the check must name that pin as unclocked.

ECO rehearsal
-------------

The rehearsal's testbench is a patch (``eco/rehearsal/tb.patch``) that make
applies, with the RTL patch, to a copy of the sources in
``build/rehearsal/src``, so that the release testbench stays as it is. With
it the model expects the three changes of the specification's appendix
everywhere, and three runs drive one change each: ``rehearsal_revision``
reads ``ID`` after power-up, a write and two resets, ``rehearsal_partition``
cuts a frame-ending interval and a plain one between despread intervals on a
channel of each partition, and ``rehearsal_top`` causes two hold time-outs
around a drop for the code range. ``make rehearsal-cases`` runs each of them
with the patched testbench on the release RTL, where it must fail with
reports that name its change, and every run of the patched testbench on the
patched RTL, where each must pass.

The top-level testbench cannot see the partitions' ``res_`` ports, so the
skipped bit of a frame-ending marker is checked only through ``INTERVALS``,
and the cycle in which a counter advances is not checked. Saturation of
``INTERVALS`` and ``GRANT_ERRORS`` under the change is not tested.
