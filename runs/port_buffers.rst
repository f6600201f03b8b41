Port buffers
============

Sign-off's electrical check wants a buffer of a port's own between every
switching port and its logic. The last whole runs missed it at both levels:
the partition's ``scan_in[0]`` met the first flop of chain 0 directly, and at
the top ``mac_out_ready`` and eight scan inputs into the partitions
(``scan_in[8]`` to ``scan_in[15]``) had no buffer.

Causes
------

``scan_in[0]`` had its buffer from scan stitching, and the timing repair of
the clock tree stage removed it, since nothing kept it. The top's scan inputs
into the partitions are under case analysis in the functional SDC, and
``buffer_ports`` leaves such inputs out. ``scan_in[0]`` to ``scan_in[7]``
passed only because hold repair had put delay cells on them.

``mac_out_ready`` did get a buffer (``input147``) from ``buffer_ports``. The
placement step was run again with the net printed after each command, and the
buffer was gone after ``global_placement``, whose timing-driven repair
(GPL-0107, +10% area) took it out:

::

   after buffer_ports: mac_out_ready loads {input147 sg13g2_buf_1}
   after global_placement: mac_out_ready loads {_09931_ sg13g2_nand2b_1}

The same run without the fenced west region kept the buffer, so which buffer
the repair takes depends on the placement.

Fix
---

Placement puts a buffer on every input that ``buffer_ports`` left without
one, clocks aside, and marks every port buffer dont_touch before global
placement. The stitched scan-port buffers are dont_touch from their creation.
The partition got 2 new buffers (``scan_en``, ``test_mode``) and the top 18
(``scan_en``, ``test_mode`` and ``scan_in[0]`` to ``scan_in[15]``).

Result
------

On both final databases every signal port now has exactly one cell of its own
behind it, a buffer or a hold delay cell, besides antenna diodes. Sign-off on
the new partition (``--only placement,slack,electrical,clocks``) passes
``port_buffers``, so its pending row is removed:

::

   PASS  placement    3 of 3 items passed, 33 s
   FAIL  electrical   17 of 20 items passed, 431 s
     fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer9963/A 2.53 ns (at most 2.507)
     fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   PASS  slack        36 of 36 items passed, 432 s

The slew miss is new on this layout. It is on net ``_015522_``, which a
``sg13g2_nand2_1`` drives to five loads, not on a port, and it is listed
until it is read. The top's sign-off was not run, so its ``port_buffers`` row
stays.

.. list-table::
   :header-rows: 1

   * - level
     - ports without a buffer, before
     - after (own count on the final database)
   * - partition
     - 1 (``scan_in[0]``)
     - 0
   * - top
     - 9
     - 0
