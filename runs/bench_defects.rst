Testbench runs for the port defects of release 1.4
==================================================

Six cases of the testbench cover the port defects of this release. Each drives
the block at its ports within the interface rules and observes nothing else, so
that it also runs on the synthesized and final netlists. Each fails on the
release 1.3 RTL through the model's own comparison or a testbench check, and
prints its own ``BENCH FAIL CASE`` line. A check of the testbench itself prints
``BENCH:`` in its mismatch line. Sign-off takes at most 12 runs, so the cases
are parts of runs: ``link_frame`` ends ``mac_cuts``, ``lone_refusal`` ends
``overrun`` after ``rst_core_n``, and ``long_frame``, ``held_other``,
``cut_frames`` and ``slot_alias`` make up ``holds``, each from ``rst_core_n``. The
grant-hold runs follow the mended rules of grant holds and list releases (the
window from the first chip of F+1, grants waiting aside per channel, releases by
a later frame and by an abandon marker, the time-out of a quiet channel, and the
exact second hold condition). The interface text is rewritten to these rules
with the new RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - case
     - drives
     - checks
   * - ``link_frame``
     - ``mac_in_ready`` sampled 3 ns before each ``clk_mac`` edge, as across the
       link's 11 ns of external delay. ``rst_core_n`` alone falls 2.5 ns before
       the edge that offers a write's header (low 230 ns), then before the edge
       that offers its data word (low 280 ns). The write is to ``HOLD_TIMEOUT``
       with data 0x3000_4001, and a read of ``ID`` follows it.
     - the read-back of ``ID`` with header 0x3200_4000 and the ``ID`` value,
       within 400 ``clk_mac`` cycles, then two writes and reads of
       ``HOLD_TIMEOUT`` and ``ID`` in frame
   * - ``lone_refusal``
     - one channel (2) at full rate, FRAME_LEN 2, with ``dm_ready`` low while
       intervals 0 to 7 arrive, so that the reassembler stalls partition 0;
       the words taken up to the first of interval 1, which frees interval 0's
       slot, and ``dm_ready`` low again; the channel stopped after interval 9,
       the last of frame 4, and a grant of frame 6 sent
     - intervals 0 to 3 and 8 despread and interval 9 refused, seen on
       ``dm_data``; the grant of frame 6 read back in ``GRANTS`` within 1,000
       core cycles and ``HOLD_TIMEOUTS`` still 0 twice ``HOLD_TIMEOUT``
       (2,000) later, which only interval 9's skipped marker allows
   * - ``long_frame``
     - FRAME_LEN 42 at full rate, a frame of 134,400 core cycles, granted whole
       with ``HOLD_TIMEOUT`` at its reset value; the grant of F+2 after F's
       first chip, with a read of ``HOLD_TIMEOUTS`` behind it
     - the read answered within 2,000 core cycles and reading 0, and every
       symbol of intervals 0 to 41
   * - ``held_other``
     - ``HOLD_TIMEOUT`` at its maximum, channel 0 at FRAME_LEN 6 and channel 6
       at FRAME_LEN 2, both at full rate; one grant two frames on sent by each at
       the start of a frame
     - every symbol of channel 6's frame G+2, whose grant is accepted 12,796
       core cycles before its first chip
   * - ``cut_frames``
     - FRAME_LEN 2 with the grants of frames 30 and 31; ``rst_fe_n`` in
       interval 0 of frame 30; the channel aligned again to frame 32, with the
       grants of 32 and 33 accepted before its first chip
     - every symbol of frames 32 and 33, and ``HOLD_TIMEOUTS`` at 0
   * - ``slot_alias``
     - ``HOLD_TIMEOUT`` at its maximum; modem 100 in channel 4's frame 50,
       which ends; channel 4 aligned again to frame 66 with another modem;
       modem 100 granted on channel 9 for frame 70 about 2,000 cycles before
       its first chip
     - every symbol of frame 70

Results on the release 1.3 RTL
------------------------------

Every run was made at seed 1 and one thread, on the RTL of ``main`` at
``376c7f5``, as ``tools/simulate.sh`` with ``+test=NAME +seed=1
+period_ns=7.8125``. Wall times include the build from the simulator's cache.
The ten runs of ``376c7f5``'s own testbench took 12.2 s together on the same
machine.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - failing cases
     - errors
     - wall time
   * - ``workload``
     - pass
     -
     - 0
     - 1.7 s
   * - ``small_grants``
     - pass
     -
     - 0
     - 1.3 s
   * - ``phases``
     - pass
     -
     - 0
     - 1.3 s
   * - ``equalizer``
     - pass
     -
     - 0
     - 2.0 s
   * - ``grant_window``
     - pass
     -
     - 0
     - 1.3 s
   * - ``mac_cuts``
     - fail
     - ``link_frame``
     - 5
     - 0.4 s
   * - ``overrun``
     - fail
     - ``lone_refusal``
     - 3
     - 2.4 s
   * - ``drops``
     - fail (new rules)
     -
     - 3
     - 0.7 s
   * - ``resets``
     - fail (new rules)
     -
     - 257
     - 1.6 s
   * - ``reset_all``
     - pass
     -
     - 0
     - 0.8 s
   * - ``holds``
     - fail
     - ``long_frame``, ``held_other``, ``cut_frames``, ``slot_alias``
     - 297
     - 4.8 s

The eleven runs took 18.3 s together. ``holds`` is long on this RTL because
``cut_frames`` waits twice for the hold time-out at its reset value.

In ``link_frame`` the block took the cut write's data word as a header and
answered a read of ``HOLD_TIMEOUT``::

   mismatch at 100375.800 ns: read-back header 32004001 for the read of 4000, expected 32004000
   mismatch at 100415.800 ns: BENCH: the read of ID after rst_core_n cut word 0 of a write gave 00020000
   mismatch at 109155.800 ns: BENCH: the read of ID sent after rst_core_n cut word 1 of a write got no read-back, so the block lost a packet or is out of frame
   BENCH FAIL link_frame: 5 errors

In ``lone_refusal`` interval 9 gave no marker, so frame 4's list waited for the
time-out and the grant of frame 6 held the read behind it::

   mismatch at 701578.600 ns: the grant of channel 2 frame 6 was not written at once (GRANTS rose by 1, read back 2035 core cycles after the grant), although its last marker released frame 4's list
   mismatch at 720218.600 ns: HOLD_TIMEOUTS rose by 1 behind the grant of channel 2 frame 6, expected 0, since frame 4 released its list
   BENCH FAIL lone_refusal: 3 errors

In ``long_frame`` the grant of F+2 held the link to the time-out, and the list
of F was released before its last two intervals::

   mismatch at 1029995.561 ns: BENCH: the read behind the grant of frame 12 was answered 131120 core cycles after it was sent, so the grant held the link
   mismatch at 1093741.481 ns: channel 0 frame 10 interval 40 gave 0 of its 128 words
   BENCH FAIL long_frame: 14 errors

In ``held_other`` and ``slot_alias`` the grant waited in the parser while the
frame it was for was reassembled (130 errors each, every word of channel 6
frame 42 and of channel 9 frame 70 missing). In ``cut_frames`` the list of
the cut frame 30 held frame 32's grant to the time-out, and frame 31's list
then held frame 33's::

   mismatch at 1439680.277 ns: channel 1 frame 32 interval 0 gave 0 of its 128 words
   mismatch at 1439680.277 ns: channel 1 frame 33 interval 0 gave 0 of its 96 words
   BENCH FAIL cut_frames: 23 errors

The earlier runs on the new rules
---------------------------------

The model now releases a list by a frame's abandon marker and by a word of a
later frame of the channel. ``probe_frame_end`` reads ``HOLD_TIMEOUTS`` twice
``HOLD_TIMEOUT`` after its grant, since a grant that waits aside no longer
holds the read behind it. Grants of F+2 go out from the first chip of F+1 in
``small_grants`` and ``grant_window``. ``workload`` and ``overrun`` keep a single
early grant per channel at the start of F, which waits aside. After its grant,
``probe_frame_end`` reads ``GRANTS``, which must show the grant within 1,000
cycles where the list was released.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - release 1.3 RTL
   * - ``phases``
     - ``HOLD_TIMEOUT`` 8,000, above an interval at 40 ``clk_fe`` cycles a chip
       (6,400 core cycles), so that no running channel is quiet; the stopped
       channel's time-out is read after 16,400 cycles
     - pass
   * - ``overrun``
     - no change to its own part
     - pass
   * - ``drops``
     - frames 4 of channel 1 and 21 of channel 5 end on a dropped interval, give
       no last marker, and are released by the next frame with no time-out
     - fail, ``HOLD_TIMEOUTS`` rose by 1 behind each of the two probes
   * - ``resets``
     - after ``rst_fe_n`` every channel is aligned to the next frame, since the
       cut frame is abandoned
     - fail, the cut frame's list held the grant two frames on to the
       time-out and that frame's first interval lost its symbols (257 errors)

The other runs pass on the release 1.3 RTL as before. ``mac_in_ready`` and
``feN_ready`` may now stay high for three edges of their own clock after
``rst_core_n`` falls, the delay of the two-stage synchronizer that brings the
core reset into their domain. The release 1.3 RTL lowers them at once.

Not checked
-----------

No run has been made on the new RTL. A later frame's word now releases a list
whose last marker is lost, so a frame's last marker shows at the ports only
where the channel stops after that frame. The check that read the skipped
markers of intervals 3 and 5 of every channel in ``overrun`` was dropped, and so
were the checks of the last markers in ``probe_frame_end``. The marker that a
dropped ``fe_first`` must not give in ``drops`` is therefore unchecked, and its
fault case ``bench.drops.marker_for_drop`` was removed. The case
``bench.overrun.skipped_not_last`` (moved from ``drops``) expects the
``lone_refusal`` line. On the release 1.3 RTL its fault instead slows the
``overrun`` part past the run's watchdog at 2.5 ms, so ``make bench-cases``
reports it as not caught there. The outcome of a write whose words the link
takes in the three edges after ``rst_core_n`` (``mac_cuts``, a cut in word 0)
is not yet settled against the new reset scheme.

On the release 1.4 RTL
----------------------

The mended RTL of the three changes (reset domains, the writer's markers and
the grant holds) was merged with this testbench and every run passed at seed 1
on ``0c1cc72``, whose RTL and testbench the release commit ``3ab3531``
keeps, at one thread: ``workload`` 1.7 s,
``small_grants`` 2.1 s, ``phases`` 1.6 s, ``equalizer`` 2.5 s,
``grant_window`` 2.2 s, ``mac_cuts`` 0.6 s, ``overrun`` 3.4 s, ``drops``
1.3 s, ``resets`` 2.3 s, ``reset_all`` 1.3 s and ``holds`` 12.5 s, 31.5 s
together. The merge needed these changes of the testbench, each with its
reason:

- A read whose header the link takes at the ``clk_mac`` edges after
  ``rst_core_n`` falls, before its ``clk_mac`` side enters reset, is lost with
  the crossing's contents, as the interface allows, and ``link_frame`` then
  expects no read-back for it. A write whose header is offered when
  ``rst_core_n`` falls is taken and lost in the same way, so ``mac_cuts``
  expects the register's reset value after it.
- The writer now takes a cut interval's slot over only while every spare
  entry of its channel is empty. ``overrun``'s one-chip interval on channel 13
  came while the marker of that channel's refused interval 5 still waited, so
  the interval after it was refused where the run wanted it despread. The
  one-chip interval is now interval 6, which comes once the marker has left.
- Two of the testbench's own faults were no longer caught. The spare entry
  fault (``bench.overrun.spare_entry``) put markers with frame 0 into a spare
  entry, whose loss a later frame's word now hides; ``overrun`` now counts
  frames above 127 on the last channel of each group, where frame 0 is a
  later frame, and the words of channel 3 frame 205 show the fault. The fault
  that frees channel 0's slot on another channel's release
  (``bench.overrun.release_other``) now stops on the writer's assertion
  ``a_release_busy`` before the words go wrong.
- Sign-off's mutants of the partition left three survivors in the writer's
  new logic (the queued-interval count, the test of a waiting slot, and a
  flag without reset). The case ``abandon_silent`` of ``holds`` ends open
  frames with no interval being written on each channel of partition 0, once
  with every result gone and once with two intervals queued behind held
  results, and the channels then stay silent, so that only the partition's
  end-of-frame markers can let the grants two frames on be written at once.
  It catches the first two: forced as faults they fail it, and sign-off's
  next mutant run of the partition left neither.
- Sign-off's mutant that takes ``fifo_ready`` as always high in the link's
  word count survived at the top. ``link_frame`` now cuts the link with four
  reset lengths while a second write's header waits on ``mac_in``, so a count
  that runs while ready is low ends out of frame on one of them.

The fault cases (``make bench-cases``) all fail as they must, 15 of 15, and
the cover cases pass.
