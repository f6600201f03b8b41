Grant holds and list releases
=============================

The code table now sets aside a grant that cannot be written yet, instead of
holding the parser on it. Each channel has one waiting register. A grant
that waits there is acknowledged, so the parser goes on with the next packet,
and a later grant of the same channel stays in the parser until the waiting
one has been written. Waiting grants are tried again, lowest channel first
and ahead of the parser, after every list release and whenever a channel
falls quiet. A list is released by the marker of its frame's last interval,
by any word of a later frame of its channel, or by the time-out, which now
fires only on the list of a quiet channel.

The four cases
--------------

.. list-table::
   :header-rows: 1

   * - case
     - symbols lost
     - cause
   * - a, a frame longer than ``HOLD_TIMEOUT``
     - the last intervals of every frame longer than 131,072 cycles (FRAME_LEN
       42 or more at full rate, every frame at 0.16 Mchip/s)
     - the time-out counted the length of a legal hold, so the list of the
       running frame was released before its end
   * - b, one channel's hold blocks the others
     - a grant of another channel that is accepted before its deadline waits
       behind the held one and misses its frame
     - the parser took no packet while the code table held a grant
   * - c, lists of frames that can no longer end
     - every grant for a list whose frame was cut by ``rst_fe_n``, a disable
       or a new alignment waits a whole time-out, and up to 32 lists can be
       stuck in turn
     - a list was released only by its frame's last marker or the time-out
   * - d, the second hold condition aliases
     - a grant of a modem that stood in another channel's list 16 frames
       earlier is held until that list ends
     - the slot's frame bits 3:1 were compared with the other list's frame,
       and they match every 16 frames

What was built
--------------

``dsb_code_table`` takes its candidate grant into registers, from the
parser or from a waiting register, and checks it in a fixed sequence:
slot read, selection of its own list and of the list that the slot names,
decision, and either the write or the set-aside. When the slot's frame bits
match the other channel's list, the table walks that list from its head
through the links, one slot read per step behind the cursors' reads, and
holds the grant only if it meets the modem. The walk stops at the tail, at a
slot of another channel, at a link whose first code does not rise, or when
the list is released, so it ends within 128 reads.

``dsb_list_cursor`` compares the frame of the word in its input register
with both lists of the word's channel and releases a list whose frame lies
1 to 127 frames behind. The compare is registered, so the release lands one
cycle after the word arrives. The cursor also reports each channel's
activity: a word of the channel in its input register, or any cycle in which
it holds a word that the merge or the ungranted count cannot take.

The code table counts periods of ``HOLD_TIMEOUT`` cycles with one
free-running counter that ends a period when it reaches the register's
value, so a smaller value written in mid-period takes effect at once. A
channel is quiet after a whole period without activity, and its flag clears
on its next activity. A waiting grant whose blocking list belongs to a quiet
channel releases that list, and ``HOLD_TIMEOUTS`` advances once.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - reason
   * - waiting grant, 16
     - modem, frame, first and last code (31), behind a clock gate each
     - one grant set aside per channel
   * - waiting valid and retry, 16 each
     - 1
     - which channels wait, and which have seen a release since they were
       last tried
   * - candidate
     - 35 and the source
     - the grant under test comes from 17 places, and the registers keep that
       mux off the table's address and write paths
   * - other list
     - select (32), frame match, head, tail
     - the list that the slot names, taken once per grant
   * - walk
     - address, floor, start and the fields of the slot read
     - the walk's position and its slot, registered before the compares
   * - period count, heard, quiet
     - 24, 16, 16
     - the time-out's periods and each channel's state
   * - cursor release
     - 8 per cursor
     - the registered later-frame release
   * - cursor activity
     - 4 per cursor
     - each channel's activity for the time-out

New assertions: a waiting register is loaded only when empty
(``aside_empty``), a grant from the parser is never written while its
channel has one waiting (``sent_order``), and every step of the walk rises in
code (``walk_rises``). ``list_ordered`` still holds that a grant is written
into a list in use only for the list's own frame.

Unit bench
----------

``tests/unit/tb_code_table.sv`` (``make unit``, bench ``code_table``) drives
the code table as the parser and the cursors do, with ``HOLD_TIMEOUT`` at 300.
It covers a grant set aside behind the list of frame 0 while the next grant,
of channel 1, is written; a second grant of the waiting channel that is not
acknowledged for 200 cycles; the release that writes both, in order, and
links them; modem 20, last written for frame 1 of channel 2, granted on
channel 3 while channel 2 runs frame 17 without it (case d); modem 23,
found at the tail of that list, set aside until the list is released; and a
waiting grant of channel 5 that does not time out while the channel is heard
every 150 cycles and does once it falls quiet.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - main, with the activity input added and left unused
     - 13 mismatches, such as ``MISMATCH grant of channel 0 frame 2 behind
       the list of frame 0 not set aside``, ``MISMATCH grant of modem 20 on
       channel 3 held by the list of channel 2 frame 17, which does not hold
       it`` and ``MISMATCH list of channel 5 timed out while the channel was
       heard every 150 cycles``
   * - this branch
     - ``every grant matched the model``

``make unit`` passes its 8 benches and 15 bad-model cases.

Testbench runs
--------------

Every run of the testbench list was made at seed 1 with the core period of
7.8125 ns.

.. list-table::
   :header-rows: 1

   * - run
     - main
     - this branch
   * - small_grants, grant_window, phases, workload, equalizer, mac_cuts,
       resets, reset_all
     - pass
     - pass
   * - drops
     - pass
     - 3 errors, expectation changed
   * - overrun
     - pass
     - 9 errors, expectation changed

In phases, the stopped channel 5 now times out 93 us (two periods of 6,000
cycles) after its last word, and the second grant of channel 5 stays in the
parser until then, so the write behind it still waits.

drops fails where its probes use ``HOLD_TIMEOUTS`` to tell whether a frame
gave its last marker::

   HOLD_TIMEOUTS rose by 0 behind the grant of channel 1 frame 6, expected 1, since the last interval of frame 4 gives no marker
   HOLD_TIMEOUTS rose by 0 behind the grant of channel 5 frame 23, expected 1, since the last interval of frame 21 gives no marker
   read of 4012 (HOLD_TIMEOUTS) gave 00000000, expected 00000002

Frames 4 and 21 are followed by frames 5 and 22, whose words now release
their lists, so the probes' grants are written without a time-out. This is
the behaviour that case c asks for. The probes of frames 40 and 41 of
channel 10 and 22 of channel 5 still agree.

overrun fails on channel 13::

   channel 13 frame 41 interval 0 gave 0 of its 16 words
   read of 3019 (SKIPS of channel 13) gave 00000004, expected 00000003
   read of 301a (INTERVALS of channel 13) gave 00000005, expected 00000006
   read of 4015 (UNGRANTED) gave 00001c70, expected 00001ce0
   DROPS of channel 13 is 256, expected 128, or up to 101 more

The testbench holds each frame's chips back until that frame's grants have
been accepted. The run sends grants early, and the old code table held
them in the parser for up to about 22,000 cycles, which also delayed the
producers. With the grants set aside the chips come sooner: by the
front-end reset, 997 chips of channel 13 had been taken instead of 930.
Partition 3 then refuses a second interval of channel 13, at 176.3 us,
while both spare entries are busy, so that interval gives no marker. Only
one refusal, at 126.0 us, happens on main. The counts are all the
partition's. The stalls of partition 3's result port are the same within
0.2% on both RTLs (12,665 and 12,674 cycles), so the top does not hold the
partition back any longer. The bench's model does not foresee the second
refusal. The lost marker follows the rule for a refused interval whose
spare entries are full. It was not traced which refused interval the model
numbers as frame 41 interval 0. Seeds 2 to 6 give the same 9 errors, and
main passes all of them.

Bench cases and covers
----------------------

``make bench-cases`` gives 13 passes and 3 failures. ``drops.skipped_not_last``
is no longer caught, for the reason given under drops: channel 10's frame
41 releases frame 40's list whether or not the marker came. ``overrun.release_other``
and ``overrun.spare_entry`` fail because the overrun run fails without them.
``drops.marker_for_drop`` still counts as a pass, but only because its
report now comes without the fault. Both covers of ``make bench-covers``
fail because their runs (overrun, drops) fail. The testbench's probes of a
frame's last marker need another observation, and the overrun run needs its
pacing or its model's refusal window revised.

Synthesis
---------

::

   make synth-top BUILD=/var/cache/vanuatu-dsb/holds THREADS=4

The partition's views were built from the same RTL in the same build folder
(``make abstract-partition``). Main's top was synthesized against those
views for the comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - this branch
   * - synthesized cells of the top, macros and partitions aside
     - 11,925
     - 14,994 (+3,069, +25.7%)
   * - code table
     - 3,280
     - 5,684
   * - reassembler
     - 4,040
     - 4,743
   * - registers
     - 3,107
     - 3,849
   * - spare time in synthesis's layout estimate at 7.81 ns
     - 0.04 ns
     - 0.14 ns
   * - worst and total slack, ideal clocks, before repair
     - -1.497 ns, -38.24 ns
     - -1.458 ns, -55.66 ns

The latest path of the estimate runs from the parser's state to the enable
of a list's head clock gate (``u_code_table/g_list[17].u_head_gate``). It
passes through ``grant_valid`` into the commit, as main's equivalent did,
and the walk and the quiet logic are not on it. Synthesis notes 31 nets with
large fan-out left to layout, the largest being ``candidate_modem[8]`` with
80 loads (16 waiting registers and the 32 lists' tails and heads). The
larger total negative slack comes from more endpoints near the limit.

Not done
--------

No layout, equivalence check or sign-off was run on this RTL. The interface
specification still describes the old holds. The abandon marker of a
partition for a cut frame is not in this branch. It adds a release for a
frame whose channel stops, where no later word comes, before the time-out.
No formal proof covers the walk or the waiting registers. The assertions
were checked only in the runs above.
