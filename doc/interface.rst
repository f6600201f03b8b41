Interface
=========

This chapter gives what is seen at the ports and registers of ``dsb_top`` and
``dsb_partition``. Every number that a test needs is stated here once. The
data path arithmetic that produces the values is in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 128 MHz
   * - ``clk_fe``
     - 1
     - in
     -
     - front-end clock, 102.4 MHz
   * - ``clk_mac``
     - 1
     - in
     -
     - MAC link clock, 50 MHz
   * - ``rst_core_n``, ``rst_fe_n``, ``rst_mac_n``
     - 1 each
     - in
     - async
     - active-low resets of the three domains
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     - static
     - bypasses the reset synchronizers, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 20 each
     - in, out
     - shift
     - scan chains 0 to 19
   * - ``feN_valid``, ``feN_ready``
     - 1 each
     - in, out
     - ``clk_fe``
     - front-end group N (0 to 3) handshake
   * - ``feN_data``
     - 24
     - in
     - ``clk_fe``
     - complex chip, I in bits 23:12 and Q in bits 11:0, two's complement
   * - ``feN_chan``
     - 2
     - in
     - ``clk_fe``
     - channel within group N, global channel 4N + ``feN_chan``
   * - ``feN_first``
     - 1
     - in
     - ``clk_fe``
     - first chip of a spreading interval
   * - ``dm_valid``, ``dm_ready``
     - 1 each
     - out, in
     - ``clk_core``
     - symbol stream handshake
   * - ``dm_data``
     - 48
     - out
     - ``clk_core``
     - symbol word
   * - ``mac_in_valid``, ``mac_in_ready``
     - 1 each
     - in, out
     - ``clk_mac``
     - MAC link to the block
   * - ``mac_in_data``
     - 32
     - in
     - ``clk_mac``
     - packet word to the block
   * - ``mac_out_valid``, ``mac_out_ready``
     - 1 each
     - out, in
     - ``clk_mac``
     - MAC link from the block
   * - ``mac_out_data``
     - 32
     - out
     - ``clk_mac``
     - packet word from the block

Every stream uses the usual valid/ready rule: a word is transferred on a
rising edge of its clock where both valid and ready are high. Once valid is
high it stays high with stable data until the transfer. Ready may change at
any time.

Front-end streams
-----------------

Group N feeds partition ``u_partN``, which serves global channels 4N to 4N+3.
The words of the four channels of a group are interleaved in any order. Each
channel delivers spreading intervals of exactly 128 chips, the first with
``feN_first`` high. A channel may run at any chip rate up to 5.12 Mchip/s,
with at most one chip of a channel in any 20 consecutive ``clk_fe`` cycles,
and a channel may be idle.

``feN_ready`` is low only while ``rst_fe_n`` or ``rst_core_n`` holds the
front-end crossing in reset, and for at most a few cycles after. It changes
only at ``clk_fe`` edges, and ``rst_core_n`` brings it low at the second or
third ``clk_fe`` edge after its assertion. A chip that
arrives while its channel has no free buffer slot, or while the channel's
equalizer input is full (see the section Equalizer of the specification), is
accepted and dropped, and the channel's drop counter advances. After a drop,
the channel writes again only from its next ``feN_first``. The interval in
which the drop happened gives no results and no tracker update, and counts as
skipped.

An interval is ready to despread at its 128th chip. Chips that follow it
before the next ``feN_first`` are dropped and counted, and the interval is
still despread. A chip that arrives while its channel is disabled cuts the
interval in progress, which is then skipped. If a channel finds no free slot
for two intervals or more in a row, the first of them gives its skipped
marker, and the markers of the later ones may be lost. A frame whose last
marker is lost has its list released by the first word of a later frame of
the channel (see Grants). The partition ends a frame with a marker that
carries the last-interval bit, behind the intervals of the channel already
queued, when the frame can no longer end in the usual way: its aligned channel
loses its alignment to a reset of ``rst_fe_n`` or takes a new ``ALIGN`` load
before the frame has ended, or the ``fe_first`` of the frame's last interval,
or of a later frame, arrives while the channel is disabled. The top then
releases the frame's list.

Within the rules of this section the equalizer input is never full, so
``DROPS`` counts only chips that found no free buffer slot, chips after the
128th of an interval, and the chips that come before the channel's next
``feN_first`` after it was enabled in mid-interval. The partition's four
channels share one filter that takes a chip in 4 core cycles and a tap update
in 10, serves the channels in turn, and starts a channel's update once its
128th chip has left the filter.
Each channel queues up to three chips in front of the filter. The chips of one
channel reach its queue at least 23 core cycles apart, and n + 1 chips span at
least 25n - 2 cycles, because 20 ``clk_fe`` cycles are 25 core cycles and the
crossing delays a chip by up to two cycles.

The worst case comes when all four channels reach their 128th chip within a
few cycles and one channel is served last:

.. list-table::
   :header-rows: 1

   * - step of the last channel
     - core cycles after its 128th chip is accepted
   * - the 128th chip waits behind the other three channels' chips
     - up to 12
   * - its own 4 filter cycles, then the other three updates and its own
     - update ends at 56 at the latest
   * - its next chip arrives
     - 23 at the earliest
   * - that chip waits behind the other channels' next chips, 3 x 4 cycles
     - enters the filter at 68 at the latest, after a wait of at most 45

A chip is dropped only if it finds three chips queued, so the first of them
must have waited 69 cycles (three chip periods of 25, less 2 of crossing
jitter and the 4 filter cycles after its wait). The worst wait of 45 leaves a
margin of 24 cycles, which an update of 16 cycles instead of 10 would use up.
An ``feN_first`` never finds two intervals of its channel in the equalizer,
since it comes 127 chips after the one before.

A drop at the equalizer input, which only traffic outside these rules can
cause, also drops every later chip of the channel, each counted in ``DROPS``,
until an ``feN_first`` is taken into the equalizer. If the dropped chip is an
``feN_first``, none of its interval reaches the chip buffer. That interval
gives no results and no marker and is not counted in ``SKIPS``. It still
advances the interval and hop offset, and it takes a pending ``ALIGN`` load,
so the intervals after it are numbered as if it had been despread. If the
interval before it was still being written, the next ``feN_first`` that is
taken cuts it, and it is skipped and counted as usual. Two drops of one channel in the same core
cycle, one at the equalizer input and one for want of a slot, count as one.

Symbol word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:39
     - modem
     - modem number, 0 to 511
   * - 38:33
     - interval
     - interval within the frame, 0 to ``FRAME_LEN`` - 1
   * - 32:26
     - position
     - logical code less the first code of the modem's grant
   * - 25:13
     - I
     - in-phase part of the tracked symbol, two's complement
   * - 12:0
     - Q
     - quadrature part of the tracked symbol, two's complement

Each despread code that falls in a grant gives exactly one word. Words of one
modem from one channel's frame leave in the order of interval, then
position. The words of a modem granted on two channels at once interleave in
an order that is free. Words of different modems are interleaved in an order
that is free. Codes that no grant covers give no word.

MAC link
--------

Both directions carry packets of 32-bit words. The first word of a packet is
its header, and bits 27:24 of the header give the number of words that
follow it.

.. list-table:: Packets to the block
   :header-rows: 1

   * - type (header 31:28)
     - packet
     - header bits
     - words after the header
   * - 1
     - grant
     - 27:24 = 1, 23:16 frame number, 15:12 channel, 8:0 modem
     - one word: 14:8 last code, 6:0 first code
   * - 2
     - configuration write
     - 27:24 = 1, 15:0 address
     - one word: data
   * - 3
     - configuration read
     - 27:24 = 0, 15:0 address
     - none

Bits of a header or word that the table does not name are zero. A header with
any other type, or with the wrong length for its type, is discarded together
with the number of words that its length field gives, and the top counter
``BAD_PACKETS`` advances when the parser takes the header.

.. list-table:: Packets from the block
   :header-rows: 1

   * - type (header 31:28)
     - packet
     - header bits
     - words after the header
   * - 3
     - read-back
     - 27:24 = 2, 15:0 address
     - data, then a status word

The status word is 0 for a complete read-back. A read-back that a reset of
``rst_core_n`` cuts after its header has been offered on ``mac_out`` is
completed by the ``clk_mac`` side of the link. A word that was already offered
(``mac_out_valid`` high) when the ``clk_mac`` side entered reset, at the second
or third ``clk_mac`` edge after the assertion, keeps its value, as the stream
rule requires. Each word not yet offered is replaced: the data word by
0 and the status word by 1 (aborted). A read-back whose words had all been
offered is therefore complete, with status 0. A
read-back is answered for every configuration read, in the order of the
reads, except as the section Resets says.

The link has no framing signal. Both ends keep packet boundaries by counting
words. ``rst_mac_n`` resets the link state of both ends: the block and the
scheduler both abandon any partial packet, and the first word each way after
``rst_mac_n`` is released is a header. After ``rst_core_n`` alone, the
``clk_mac`` side of the link discards the rest of a packet that the reset cut,
and takes the next word after it as a header. ``mac_in_ready`` changes only at
``clk_mac`` edges, so the block counts exactly the words that the scheduler
counts. ``rst_core_n`` brings it low at the second or third ``clk_mac`` edge
after its assertion. Words taken at the edges before are counted and lost with
the packet that the reset cut.

Addresses
~~~~~~~~~

Bits 15:12 of a configuration address select the target: 0 to 3 select
partition ``u_part0`` to ``u_part3``, and 4 selects the top registers. Bits
11:0 are the register address within the target. A read of an unused address
returns 0, and a write to one is ignored. Targets 5 to 15 are unused.

Grants
~~~~~~

A grant gives modem M the logical codes first to last (inclusive) of global
channel C for frame F. The grants of one channel's frame are sent in
increasing code order and do not overlap. A modem has at most one grant in
each list. A second grant of a modem for the same channel and frame is
forbidden. A grant whose first code is greater than its last is dropped at
once and never waits. A grant that does not lie above the last grant of the
same list is dropped once it no longer waits. Either drop advances
``GRANT_ERRORS``.

Each modem has one table slot for each frame parity (F mod 2), and each
(channel, parity) pair has one list of slots in code order. A grant is
written into parity F mod 2. A grant waits while either of these is true:

- the list of (C, F mod 2) still belongs to another frame number,
- modem M's slot of that parity was last written for another channel, and
  that channel's list of the same parity still holds M. The frame bits 3:1
  kept in the slot are compared with the list's frame first, and where they
  match the list is walked from its head to find M.

A grant that waits stands aside in a store of 32 entries that the 16
channels share, and the parser goes on with the next packet. A later grant of
a channel that has grants aside joins them without a test, so the grants of
one channel are written in the order sent. After every list release, and
whenever a channel falls quiet, the oldest grant aside of each channel is
tried again, the channels taking turns ahead of the parser's grant, and once
one is written the next of its channel is tried at once. ``GRANTS`` counts a
grant once it is written. A grant that stands aside is kept through a reset
of ``rst_mac_n``.

While all 32 entries are in use, a grant that would stand aside stays in the
parser, and with it every later packet, until an entry is free or a list is
released (``mac_in_ready`` falls once the link's receive FIFO of 8 words
behind it is full). A grant that can be written at once still passes. The
store fills only when more than 32 grants wait at once, for example many
small grants sent early on channels whose results ``dm_ready`` holds back.

A list of frame F is released when one of these happens:

- the marker of the last interval of F leaves the reassembler,
- a result or marker of the list's channel with a later frame number G
  leaves the reassembler, where later means that (G - F) mod 256 lies
  between 1 and 127, since F can then no longer end,
- a grant waits for the list and the list's channel is quiet (the hold
  time-out). ``HOLD_TIMEOUTS`` advances for each list released this way.

A channel is quiet once a whole period of ``HOLD_TIMEOUT`` core cycles has
passed in which no chip of it arrived, no result or marker of it reached the
reassembler, and the reassembler never held back a word of its partition. A
chip counts while its channel is enabled and aligned, from the cycle in which
it leaves the partition's front-end crossing, a few cycles after it enters the
block. One free-running counter counts the periods, so a silent channel
becomes quiet between ``HOLD_TIMEOUT`` and twice ``HOLD_TIMEOUT`` cycles after
its last chip or word, and it is no longer quiet from its next chip. A channel
whose frame has begun is therefore never quiet while the chips of that frame
arrive, however long it was silent before, and the time-out never releases
the list of such a frame on either hold condition. The reset value, 131,072
cycles, is longer than an interval at the slowest chip rate (102,400 cycles),
so a channel that runs is never quiet. A smaller value must stay above the
longest interval of every channel in use. A released list is empty, and the
first grant with a new frame number starts it afresh.

The first result of an interval is looked up in its list only once no list of
an earlier frame of its channel and parity is in use, and, after a release of
that list, once the channel's grants aside have been tried in order up to the
first that must wait again, or until none is left. The result waits in the
reassembler meanwhile, so a grant that waited for that list is in the table
before the interval that needs it.

The MAC sends the grants of frame F+2 on a channel from the first chip of
frame F+1 on that channel, once F has ended. The last of them must be
accepted before the first chip of frame F+2 on that channel enters the block.
Until the results of F have left the reassembler, the grants of F+2 of the
channel stand aside, and so does a grant of F+2 sent earlier, from the start
of F. Every grant sent in this window is in the table before the first result
of its frame is looked up, unless it, or an earlier grant of its channel,
waits for another channel's list (the second condition above), or it finds
the store full. A grant that joins a list while its frame is already being
reassembled takes effect from an interval that is not specified.

Configuration map of the top
----------------------------

Addresses are target 4. Counters are 16 bits, saturate, and clear when
written with any value. An event in the cycle of a clearing write counts
after the clear.

The revision field of ``ID`` tells the metal-only revisions of one layout
apart. Releases 1.2 to 1.6 read 2. Each bit comes from a tie cell that the
wiring alone selects, so a metal-only change advances the field with the
change that it makes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x0D5B0102
     - bits 31:4, the block's code 0x0D5B010; bits 3:0, the revision, set in metal
   * - 0x001
     - ``HOLD_TIMEOUT``
     - RW
     - 0x020000
     - bits 23:0, the period in core cycles after which a silent channel is quiet (see Grants)
   * - 0x010
     - ``GRANTS``
     - counter
     - 0
     - grants written into the table
   * - 0x011
     - ``GRANT_ERRORS``
     - counter
     - 0
     - grants dropped for their code range
   * - 0x012
     - ``HOLD_TIMEOUTS``
     - counter
     - 0
     - lists released by the time-out
   * - 0x013
     - ``BAD_PACKETS``
     - counter
     - 0
     - packets discarded for their header
   * - 0x014
     - ``SYMBOLS``
     - counter
     - 0
     - symbol words sent on ``dm_``
   * - 0x015
     - ``UNGRANTED``
     - counter
     - 0
     - results that no grant covered

Configuration map of a partition
--------------------------------

Addresses are those of one partition (targets 0 to 3). Register ``r`` of local
channel ``c`` (0 to 3) is at ``0x010 * c + r``. The counters ``DROPS``,
``SKIPS`` and ``INTERVALS`` are 16 bits, saturate, and clear when written
with any value. An event in the cycle of a clearing write counts after the
clear.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - c*16 + 0
     - ``CTRL``
     - RW
     - 0
     - bit 0 channel enable, bit 1 equalizer adapts, bit 2 pilot decision (else slicer)
   * - c*16 + 1
     - ``REF_CODE``
     - RW
     - 0
     - bits 6:0, logical reference code of the equalizer
   * - c*16 + 2
     - ``PILOT``
     - RW
     - 0
     - equalizer pilot decision, I in bits 31:16 and Q in bits 15:0, two's complement
   * - c*16 + 3
     - ``EQ_STEP``
     - RW
     - 24
     - bits 5:0, equalizer step shift
   * - c*16 + 4
     - ``EQ_AMP``
     - RW
     - 0
     - bits 15:0, equalizer slicer amplitude
   * - c*16 + 5
     - ``FRAME_LEN``
     - RW
     - 2
     - bits 6:0, intervals per frame, even, 2 to 64
   * - c*16 + 6
     - ``HOP_STEP``
     - RW
     - 1
     - bits 6:0, hop offset increment per interval
   * - c*16 + 7
     - ``ALIGN``
     - RW
     - 0
     - write: load at the next ``fe_first`` with hop offset bits 30:24, frame bits 15:8 and interval bits 5:0. Read: bit 31 aligned, bit 30 load pending, hop offset 22:16, frame 15:8, interval 5:0 of the interval being written
   * - c*16 + 8
     - ``DROPS``
     - counter
     - 0
     - chips dropped
   * - c*16 + 9
     - ``SKIPS``
     - counter
     - 0
     - intervals skipped
   * - c*16 + 10
     - ``INTERVALS``
     - counter
     - 0
     - intervals despread
   * - 0x080 + 8*c + k
     - ``TAP``
     - RW
     - k = 0: 0x40000000, else 0
     - equalizer tap k (0 to 7) of channel c, real in bits 31:16 and imaginary in bits 15:0
   * - 0x0C0
     - ``TRK_STEP``
     - RW
     - 20
     - bits 5:0, tracker step shift
   * - 0x0C1
     - ``TRK_INIT``
     - RW
     - 0x40000000
     - tracker starting coefficient, real in bits 31:16 and imaginary in bits 15:0
   * - 0x0C2
     - ``TRK_AMP``
     - RW
     - 0
     - bits 22:0, tracker slicer amplitude
   * - 0x0C3
     - ``OUT_SHIFT``
     - RW
     - 8
     - bits 3:0, right shift from the tracked value to the 13-bit symbol
   * - 0x800 + 128*c + q
     - ``COEF``
     - RW
     -
     - tracker coefficient of logical code q of channel c in ``trk``, real in bits 31:16 and imaginary in bits 15:0

A channel is aligned once a load written to ``ALIGN`` has taken effect at an
``fe_first``. Each later ``fe_first`` of the channel advances the interval
by one. Where that would reach ``FRAME_LEN`` or more, the interval wraps to 0
and the frame advances (mod 256). The ``fe_first`` also adds ``HOP_STEP`` to
the hop offset (mod 128). A reset of either domain clears the alignment. A
channel that is disabled or not aligned writes no chips, gives no results and
no markers, and its equalizer does not adapt.
Writes to ``FRAME_LEN``, ``HOP_STEP``, ``REF_CODE``, ``PILOT``, ``EQ_STEP``,
``EQ_AMP`` and the taps take effect at once and should be made while the
channel is disabled.

The tracker's ``TRK_STEP``, ``TRK_AMP`` and ``OUT_SHIFT`` are read in each
cycle of a code's work, separately for its real and imaginary parts. They
take effect at once and should be written while no channel of the partition
is enabled, because a word computed across such a write can take its two
parts from the old and the new value. ``TRK_INIT`` is read once for each code
of an interval 0, and that one value gives both parts of the code's symbol
and its new coefficient, so it may be written while channels are enabled (see
Where requests meet).

The taps also change through the equalizer's own update, once an interval
while ``CTRL`` bit 1 is set (see the section Equalizer of the specification).
The update is decided when the interval's 128th chip enters the filter, at
most 12 core cycles after the chip is accepted within the rules of the
front-end streams. Once decided, it is made even if ``CTRL``, a ``TAP``
register or ``rst_fe_n`` changes before it runs, and it ends at most 44 core
cycles after the decision. A ``CTRL`` write that clears bit 0 alone stops no
update whose 128th chip was accepted before it. An update that is pending
when ``PILOT``, ``EQ_AMP``, ``EQ_STEP`` or ``CTRL`` bit 2 is written may use
the old or the new value. Taps and these registers written at least 44 core
cycles after the ``CTRL`` write that cleared bit 1 (both counted on the
partition's configuration bus) meet no pending update.

The configuration bus of a partition
------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``cfg_req_valid``, ``cfg_req_ready``
     - 1 each
     - request handshake
   * - ``cfg_req_write``
     - 1
     - 1 for a write
   * - ``cfg_req_addr``
     - 12
     - register address
   * - ``cfg_req_wdata``
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - 1
     - one-cycle pulse, once for every request, read or write
   * - ``cfg_rsp_rdata``
     - 32
     - read data while ``cfg_rsp_valid`` is high, 0 for a write

The master issues a request only after the response of the previous one.
A response comes at most 16 cycles after its request was accepted.

The result stream of a partition
--------------------------------

.. list-table::
   :header-rows: 1

   * - bits of ``res_data``
     - field
     - meaning
   * - 50
     - marker
     - 1 for an interval-end marker, 0 for a result
   * - 49
     - skipped
     - in a marker, 1 if the interval gave no results
   * - 48:47
     - channel
     - local channel
   * - 46:40
     - code
     - logical code. In a marker, bit 40 is 1 for the last interval of the frame, or for the marker that ends a frame that the channel abandoned, and bits 46:41 are 0
   * - 39:34
     - interval
     - interval within the frame
   * - 33:26
     - frame
     - frame number, mod 256
   * - 25:13
     - I
     - symbol I, 0 in a marker
   * - 12:0
     - Q
     - symbol Q, 0 in a marker

For each interval of an aligned, enabled channel that began with an
``fe_first``, the partition sends the results of codes 0 to 127 in code
order and then a marker, or only a marker with skipped set. Intervals leave
in the order in which they completed. While ``res_ready`` stays high, a
partition sends at most one word every four cycles. After a stall, the next
word can follow the one before it by two cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_fe_n``
     - 200 ns
     - the top's front-end slices, every front-end crossing (both sides), the alignment of every channel, and the interval being written
   * - ``rst_core_n``
     - 200 ns
     - all ``clk_core`` logic: every crossing's core side and, through it, its other side, configuration registers, counters, equalizer taps, list states, the partitions' read and result pipelines
   * - ``rst_mac_n``
     - 200 ns
     - both MAC link crossings (both sides) and the parser's packet state

Each reset is asserted asynchronously in its own clock domain only, and
released there through a two-stage synchronizer. Every other domain that it
clears takes it through a two-stage synchronizer, at that domain's clock
edges, two or three cycles after the pin changes. The minimum length covers
ten cycles of the slowest clock, ``clk_mac``, which is more than any
synchronizer or crossing handshake needs. A crossing leaves reset only when
both of its sides have left it, so no port accepts a transfer while the logic
behind it is in reset, and each ready or valid output of a crossing is low
until then. A reset of another domain reaches a port's own side of the
crossing two or three cycles of the port's clock after its assertion, and
transfers taken until then are lost with the crossing's contents. Memory
contents (the chip buffers, ``trk``, ``cs0`` and ``cs1``) are not cleared, with one exception: for 512 core cycles after
``rst_core_n`` the top clears the valid bit of every slot in ``cs0`` and
``cs1``, and grants wait until that is done, because the second hold
condition reads a slot's channel. The code-state lists are empty after
``rst_core_n``, and the tracker takes ``TRK_INIT`` at the first interval of
each frame, so no stale content is used.

A reset of ``rst_fe_n`` alone loses the chips in flight, and each aligned
channel ends its open frame with a last-interval marker (see Front-end
streams). Every channel must then be aligned again before it gives results.
A reset of ``rst_core_n`` alone also clears the partitions' configuration, so the MAC must configure
and align the channels again. A reset of ``rst_core_n`` alone sends no
read-back for a read whose read-back header had not been offered when the
link's ``clk_mac`` side entered reset, two or three ``clk_mac`` edges after
the assertion, nor for a read taken at those edges. A reset of ``rst_mac_n`` alone abandons the packet in
progress in each direction, including a grant that the parser holds but not
one that stands aside, and no read-back is sent for a read that was accepted
before the reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - chip-buffer pair
     - a chip-pair write and a despread read in one cycle
     - the write takes the port, the read of that cycle is deferred by one cycle, and its chips still reach the lanes four cycles after the address is issued. A slot that is being read is never written, because a channel writes only into a free slot.
   * - ``trk``
     - a configuration access and a tracker access in one cycle
     - the configuration access takes the port and the tracker waits one cycle. A configuration write to the coefficient of a code that the tracker is updating is kept or overwritten by the update, in an order that is free. Write coefficients while the channel is disabled.
   * - ``TRK_INIT``
     - a write and the codes of an interval 0 in the tracker
     - a code whose result was offered on ``res_`` before the write was accepted uses the old value, and a code of an interval whose 128th chip is accepted after the write's response uses the new one. Every code between them uses either value entirely, in both parts of its symbol and in its new coefficient. Within one interval the codes take the values in code order, so no code uses an older value than a code before it.
   * - ``cs0``, ``cs1``
     - a reassembly read and a parser read or write in one cycle
     - the reassembly read takes the port and the parser waits one cycle. A grant for a list that is in use only appends to it, so an access that meets a read of the same slot gives either the old or the new link, in an order that is free.
   * - the taps of a channel
     - a ``TAP`` write and a pending tap update
     - the write never waits. The update writes taps 7 down to 0, one a cycle, and adds its term to the value that the tap holds in that cycle, so a write that lands before the update reaches its tap keeps the term, and one that lands in the same cycle or later stands. Which of the two happens is free while the update is pending. Clear ``CTRL`` bit 1 and wait 44 core cycles to write exact taps.
   * - a grant that waits
     - a grant for a list still in use, or for a modem whose slot stands in another channel's live list
     - the grant stands aside in the shared store of 32 entries and the parser goes on, and a later grant of that channel joins it there. With every entry in use, a grant that must wait stays in the parser, every later packet waits behind it, and ``mac_in_ready`` falls once the receive FIFO is full
