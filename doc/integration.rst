Integration notes
=================

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - ``dsb_partition``
     - ``dsb_top``
   * - layout
     - GDS
     - GDS, with the four partitions merged in
   * - abstract
     - LEF
     - LEF
   * - timing
     - Liberty at the slow, typical and fast corners, each written in a session of its own
     - Liberty at the same corners
   * - netlist
     - Verilog
     - Verilog, with the partitions as instances
   * - parasitics
     - SPEF at the slow (max RC) and fast (min RC) corners
     - SPEF at the same corners
   * - constraints
     - SDC for modes func and shift
     - SDC for modes func and shift

None of these views is committed. The pin order that the flow placed is in
``doc/dsb_top_pins.txt``.

Power
-----

The block has one supply pair, VDD and VSS, on TopMetal1 straps. TopMetal2
is left free for the chip's grid, which joins the straps from above. The
static drop inside the block is held to 1.5% per rail at the top and 1.5% in
each partition, so the chip may spend the rest of its budget above TopMetal1.

Clocks and resets
-----------------

The three clocks are asynchronous in functional mode and need no phase
relation. In shift mode all three clock ports must be driven in phase at
25 MHz. Each reset may be asserted at any time and must be held low for at
least 200 ns. The block synchronizes every release itself, so the chip needs
no reset sequencing. ``test_mode`` must be 0 in functional use.

Bring-up
--------

After ``rst_core_n``, the MAC writes each channel's configuration (equalizer
reference code, step, amplitude, frame length, hop step) and the tracker's
registers, then enables the channel and writes ``ALIGN`` with the hop offset,
frame and interval of the next interval to arrive. The channel gives results
from that interval on. After ``rst_fe_n`` alone only the alignment (and, for
exact equalizer state, the taps) must be written again.
