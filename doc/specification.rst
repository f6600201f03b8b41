Specification
=============

Vanuatu-DSB despreads the 16 S-CDMA upstream channels of a cable headend
burst receiver. Each channel carries up to 5.12 Mchip/s in spreading
intervals of 128 chips, with 128 codes per interval, hopped every interval.
The block equalizes each channel, despreads every code, tracks gain and phase
per code, and hands the symbols, tagged by modem, to the burst demodulator.
The core clock of 128 MHz is 25 times the chip rate, so one interval at full
rate lasts 3,200 core cycles.

The block is four identical hardened partitions, ``u_part0`` to ``u_part3``,
of four channels each, and a top level with the shared logic. Partition
``u_partN`` serves front-end group N and global channels 4N to 4N+3. The
ports, packets and registers are given in :doc:`interface`, the clocks and
resets in :doc:`clocking`, and the floorplan in :doc:`floorplan`.

Notation
--------

All values are two's complement integers. ``a >>> k`` is an arithmetic right
shift (rounding toward minus infinity). ``satN(a)`` clamps ``a`` to the range
of an N-bit signed value. Products and sums are exact unless a step names a
shift or a saturation. A complex value has a real part (I) and an imaginary
part (Q), and ``conj(a)`` negates the imaginary part.

Codes
-----

The base sequence ``s`` has 127 bits. ``s[0]`` to ``s[6]`` are 1, and
``s[n+7] = s[n+1] xor s[n]`` for n from 0 to 119 (the polynomial x^7 + x + 1).

Bit n (0 to 127) of physical code p (0 to 127) is

- 1 for n = 127, the appended 128th chip,
- 1 for p = 0,
- ``s[(n + p - 1) mod 127]`` otherwise.

A bit of 1 stands for +1 and a bit of 0 for -1. In an interval with hop offset
h, logical code q is physical code ``(q + h) mod 128``. The hop offset of each
interval is given by the channel's alignment (see :doc:`interface`).

Equalizer
---------

Each channel has an 8-tap complex FIR filter. Its input x[n] is the channel's
chips in the order that its input queue took them, 12-bit I and Q. The
input queue takes the channel's chips whether or not the channel is enabled
and aligned. Chips before the alignment load took effect count as 0. The
delay line is cleared in
chip order, when the ``fe_first`` chip that took the load enters the filter,
so chips of the earlier interval that are still queued are filtered with their
own history. If that chip is dropped at the equalizer input, the delay line is
not cleared, and the next interval is filtered with the chips taken before the
load. The output is

.. code-block:: none

   acc[n] = sum over k = 0..7 of w[k] * x[n-k]
   y[n]   = sat16(re(acc[n]) >>> 10) + j sat16(im(acc[n]) >>> 10)

with taps w[k] of 16-bit I and Q, where 16384 stands for 1.0. The default
taps (w[0] = 16384, the others 0) give y = 16 x.

While the channel is aligned, enabled and adapting (``CTRL`` bits 0 and 1),
the equalizer correlates over the chips n = 0 to 127 of each interval,
counted from its ``fe_first``. With c[n] the ±1 chips of the physical
reference code (``REF_CODE`` through the interval's hop), each part of every
chip and every filter output loses its 4 low bits before it enters a sum:

.. code-block:: none

   xr[m] = (x[m] + 8) >>> 4, each part               (rounded chip)
   yr[n] = (y[n] + 8) >>> 4, each part               (rounded output)
   z     = sum over n of c[n] * yr[n]                (despread output)
   r[k]  = sum over n of c[n] * xr[n-k], k = 0..7    (tap correlation)

This rounds to nearest, and a tie (a remainder of exactly 8) goes toward plus
infinity, so 8 gives 1, -8 gives 0 and -24 gives -1. The rounding applies to
each word as it is added, not to the finished sum. The delay line keeps the
full 12-bit chips for the filter, and the correlation takes x[n-k] from the
same delay line. A chip before the alignment load therefore counts as 0 in
the correlation where the load cleared the delay line, and with its own value
where the ``fe_first`` that took the load was dropped.

Once the 128th chip of the interval has been filtered, the equalizer takes
the decision d, the error e and the new taps:

.. code-block:: none

   d    = PILOT * 8                             if CTRL bit 2 (pilot)
   d    = (±EQ_AMP ± j EQ_AMP) * 8              else, signs of re(z) and im(z), + for 0
   e    = d - z
   u[k] = e * conj(r[k])
   s    = EQ_STEP - 8, or 0 if EQ_STEP is below 8
   w[k] = sat16(w[k] + (u[k] >>> s)), each part

Both parts of u[k] are exact, each the sum of its two products, and the shift
applies to each part separately. Because r[k] and z are each close to 1/16
of the sums of unrounded words, u[k] is close to 1/256 of their product. The
shift is therefore 8 less than ``EQ_STEP``, which keeps the nominal step of
each ``EQ_STEP`` value, and a value below 8 acts as 8. The decision, at 8
times ``PILOT`` or ``EQ_AMP``, is exactly 1/16 of the one that unrounded
sums would take. The words hold the ranges below for any input and any
setting, so none of them saturates. The range of e is that narrow because the
slicer takes its signs from z.

.. list-table::
   :header-rows: 1

   * - word
     - range, each part
     - bits
   * - rounded chip xr
     - -128 to 128
     - 9
   * - rounded output yr
     - -2,048 to 2,048
     - 13
   * - tap correlation r[k]
     - -16,384 to 16,384
     - 16
   * - despread output z
     - -262,144 to 262,144
     - 20
   * - error e
     - -524,288 to 524,280
     - 20
   * - update product u[k]
     - -2^34 to 2^34
     - 36

The new taps filter the chip that follows the 128th chip. An interval with
fewer than 128 chips before the next ``fe_first`` changes no tap, and chips
after the 128th are filtered but take no part in any update. A chip-level
error is not used, because a chip is the sum of 128 codes, close to Gaussian,
and carries almost no information about the channel.

Whether an interval updates the taps is decided in the cycle in which its
128th chip enters the filter. The update is made if ``CTRL`` bit 1 is set in
that cycle and every chip of the interval was accepted while the channel was
aligned and enabled. Once decided, the update is always made. A ``CTRL``
write, a ``TAP`` write or a front-end reset that comes later does not cancel
it, and only ``rst_core_n`` does. The update reads ``CTRL`` bit 2, ``PILOT``
and ``EQ_AMP`` in its first cycle. It then writes w[7] down to w[0], one tap a
cycle, each from ``EQ_STEP`` and the tap's value in that cycle. A ``TAP``
write does not wait for a pending update. If it lands before the update
reaches its tap, the update adds its term to the written value, and if it
lands in the same cycle or later, the written value stands. An update ends at
most 44 cycles after its 128th chip entered the filter: the chip takes 4
cycles, at most three jobs of other channels of up to 10 cycles each come
next, and the update takes 10. This holds for any traffic, because the
datapath serves each other channel at most once before the update.

The roundings are an area measure, and their widths come from the run record
Word widths of the equalizer (sections Method and Results). It measured the
error power ``|d - z|^2`` of the reference code, with z summed from unrounded
outputs, over the last 300 of 600 intervals on 10 channel scenarios at three
steps each, against the same arithmetic on unrounded words. With 4 bits
dropped from both words the worst loss was 0.047 dB and convergence at most
2.3% slower, within the margin of 0.1 dB and 10%. One more bit from either
word took the loss to 0.098 dB or beyond, and truncation in place of
rounding missed the margin. The words r[k], z and e are each 4 bits narrower
than unrounded sums would need, so each channel keeps 72 fewer flops (64 in
its tap correlations and 8 in its despread sum).

The four channels of a partition share one filter datapath, and only their
state is kept per channel (taps, delay line, tap correlations, despread sum and
interval counters). The datapath takes the channels in turn, round robin, and
filters one chip in 4 core cycles, two taps a cycle. A tap update takes 10
cycles of the datapath, which starts it once the channel's 128th chip has left
the filter. The channel's next chip waits until the update is done. Four
channels at full rate use 16 of every 25 cycles for chips, so the four updates
of an interval are absorbed within a few chip periods. The worst case, in
which the four channels reach their 128th chip together, is worked through in
:doc:`interface` (section Front-end streams). It sets the depth of the input
queue.

Each channel has its own input queue of three chips between the front-end
crossing and the datapath. A chip leaves the queue at the end of its last
filter cycle. The interval information of a chip (hop offset, frame and interval) is
kept once per interval, for at most two intervals of a channel in the
equalizer, from the queue to the filter output. The channel's equalizer input
is full when its queue holds three chips, and also, for a chip with
``fe_first``, when two intervals of the channel are already in the equalizer.
An interval counts as in the equalizer from the acceptance of its
``fe_first`` chip until that chip leaves the filter, and a pending update
counts for nothing.

A chip that finds its channel's input full is dropped. Every later chip of the
channel is then dropped at the input as well, until a chip with ``fe_first``
is taken. Without this, the chips of an interval whose ``fe_first`` was lost
would join the interval before it and be despread under its hop offset. A
dropped ``fe_first`` has already advanced the channel's interval and hop
offset and taken a pending alignment load, because the front-end input
counts intervals before the equalizer. The intervals after it are therefore
numbered as if it had been despread, while the interval that it starts gives
no results, no marker and no tap update.

Chip buffer
-----------

The equalized chips ``{I[15:0], Q[15:0]}`` go to four 512x32 macros in two
pairs, ``cb0`` and ``cb1`` (pair 0) and ``cb2`` and ``cb3`` (pair 1). In a
pair the even chips of an interval are in the first macro and the odd chips
in the second, at the same address, so that one read gives two chips. The
address is ``{slot bit, channel[1:0], chip pair[5:0]}``.

Each channel has four slots, two in each pair, and takes them in the order
pair 0 slot 0, pair 1 slot 0, pair 0 slot 1, pair 1 slot 1. At an
``fe_first`` the channel starts writing into its next slot if that slot is
free. If the ``fe_first`` cuts an interval that was still being written and
the next slot is busy, the new interval takes the cut interval's slot, since
the cut interval's chips will never be read. This take-over needs every
spare entry (see below) to be empty, for the cut interval's marker. Otherwise
the new interval's chips are dropped and the interval is skipped. The writer joins an
even and an odd chip and writes both macros of the pair in one cycle. A write
takes the pair's port in a cycle where the read side does not use it, and the
read side yields a cycle to a waiting write. Writes take at most one cycle in
12.5 cycles.

Each channel holds one chip pair for writing. The writer writes one pair a
cycle, to either macro pair, and the lowest channel goes first, so a pair
waits at most three cycles. The next chip of a channel replaces its
pair, so the equalizer must give the chips of one channel at least four core
cycles apart.

An interval becomes ready when its last chip pair is written, and the read side
takes ready intervals in the order in which they became ready. An interval
that is cut by a drop, by an early ``fe_first`` or by a reset is skipped. It
gives a marker with the skipped bit, in its place in that order, and no
results and no tracker update. A slot is free again once its interval has
been read. A front-end reset cuts the interval being written once the chips
accepted before the reset have left the equalizer, so that its marker comes
without waiting for further chips.

The marker of a skipped interval that holds no slot waits in one of five
spare entries of its channel: that of an interval refused a slot, of an
interval cut by a take-over, or the marker that ends an abandoned frame. A
spare entry holds the marker's frame, interval and last-interval bit, and no
hop offset. The first refused interval of a run always takes an entry. A
later refusal of the run, a take-over or an abandoned frame takes one only
while every entry is empty; otherwise the later refusal's marker is lost, and
an ``fe_first`` that cuts an interval takes nothing over, so that the cut
interval gives its marker from its own slot and the new interval is refused.
Five entries suffice: while the oldest marker waits, the slots taken after it
cannot be freed, so each of the four slots is taken at most once and at most
four first refusals join it.

A channel that loses its alignment to a front-end reset, takes a new
``ALIGN`` load, or is disabled when the ``fe_first`` of its frame's last
interval or of a later frame arrives, while its frame is open, ends that
frame with the last-interval bit on one marker, the first of these that
exists: the marker of the interval that the event cuts, the marker of its
last interval still queued, or a skipped marker of its own in a spare entry. Only a cut interval
counts in ``SKIPS``. A frame is open from an ``fe_first`` of an interval that
is not its frame's last until the next ``fe_first`` or a front-end reset.

Despreading
-----------

The read side despreads one interval of one channel at a time, in passes.
A pass reads the 64 chip pairs of the interval and covers ``LANES``
consecutive logical codes. Each lane accumulates one code over two chips per
cycle. The despread value of logical code q is

.. code-block:: none

   X[q] = sum over n = 0..127 of b(p, n) * y[n],   p = (q + h) mod 128

in 23-bit I and Q, exactly. The passes of an interval cover the codes from 0
upward, ``ceil(128 / LANES)`` of them, and the last may be partly empty.
A partition finishes an interval of its four channels in
256 x ``ceil(128 / LANES)`` cycles when no write, no configuration access and
no back-pressure intervenes, as long as the tracker keeps pace with the
passes (see Code tracker). That is 2,816 cycles at the 12 lanes that the
partition is built with.

``LANES`` is the value of 12 to 43 that brings the block nearest to about
133,000 cells as placed, since more lanes only add cells. At 12 lanes the
block holds about 244,000 cells as routed (56,700 a partition and 16,800 at
the top, fill aside), so the planned 29,000 cells a partition and 17,000 at
the top do not hold for this design, and 12 is the value.

The read pipeline has the stages below. A read and its chips travel with a
valid bit, so a read that yields a cycle still reaches the lanes exactly four
cycles after its address.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - read address register drives the pair's address pins
   * - 1
     - the macro samples the address, data out about 6.5 ns later at the slow corner
   * - 2
     - read data registers, 2 x 32 bits for each pair, beside its data pins
   * - 3
     - pair select, sum and difference of the two chips per rail, code-bit window
   * - 4
     - lane accumulators, 2 x 23 bits

A lane adds plus or minus the sum or the difference, as its two code bits
choose, so its loop is one mux, one conditional negation and one adder. The
code bits of the lanes for one chip pair are a window of ``LANES`` + 1
adjacent bits of the 127-bit base ring, which rotates two places per cycle.
Lanes that follow physical code 0 in a pass take window bits (j-1, j) in
place of (j, j+1). That select is set once per pass and registered at stage
3. Code 0 and chip 127 are forced to +1.

At the end of a pass each lane moves its sums into a hold register, and the
tracker drains the hold registers in code order. The read side issues the
last chip-pair address of a pass only when the hold registers are free, so
back-pressure from ``res_ready`` pauses the pass and never overwrites a
result.

Code tracker
------------

The tracker keeps a complex coefficient g of 16-bit I and Q (16384 stands
for 1.0) for each logical code of each channel, 512 in ``trk`` at address
``{channel[1:0], code[6:0]}``. For each code of a despread interval it
computes

.. code-block:: none

   g    = TRK_INIT                  in the first interval of a frame (interval 0)
   g    = coefficient in trk        otherwise
   v    = sat24((X * g) >>> 14), each part
   sym  = sat13(v >>> OUT_SHIFT), each part
   d    = ±TRK_AMP ± j TRK_AMP, signs of re(v) and im(v), + for 0
   e    = d - v
   g'   = sat16(g + ((e * conj(X)) >>> TRK_STEP)), each part

and writes g' back to ``trk``. The symbol goes to the result stream.

The tracker takes a new code every four cycles, and a code passes three
stages of four cycles each. One multiplier forms the four products of
``X * g`` and a second one the four products of ``e * conj(X)``, one product
per cycle, so each multiplier serves one code at a time. The coefficient is
read in the first cycle of a code and g' is written back in the twelfth, so
``trk`` is busy in two cycles of every four. The despread value of a code is
taken from the hold registers in its second cycle, and the hold registers are
released in the cycle after that of the last code of the pass. In interval 0 a
code takes ``TRK_INIT`` in its second cycle, in place of the coefficient read,
and that one value gives both parts of its symbol and its g'.

A pass of ``LANES`` codes is released about 4 x ``LANES`` + 2 cycles after
its hold entry appears, while the read side needs the hold registers again 60
cycles after that. The tracker therefore keeps pace with a 64-cycle pass up
to 14 lanes. With more lanes the tracker sets the pace, at about
4 x ``LANES`` + 8 cycles a pass, and an interval of the four channels still
takes no more than about 2,400 cycles. A configuration access to ``trk``
takes the port first, and the tracker waits.

Results
-------

For each interval, the partition sends the symbols of codes 0 to 127 in
order and then a marker (see :doc:`interface`). A skipped interval gives only
its marker. The tracker's results and markers leave through ``res_``, which
the top may stall. The partition also gives the top a one-cycle pulse on
``chip_arrived`` for each chip of an enabled, aligned channel that leaves its
front-end crossing, so that the top's hold time-out can tell a channel whose
frame is running from a quiet one.

Top
---

The MAC link crosses into ``clk_core`` in one crossing FIFO each way. The
``clk_mac`` half of each direction keeps the remaining length of the packet
in progress, so that packet boundaries survive a reset of either side. The
parser takes one packet at a time. A configuration write or read goes to its
partition over the ``cfg_`` bus, with one request outstanding, or to the top
registers, and a read is answered with a read-back on ``mac_out``.

A grant is checked, stands aside while its list or its modem's slot is in
use (see :doc:`interface`), and is written into the code-state table. The table has a 64-bit entry for each
of 512 modems, bits 31:0 in ``cs0`` (the slot of parity 0) and bits 63:32 in
``cs1`` (parity 1), at the modem's address. A slot holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:27
     - global channel
   * - 26:20
     - first code
   * - 19:13
     - last code
   * - 12
     - has a next modem
   * - 11:3
     - next modem
   * - 2:0
     - frame bits 3:1 of the grant

For each of the 32 lists (16 channels, two parities) the top keeps in
registers whether it is in use, its frame number, its head and tail modem
and its last code. A grant that starts a list sets the head. A grant that
joins a list writes its own slot and then sets the link of the tail's slot,
using the macro's bit mask.

A grant that must wait goes into a store of 32 entries that the channels
share. Each channel's entries form a queue, kept as a head and a tail entry
for the channel and a link in each entry, so the grants of one channel keep
the order sent while other channels pass them. An entry is taken from the
lowest free one. A grant of the parser whose channel already has entries
joins its queue without reading the table.

The reassembler takes results from the four partitions. It keeps one list
cursor for each partition. At the first result of an interval it looks up
the list of that channel and the parity of the result's frame. The list is
used only if it is in use for that frame number. The lookup waits while that
list still belongs to an earlier frame, which the result itself releases,
and while the list settles. The table reports a list as settling from its
release until a grant aside of its channel, picked after the release, has
had to wait again, or until the channel has no grant aside or in flight.
The channels with grants aside take turns, so the wait lasts at most one
round of them. The cursor reads the
head's slot, and reads the next modem's slot as soon as a result enters a
modem, so the table read is hidden behind that modem's codes. A result whose
code lies in the current modem's range gives a symbol word. The
reassembler merges the four streams word by word on ``dm_``, keeping code
order within each modem. Because each partition can give one result every
four cycles, the merged stream can reach the 0.64 words per cycle that full
load needs.

When the marker of the last interval of a frame leaves the reassembler, the
list of that channel and parity is released.

Throughput figure
-----------------

The bench measures, for each partition and each interval of its four
channels, the core cycles from the first to the last symbol word of that
interval on ``dm_``. The figure ``interval_cycles`` is the largest over the
sustained workload, and must not exceed 3,200.

Latency rules
-------------

.. list-table::
   :header-rows: 1

   * - array
     - macros
     - read latency
   * - chip buffer, pair 0
     - ``cb0``, ``cb1``
     - data registered at the edge after the address edge, 1 cycle
   * - chip buffer, pair 1
     - ``cb2``, ``cb3``
     - 1 cycle
   * - code tracking
     - ``trk``
     - 1 cycle
   * - code-state table
     - ``cs0``, ``cs1``
     - 1 cycle

Depth, addressing and read latency of every array are those of the earlier
plan's 512x64 arrays. From a chip-buffer read address to its chips in every
lane's accumulator takes exactly 4 cycles, and the lane accumulate is a
one-cycle loop.

Appendix: ECO rehearsal changes
-------------------------------

Release 1.2 must show that a fault found after tape-out can be fixed by a
metal-only ECO, which rewires spare cells and adds, removes or moves no cell.
The three changes below stand only for that rehearsal. They are not part of
the released function, and nothing else in this specification or in
:doc:`interface` changes with them. The patched design is the release with
all three applied together.

.. list-table::
   :header-rows: 1

   * - change
     - level
     - register whose next state changes
     - spare cells
   * - revision
     - top
     - ``u_parser.read_data[0]``, when ``ID`` is read
     - the revision tie cells
   * - skipped frame end
     - partition
     - ``u_tracker.s1_skipped`` in each partition
     - gates and one flip-flop
   * - time-out as grant error
     - top
     - ``u_code_table.grant_error_event``
     - gates

Revision
~~~~~~~~

The revision field of ``ID`` advances from 2 to 3, so ``ID`` reads
0x0D5B0103. Only the wiring of the revision tie cells changes, and the
parser's read-data register takes bit 0 at 1 when ``ID`` is read.

Skipped frame end
~~~~~~~~~~~~~~~~~

In the release, ``INTERVALS`` counts only the intervals that were despread,
and a skipped interval counts in ``SKIPS`` alone. When the last interval of a
frame is skipped, its marker still closes the frame and releases the list at
the top, but the channel's ``INTERVALS`` shows no end for that frame. A
scheduler that counts frames from ``INTERVALS`` therefore loses one frame for
every frame whose last interval is skipped.

After the change, the marker of a skipped interval whose last-interval bit
is set (it ends a frame) is sent on ``res_`` with the skipped bit (bit 49)
at 0, and it advances ``INTERVALS`` of its channel by one, in the cycle in
which the marker of a despread interval would advance it. Its count in
``SKIPS`` is unchanged. The marker of a skipped interval that does not end a
frame keeps the skipped bit and does not count in ``INTERVALS``. An interval
that gives no marker (its ``fe_first`` dropped at the equalizer input, or a
refused interval whose marker is lost) counts nowhere, as before. Results,
list releases and every other counter are unchanged.

The tracker's second-stage skipped bit, ``u_tracker.s1_skipped``, takes the
new next state. A new flip-flop, ``u_tracker.eco_frame_end``, holds the
last-interval bit of the item in the tracker's first stage.

Time-out as grant error
~~~~~~~~~~~~~~~~~~~~~~~

In the release, a hold time-out advances ``HOLD_TIMEOUTS`` only. The grant
that the time-out lets through was held past the start of its frame, so it
takes effect from an interval that is not specified, yet ``GRANT_ERRORS``,
which the scheduler reads to find grants that were not taken as sent, does
not show it.

After the change, every hold time-out also advances ``GRANT_ERRORS`` by one,
one core cycle after it advances ``HOLD_TIMEOUTS``. A time-out never falls in
the cycle in which a grant is dropped for its code range, so each of them
adds exactly one. ``GRANT_ERRORS`` therefore counts the grants dropped for
their code range plus the hold time-outs. The clear rule of the counters is
unchanged.

The event register of ``GRANT_ERRORS``, ``u_code_table.grant_error_event``,
takes the new next state.
