Both levels to GDS, final build
===============================

Run: ``make BUILD=build/b3 gds-partition abstract-partition gds-top`` from an
empty build folder. The partition was built by the flow of commit
``be1fa49`` and the top by that of ``78d1a54``, whose changes after
``be1fa49`` touch only the top's constraints; 4 threads, 8 for detailed
routing. About 10 minutes for the partition and 5 for the top. Setup at the
slow corner, hold at the fast one, both on extracted wires.

Changes after the first pass
----------------------------

The whole sign-off of the first partition and the project's own checks asked
for these, none of them in the RTL:

- Every port got a buffer of its own (``buffer_ports`` before placement, and
  one for each scan port when the chains are stitched), since sign-off found
  68 ports meeting logic directly.
- The channels between partitions were 40.32 um, over the 40 um that the
  requirements allow. The partition grew by 0.48 um to 1,100.64 um, which
  keeps the pitch of 1,140.48 um and leaves 39.84 um.
- Functional mode holds ``test_mode`` low, so the resets pass their
  synchronizers; sign-off had found 21,203 crossings from the raw resets
  through the test bypass.
- The shift mode holds ``scan_en`` high and the resets inactive. The kit's
  scan flops keep their data inputs' hold checks whatever ``scan_en`` holds,
  so data that crosses between the functional clocks failed hold by up to
  0.94 ns in shift mode. Hold on data and clock-gate inputs between the
  functional clocks is false in that mode, with its reason in the SDC.
- The top bounds the lockup latches' paths by one core period in functional
  mode: the scan flops' scan inputs keep their checks whatever ``scan_en``
  holds, and flat timing showed the ``clk_mac`` lockup latch missing a
  ``clk_fe`` flop by 1.08 ns.
- The flow times ``scan_in`` against the core clock, so that the first flop
  of each chain gets hold repair (flat timing had shown -7 ps).
- Repair on global routes keeps 20% of each slew and capacitance limit in
  hand: sign-off reads the wires' capacitance 12% above the extraction rules,
  and six pins had gone over their slew limit.
- New cells and nets of the scan ports carry no brackets in their names,
  since the escaped names did not match between the DEF and the SPEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS
     - hold WNS
     - overflow after global route (tracks over the adjusted capacity)
     - router violations
     - cells without fill
   * - partition
     - +0.636 ns
     - +0.077 ns
     - 2 on 2 gcell edges, none over the raw capacity
     - 0, no antenna violation
     - 72,559 (1.241 mm2)
   * - top
     - +1.016 ns
     - +0.081 ns
     - 29 on 28 gcell edges, none over the raw capacity
     - 0, no antenna violation
     - 15,310 (0.311 mm2)

The routed repair found nothing to mend at either level. The block holds
305,546 cells. At placement the partition was 65.0% full by the floorplan
check's measure.

Own checks on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, ``make netlist-checks-partition``, ``-top``
     - all 20 chains return their pattern after their length (2,566 and 2,567
       flops in the partitions, 776 and 777 at the top)
   * - reset state
     - no control output unknown after reset at either level
   * - flat timing, ``make flat-timing-partition``, ``-top``
     - pass in both modes at three corners; func setup +0.636 ns, hold
       +0.064 ns at the fast corner; shift hold +0.064 ns
   * - layout figures
     - top pass; partition open on one listed miss: ``clk_core`` registers
       spread by 0.309 ns at the slow corner against 0.15 ns
   * - equivalence, ``make equiv``
     - both ``final.v`` equal to the RTL in two jobs each, with ``scan_en``
       held low: partition 1,320 and 32,118 points, top 952 and 10,273, none
       different or open

RTL freeze
----------

Neither this build nor its sign-off runs called for a change of the RTL, so
the RTL is frozen at commit ``c000d03``. The outline that the partitions'
starting utilization gives is a die of 4,540.8 x 2,400.3 um (10.9 mm2,
1.89:1), with partitions of 1,100.64 x 2,105.46 um (see *Trial placement of
both levels*). It is over the 7 mm2 of the requirements, an open item. It
stands as a goal on ``die_area_um2`` in each level's sign-off configuration.

Not checked in this build: the partition's clock skew was not brought under
its bound; the top's overflow of 29 tracks lies on the columns of the
TopMetal1 straps.
