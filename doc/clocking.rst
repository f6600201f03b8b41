Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode func
     - mode shift
     - logic
   * - ``clk_core``
     - 128 MHz, 7.8125 ns
     - 25 MHz, 40 ns
     - equalizer, chip buffers, lanes, tracker, all top logic
   * - ``clk_fe``
     - 102.4 MHz, 9.765625 ns
     - 25 MHz, 40 ns
     - front-end slices at the top, write side of each partition's front-end crossing
   * - ``clk_mac``
     - 50 MHz, 20 ns
     - 25 MHz, 40 ns
     - MAC link up to its two crossings

The three functional clocks are asynchronous to one another. In shift mode
the tester drives all three clock ports in phase at 25 MHz, so the shift
constraints time them as one synchronous group, and a scan chain may change
clock through a lockup latch. Setup uncertainty is 3% of each period
(0.234, 0.293 and 0.6 ns in func, 1.2 ns in shift) and hold uncertainty is
50 ps.

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% on-chip variation on cells and nets, early and late.

Clock gates
-----------

Every clock gate is ``sg13g2_slgcp_1`` behind one wrapper, with its test
enable on ``scan_en``. Gates stop the lanes between passes, the equalizer
taps between updates, the tracker while it is idle, and the configuration
registers between writes.

Macro clocks
------------

The read from a chip-buffer macro binds the core clock. Clock to data out is
6.45 ns at the slow corner, 6.77 ns with 5% derate, against 7.58 ns after
uncertainty, which leaves about 0.8 ns for wire and the read data register's
setup. The macros also need up to 0.92 ns of hold on their inputs at the slow
corner and 0.36 ns at the fast one. Every macro clock pin is therefore taken
from an earlier point of the tree, about 0.4 to 0.6 ns ahead of the
registers around it, which adds that much to the read path's setup margin and
covers most of the input hold. The read data registers sit beside the data
pins and feed only stage 3.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - scheme
   * - front-end FIFO, one per partition
     - ``clk_fe``
     - ``clk_core``
     - Gray-coded pointers through two-stage synchronizers, words held in registers until read
   * - MAC receive FIFO
     - ``clk_mac``
     - ``clk_core``
     - as above
   * - MAC transmit FIFO
     - ``clk_core``
     - ``clk_mac``
     - as above
   * - reset of each domain into the other side of each FIFO
     - any
     - any
     - assertion and release through a two-stage synchronizer in the receiving domain

Every crossing and every asynchronous input is bounded by a maximum delay
of one core period, 7.8125 ns, measured without clock latency, and has no
hold check.

Resets
------

Each domain has an active-low reset. It is asserted asynchronously only in
its own domain, and released there through a two-stage synchronizer. Every
other domain that it clears samples it like data through a two-stage
synchronizer of its own, so there it is asserted and released only at that
domain's clock edges, two or three cycles after the pin changes. Each side of
a crossing therefore has one reset, built in its own domain from its own
reset and the other side's. The MAC link builds one such reset for each side
and feeds both FIFOs and the parser from it, so that they enter and leave
reset together. A partition receives the raw resets and synchronizes them
itself. In ``test_mode`` each synchronizer is bypassed by its own domain's
reset, so scan controls every reset and no reset reaches another domain. What
each reset clears, and its minimum length of 200 ns, are given in
:doc:`interface`.

A FIFO's write pointer must never change under a running read side, so the
write side clears it synchronously, and only while it sees the read side in
reset. The read side's reset clears its pointer and its alive flag, the flag
reaches the write side through a synchronizer that the write side's reset
does not clear, and the write side clears its pointer at the next edge. The
read side keeps ``rd_valid`` low until its alive flag is set, and the write
side keeps ``wr_ready`` low until both alive flags are set.

The read side must stay in reset until that round trip is over. Take a write
side reset of length L asserted at time 0, with read and write clock periods
Tr and Tw. The read side is in reset by 3 Tr, the flag is low at the write side
by 3 Tr + 3 Tw, and the pointer is cleared by 3 Tr + 4 Tw. The read side
leaves reset no earlier than L + Tr and first samples the write pointer at
L + 2 Tr. Hence L must exceed Tr + 4 Tw. A reset of the read side's own domain
gives the weaker bound L + 2 Tr > 4 Tw.

.. list-table::
   :header-rows: 1

   * - FIFO
     - write clock
     - read clock
     - Tr + 4 Tw
   * - MAC receive
     - ``clk_mac``
     - ``clk_core``
     - 87.8 ns
   * - MAC transmit
     - ``clk_core``
     - ``clk_mac``
     - 51.3 ns
   * - front end
     - ``clk_fe``
     - ``clk_core``
     - 46.9 ns

The longest, 87.8 ns, is within the 200 ns minimum length of every reset.

Modes and scan
--------------

In mode func, ``scan_en``, ``scan_in`` and ``test_mode`` are held low, so
the resets pass their synchronizers. In mode shift, ``test_mode`` and
``scan_en`` are held high and the resets inactive, and all clocks run in
phase at 40 ns. The kit's scan flops keep the hold checks of their data
inputs whatever ``scan_en`` holds, so in shift mode hold is not checked on
paths that start at one functional clock's registers and end at another
clock. At the top, the scan inputs keep their checks whatever ``scan_en``
holds, so in func mode the lockup latches' paths are bounded by one core
period, like the crossings, and have no hold check.

Each partition has four scan chains and the top four more (16 to 19), with
top chain 4N + k being chain k of ``u_partN``. The flow stitches them after
placement in bands across the core, one clock after the other, and puts a
lockup latch (``sg13g2_dllrq_1``, open while the earlier clock is low) where a
chain changes clock. No clock's last flop in a chain is a synchronizer's
first stage. ``scan_en`` drives one cell at each level, behind which repair
builds a buffer tree.

The flow itself times mode func with ``scan_en`` and ``scan_in`` free, so
that shift paths get hold repair, and with the lockup latches' paths false.
At the top the scan inputs' hold is repaired with 0.3 ns in hand
(``scan_hold_reserve``), since the block's mean clock arrival, from which a
tester's scan inputs count, takes in the partitions' registers, which stand
about 0.2 ns ahead of the top's at the fast corner, and the top's own timing
sees only its own registers.

Port budgets
------------

The top's input and output delays count from the mean clock arrival at the
registers behind the ports.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside the block
   * - ``fe*``
     - ``clk_fe``
     - 4.4 ns
     - 9.77 - 4.4 - 0.29 = 5.07 ns to one register slice behind the pins
   * - ``dm_*``
     - ``clk_core``
     - 3.1 ns
     - 7.81 - 3.1 - 0.23 = 4.48 ns, registers beside the pins
   * - ``mac_*``
     - ``clk_mac``
     - 11 ns
     - 20 - 11 - 0.6 = 8.4 ns
   * - ``scan_*`` (shift)
     - all
     - 25% of 40 ns
     - 28.8 ns

The partition's own ports are budgeted from the paths that the top gives
them. The external delay below is the part of the period spent outside the
partition, a register's clock to output of about 0.45 ns at the slow corner
plus the repeated wire across the strip, with margin.

.. list-table::
   :header-rows: 1

   * - partition ports
     - clock
     - outside path
     - external delay
     - left inside the partition
   * - ``fe_*``
     - ``clk_fe``
     - front-end slice at the top, then about 1.7 mm of strip wire (1.0 ns)
     - 5.0 ns
     - 9.77 - 5.0 - 0.29 = 4.48 ns
   * - ``cfg_*``, ``res_*``, ``chip_arrived``
     - ``clk_core``
     - top register at the strip's centre, then up to 2.0 mm of wire (1.0 ns)
     - 3.0 ns
     - 7.81 - 3.0 - 0.23 = 4.58 ns
