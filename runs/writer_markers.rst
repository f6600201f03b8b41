Skipped markers in the chip writer
==================================

Each channel of the partition's chip writer keeps four slots of the chip
buffer and a small queue of spare entries. A slot holds one interval, and its
descriptor enters the partition's descriptor queue when the interval is
complete or cut. A spare entry holds only a skipped marker: that of an
interval refused for want of a slot, that of a cut interval whose slot the
next ``fe_first`` takes over, or the marker that ends an abandoned frame.
Spare markers enter the same descriptor queue and leave in order behind the
slots that were queued before them.

Lost marker of a lone refusal
-----------------------------

The interface (Front-end streams) allows the markers of the later skipped
intervals of a run of refusals to be lost, but the first refused interval of
every run must give its marker. The writer had two spare entries and kept a
refusal's marker only while one was free. Both could still hold markers of an
earlier run, or of cut intervals taken over, waiting behind slots that the
read side had not reached. With results held back while intervals 0 to 7
arrive, intervals 4 and 5 took both entries. Once interval 0 had left,
interval 8 took its slot and interval 9 was refused as the first of a new run,
and its marker was lost.

The writer now keeps five spare entries per channel and fills them by these
rules:

- the first refusal of a run always takes an entry,
- a later refusal of a run, or a take-over, takes one only while every entry
  is empty (otherwise the later refusal loses its marker, and the cut interval
  is queued from its own slot and the ``fe_first`` is refused),
- an abandoned frame takes one only while every entry is empty (see below).

Five entries are enough. Take W, the oldest marker waiting. Every entry
behind W in the queue waits at least as long as W, so a slot that is taken
after W was written cannot be freed before W leaves. Each of the four slots
can then be taken at most once while W waits, and no take-over happens while
W waits. A new first refusal needs a slot to have been taken since the
previous refusal, so at most four more first refusals join W. When W is a
take-over marker, the slot that was taken over counts as one of the four, and
the refusal right after it adds one, which is again five. When W is a later
refusal's marker, the next refusal is a later one too. When W ends an
abandoned frame after an interval whose descriptor has left the queue, every
slot but the one being read is free, so the next ``fe_first`` is not refused.
In both cases at most four first refusals join W. The descriptor queue holds the four slots and five
spare entries of every channel, 36 entries.

Abandoned frames
----------------

When an aligned channel loses its alignment through ``rst_fe_n`` or takes a
new ``ALIGN`` load while its frame is open, the partition must end that frame
with a marker that has the last-interval bit (bit 40) set, behind the
channel's intervals already queued. The writer learns of a front-end reset
through ``chip_cut``, which the equalizer raises once the chips accepted
before the crossing's reset have left the filter. It learns of a take through
``align_taken`` of the front-end input, now wired to the writer. The crossing
raises ``align_taken`` when the load's ``fe_first`` leaves it, before that
chip reaches the writer, so the writer holds the take until the channel's
next ``fe_first`` arrives. A frame is open from an ``fe_first`` whose
interval is not the last of its frame until the next ``fe_first`` or a
front-end reset.

The bit goes on exactly one marker, the first of these that exists:

.. list-table::
   :header-rows: 1

   * - channel state at the event
     - marker that carries the bit
     - counted in ``SKIPS``
   * - an interval is being written, and the event cuts it
     - the cut interval's own skipped marker
     - yes, as a cut
   * - the last interval took a slot and its descriptor has not left the queue
     - that interval's marker, behind its results if it is complete
     - no
   * - the last interval was refused and its marker still waits
     - that skipped marker
     - no, beyond the refusal
   * - otherwise, with every spare entry empty
     - a skipped marker of its own, for the abandoned frame and the interval
       after the last one seen
     - no

The last row covers every remaining case except a frame whose last interval
was a refusal that lost its marker. Such a frame's abandon marker is kept only
if the spare entries are empty, because refusals and resets could otherwise
repeat without limit while results are held back. The top then releases that
list as it releases one whose later markers were lost.

Unit bench
----------

The unit bench ``writer_markers`` drives ``dsb_chip_writer`` on channel 0,
one chip every four cycles, with a read side that pops while it is allowed
and frees a read slot 8 cycles after its pop. Each case starts from reset and
compares the popped descriptors (frame.interval, ``s`` for skipped, ``l`` for
the last-interval bit) and the skip events:

.. list-table::
   :header-rows: 1

   * - case
     - before the change
     - after the change
   * - lone refusal after a run (intervals 0 to 7 with no pops, pops until 0
       has left, then 8 and 9 with none)
     - 1.0 1.1 1.2 1.3 1.4s 1.5s 1.8, no marker for 9
     - 1.0 1.1 1.2 1.3 1.4s 1.8 1.9s
   * - take that cuts interval 5.2
     - 5.0 5.1 5.2s 9.0
     - 5.0 5.1 5.2sl 9.0, one skip
   * - take between intervals
     - 5.0 5.1 9.0
     - 5.0 5.1 5.2sl 9.0, no skip
   * - take while 5.1 is still queued
     - 5.0 5.1 9.0
     - 5.0 5.1l 9.0
   * - front-end reset in mid-interval
     - 5.0 5.1s
     - 5.0 5.1sl
   * - front-end reset between intervals
     - 5.0 5.1
     - 5.0 5.1 5.2sl
   * - front-end reset behind a refusal
     - 5.0 5.1 5.2 5.3 5.4s
     - 5.0 5.1 5.2 5.3 5.4sl
   * - reset and takes after frames that have ended
     - 5.2 5.3l 6.0 6.1l 9.0
     - the same

The previous writer has no ``align_taken`` port, so the bench does not
elaborate against it (``dsb_chip_writer has no port align_taken``). The
column before the change was run on that RTL with only an unused port added
to ``dsb_chip_writer``. Seven of the eight cases fail there:

.. code-block:: none

   MISMATCH lone refusal: popped 1.0 1.1 1.2 1.3 1.4s 1.5s 1.8, expected 1.0 1.1 1.2 1.3 1.4s 1.8 1.9s
   MISMATCH take between intervals: popped 5.0 5.1 9.0, expected 5.0 5.1 5.2sl 9.0
   ERROR: tests/unit/tb_writer_markers.sv:291: 7 mismatches

Two other unit benches follow the new spare rules. In ``writer_spare_reuse``,
interval 11 is now the first refusal of its run and keeps its marker. In the
take-over part of ``equalizer``, interval 5 finds the marker of interval 3
still waiting, so interval 4 is queued as cut and 5 and 6 are refused, giving
20 drops instead of 10. The copy of the old writer that the case
``writer_spare_reuse.set_before_pop`` runs gained the new port.

Results
-------

.. list-table::
   :header-rows: 1

   * - run (seed 1)
     - result
   * - ``make unit``
     - 23 passed, 0 failed
   * - bench ``drops``
     - BENCH PASS, 2,816 words checked, 0 errors
   * - bench ``overrun``
     - BENCH PASS, 3,648 words, 0 errors
   * - bench ``resets``
     - BENCH PASS, 8,602 words, 0 errors
   * - bench ``reset_all``
     - BENCH PASS, 512 words, 0 errors
   * - bench ``phases``
     - BENCH PASS, 2,962 words, 0 errors
   * - bench ``small_grants``
     - BENCH PASS, 5,106 words, 0 errors
   * - ``scripts/bench_cases.sh``
     - 16 passed, 0 failed

The bench's model of ``SKIPS`` and of the frames that end with a marker agrees
with the new writer in every run. Only ``overrun`` makes the new abandon logic
act: at its front-end reset, 12 channels give the bit to the marker of a cut
or queued interval and one to a waiting refusal's marker (counted by a probe
bound to the writer for that run). In ``resets`` the front-end reset falls in
the last interval of a frame and the realignment starts at a last interval,
so no frame is open there.

Open items
----------

- The interface text still describes two spare entries and no abandon marker.
- A frame abandoned while its last interval is still queued ends on that
  interval's own marker, which is not skipped when the interval is complete.
  The top releases the list behind the interval's results in both cases.
- Synthesis and layout were not run. The change adds about 80 flip-flops a
  channel (three spare entries, the frame state and the slots' end bits) and
  12 descriptor queue entries a partition.
