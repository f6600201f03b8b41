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

What is left
------------

The routed spread still misses 0.15 ns. On the extracted layout the middle
98% of registers lie within 0.128 ns (1.590 to 1.718 ns). The late end
(1.778 ns) is ``u_eq1.g_entry`` registers behind clock gates, spread from
x = 170 to 910 um and driven by leaf inverters down to ``sg13g2_inv_1``; the
early end (1.578 ns) is ``u_writer`` registers at the east edge. Bounding the
leaf clusters' span (``set_cts_config -sink_clustering_max_diameter``) is
the next step and was not tried here. The item stays listed with 0.199 ns.
