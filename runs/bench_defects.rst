Testbench runs for the port defects of release 1.4
==================================================

Six runs of the testbench cover the port defects of this release. Each drives
the block at its ports within the interface rules, and fails on the release 1.3
RTL through the model's own comparison or a testbench check. A check of the
testbench itself prints ``BENCH:`` in its mismatch line. The runs are rows of
``tb/runs.txt`` and started as ``tools/simulate.sh`` with ``+test=NAME``. The
grant-hold runs follow the mended rules of grant holds and list releases (the
window from the first chip of F+1, grants waiting aside per channel, releases by
a later frame and by an abandon marker, the time-out of a quiet channel, and the
exact second hold condition). The interface text is rewritten to these rules
with the new RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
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
     - one channel (2) at full rate, FRAME_LEN 2, with partition 0's result
       stream held while intervals 0 to 7 arrive, released until interval 0's
       marker has left and held again, so that interval 8 takes the freed slot
       and interval 9 is refused
     - on the partition's result stream, one skipped marker for interval 9
       (frame 4, interval 1) and for intervals 4 and 5, one plain marker for
       intervals 0 to 3 and 8; at the top, no time-out behind the grant of
       frame 6 with ``HOLD_TIMEOUT`` at 2,000; every symbol of intervals 0 to 3
       and 8, and every counter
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

Every run was made at seed 1 and one thread, on ``main`` at ``376c7f5``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - errors
     - wall time
   * - ``link_frame``
     - fail
     - 5
     - 0.3 s
   * - ``lone_refusal``
     - fail
     - 4
     - 1.4 s
   * - ``long_frame``
     - fail
     - 14
     - 2.7 s
   * - ``held_other``
     - fail
     - 130
     - 1.2 s
   * - ``cut_frames``
     - fail
     - 23
     - 4.5 s
   * - ``slot_alias``
     - fail
     - 130
     - 1.0 s

In ``link_frame`` the block took the cut write's data word as a header and
answered a read of ``HOLD_TIMEOUT``::

   mismatch at 1679.000 ns: read-back header 32004001 for the read of 4000, expected 32004000
   mismatch at 1719.000 ns: BENCH: the read of ID after rst_core_n cut word 0 of a write gave 00020000
   mismatch at 10459.000 ns: BENCH: the read of ID sent after rst_core_n cut word 1 of a write got no read-back, so the block lost a packet or is out of frame

In ``lone_refusal`` interval 9 gave no marker, and frame 4's list waited for
the time-out::

   mismatch at 326946.809 ns: BENCH: interval 9 of channel 2 (frame 4 interval 1) gave 0 skipped markers on the result stream, expected 1, since interval 8 had a slot
   mismatch at 326946.809 ns: BENCH: partition 0 sent no last marker for channel 2 frame 4
   mismatch at 361698.200 ns: HOLD_TIMEOUTS rose by 1 behind the grant of channel 2 frame 6, expected 0, since frame 4 gives a last marker

In ``long_frame`` the grant of F+2 held the link to the time-out, and the list
of F was released before its last two intervals::

   mismatch at 1029879.000 ns: read of 4012 (HOLD_TIMEOUTS behind the grant of frame 12) gave 00000001, expected 00000000 under mask ffffffff
   mismatch at 1029972.125 ns: BENCH: the read behind the grant of frame 12 was answered 131120 core cycles after it was sent, so the grant held the link
   mismatch at 1093718.045 ns: channel 0 frame 10 interval 40 gave 0 of its 128 words

In ``held_other`` and ``slot_alias`` the grant waited in the parser while the
frame it was for was reassembled::

   mismatch at 166402.397 ns: word of modem 62 channel 6 frame 42 interval 0 code 0 position 0 is missing, word 1f0203e7a0bd came first
   mismatch at 129615.689 ns: word of modem 100 channel 9 frame 70 interval 0 code 0 position 0 is missing, word 320203e840c3 came first

In ``cut_frames`` the list of the cut frame 30 held frame 32's grant to the
time-out, and frame 31's list then held frame 33's::

   mismatch at 167378.897 ns: channel 1 frame 32 interval 0 gave 0 of its 128 words
   mismatch at 167378.897 ns: channel 1 frame 33 interval 0 gave 0 of its 96 words

The earlier runs on the new rules
---------------------------------

The model now releases a list by a frame's abandon marker and by a word of a
later frame of the channel. ``probe_frame_end`` reads ``HOLD_TIMEOUTS`` twice
``HOLD_TIMEOUT`` after its grant, since a grant that waits aside no longer
holds the read behind it, and it checks the partition's last markers on the
result stream. Grants of F+2 go out from the first chip of F+1 in
``small_grants`` and ``grant_window``. ``workload`` and ``overrun`` keep a single
early grant per channel at the start of F, which waits aside.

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
     - the skipped markers of intervals 3 and 5 of every channel are read on
       the result streams, because a later frame now releases a list whose
       last marker is lost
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

No run has been made on the new RTL. The outcome of a write whose words the
link takes in those three edges after ``rst_core_n`` (``mac_cuts``, a cut in
word 0) is not yet settled against the new reset scheme. The testbench now
has 16 runs and sign-off takes at most 12.
