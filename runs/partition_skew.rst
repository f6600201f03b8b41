Partition clock skew
====================

The spread of ``clk_core``'s register clock arrivals in the partition was
0.309 ns at the slow corner on the routed layout, against the bound of
0.15 ns. At the tree stage it was already 0.310 ns (1.646 to 1.956 ns), while
the tree builder had reported its own tree 131 ps apart before the macro taps.

Cause
-----

Arrivals of all 10,030 registers were read from the tree stage's database and
grouped by level, clock gate, place and driving net. The early end was a
gated counter (1.635 ns), the late end about 240 registers of ``u_read`` near
``cb1`` (1.94 ns). Their path passed ``clkbuf_5_11_0_clk_core``, an
``sg13g2_buf_1`` whose net also carried ``u_read.u_cb1.u_macro/A_CLK``:

::

   clkbuf_5_11_0_clk_core/X (sg13g2_buf_1)   0.229 ns   (a sibling stage, 0.152 ns)

The macro taps hang each memory clock pin on an early tree net, and the wire
to the macro, up to 600 um, loaded that net, so every register below it came
up to 0.1 ns late. ``cb0`` and ``cb2`` sat on a shared upper net in the same
way.

Fix
---

Each macro clock pin is now driven by a buffer of its own
(``macro_clock_buffer``, ``sg13g2_buf_4``) that stands beside the tap net's
driver and carries the long wire. The tap search measures the buffer's stage
on a first try and then ranks the nets by the arrival that the pin needs.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - before
     - after
   * - register spread at the tree stage
     - 0.310 ns
     - 0.135 ns
   * - register spread, routed (layout figures)
     - 0.309 ns
     - 0.199 ns
   * - register spread, fast corner, routed
     -
     - 0.124 ns
   * - macro leads
     - 0.50 to 0.57 ns
     - 0.41 to 0.52 ns (bound 0.4 to 0.6)
   * - routed setup and hold slack
     -
     - +0.601 ns, +0.074 ns

Reworked RTL
------------

On the reworked RTL with the derived outline the spread came back: 0.365 ns
slow and 0.294 ns fast at 62% utilization, 0.266 and 0.195 ns at 57% once
the rail via stacks were narrowed. The register arrivals of that last layout
were read from the extracted database and grouped by driving net. The early
end was the gated tap-correlation registers of ``u_eq`` channel 1 in the
south-west corner (1.558 ns), the late end the writer and read sequencer
registers just below ``cb3``'s foot (1.824 ns), each group under one branch.
The tree builder had built the tree to 127.6 ps and warned that routing may
add 116.6 ps:

::

   [WARNING CTS-0912] The tree of clk_core has a skew of 127.6 ps, and routing may add 116.6 ps. That passes -max_skew.

The tree's own skew took nearly all of the 0.15 ns, so what routing added
went over it. A run with ``-useful_skew 0`` alone gave the same tree. With
the tree built to 0.10 ns and no skew on purpose the tree came out at
88.3 ps, and the routed spread at 0.144 ns slow and 0.108 ns fast, setup
+0.183 ns and hold +0.073 ns after routed repair.

.. list-table::
   :header-rows: 1

   * - figure
     - tree to 0.15 ns
     - tree to 0.10 ns, no skew on purpose
   * - tree builder's skew
     - 127.6 ps
     - 88.3 ps
   * - register spread, routed, slow
     - 0.266 ns
     - 0.144 ns
   * - register spread, routed, fast
     - 0.195 ns
     - 0.108 ns
   * - routed setup, hold
     - +0.263, +0.037 ns
     - +0.183, +0.073 ns

The pending item for the slow-corner spread is removed. The closure build's
figures are in its own record.
