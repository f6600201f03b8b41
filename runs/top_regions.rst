Top regions
===========

Release 1.2 fenced only the front-end slices. Its placer took the MAC link
up to 2.1 mm west of its pins, and 32 of the 867 named cells of the MAC link,
the parser and the ``dm_`` registers stood in their east region (1,040 of
2,074 in the centre), by ``scripts/check_floorplan.tcl`` on release 1.2's
``place.def``. These runs fence every unit of the strip in its region. Each
was built from the kept-module netlist of ``80b2933`` (11,931 cells against
11,649 flat) with the placer's default seed, and judged at global route. The
partition is the same in every run, byte for byte release 1.2's routed
layout, and routes without overflow.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - outcome at the tree and global route
   * - 1
     - west as before; centre 0.30 to 1 across over the memories, 0.45 up;
       east 0.505 to 0.79, below 0.45; fences in place through the tree
     - clk_core's tree skew 840 ps (release 1.2: 74), clk_mac 219 ps (29);
       the tree stage stopped: no register within 150 um of ``cs0``'s clock
       pin
   * - 2
     - as 1, the fences lifted while the tree and repairs add cells
     - skew 76 ps; setup +0.287 ns, from ``cs1`` to ``read_slot[40]``
       (6.83 ns of the memory's own), the 64 read registers spread from 1,909
       to 4,121 um; overflow 43 tracks, tightest window 106% at (3283, 245) um
   * - 3
     - centre 0.30 to 0.79; the read registers and memory ties in a region
       of their own over the memories
     - setup +0.783 ns; overflow 4, in the gcell row that straddles
       ``u_part1``'s foot; tightest 107% at (2174, 245) um
   * - A
     - as 3, the centre stopping at 0.95 (``3bb5d3a``)
     - setup +0.713 ns; overflow 14; tightest 110% at (2549, 245) um
   * - B
     - as A, the bands meeting at 0.40 (``d951341``, the release)
     - setup +0.747 ns; overflow 2; tightest 100% at (2160, 86) um
   * - C
     - as B, the centre up to the halos
     - setup +0.467 ns; overflow 12; tightest 109% at (2131, 158) um

The tree builder puts its buffers only where the rows are open, so with the
fences in place it took the clock buffers of fenced registers out of their
regions (run 1). The flow now lifts the fences while the tree, scan stitching
and the repairs add cells, draws them again before legalization, and lets
each new cell join the fence that it stands in. The memories' read path
needs its registers within reach of the memories, which a region over the
memories gives (run 3). Between the bands, more height for the centre (B
against A) took overflow from 14 to 2; letting the centre up to the halos
again (C) put it back to 12, so the release keeps B.

Seeds
-----

Settings B, global route. Seeds 2 and 3 built both levels with
``PLACE_SEED`` set, each in a folder of its own.

.. list-table::
   :header-rows: 1

   * - seed
     - partition overflow
     - top overflow
     - top setup at global route
     - top's tightest window
   * - default
     - 0
     - 2 (Metal5)
     - +0.747 ns
     - 100% at (2160, 86) um
   * - 2
     - 0
     - 0
     - +0.575 ns
     - 97% at (2203, 86) um
   * - 3
     - 0
     - 0
     - +0.674 ns
     - 99% at (2074, 115) um

On the default seed the two tracks stand on two gcell edges of Metal5 at
(2167, 310) and (2261, 310) um, in the row that straddles ``u_part1``'s foot,
where its abstract leaves 8 tracks. The nets there run along that row to
``u_part0``'s configuration and front-end pins and to ``u_part1``'s
configuration response. Release 1.2's repair report named the first edge
too (capacity 8, usage 9). After the repair the router reports both edges
still one track over the adjusted capacity, with free tracks left, and
detailed routing ended with no violation. A scratch global route of the
same tree database with Metal5's adjustment at 0.05 in place of 0.1 left
one track on the first edge, so the adjustment was kept. The default seed's
overflow is listed as open.

Routed, default seed
--------------------

``make gds-top`` on settings B: setup +0.903 ns and hold +0.095 ns after
routing, by the flow's own timing, 0 router violations, 18,004 cells fill
aside (17,697 in release 1.2). Sign-off's layout checks
(``make signoff-layout-top``) passed: setup +0.917 ns, hold +0.115 ns, wire
length 2.065 m. ``make equiv-top`` found the final netlist equal to the RTL.
