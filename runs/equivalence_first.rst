Equivalence of both levels, first runs
======================================

Run: ``make equiv-partition equiv-top`` and ``make equiv-case`` on the RTL and
the routed netlists of commit ``b003a42``, 4 threads. Each level is proved in
two jobs, the RTL against the synthesized netlist and that netlist against the
last layout netlist (``tools/README.rst`` gives the settings and the messages).

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - RTL against ``synth.v``
     - ``synth.v`` against the netlist
     - wall
     - peak memory
   * - partition
     - ``final.v``
     - pass, 1,320 points, 36 s
     - pass, 32,118 points, 6 s
     - 44 s
     - 1.5 GB
   * - partition
     - ``stitch.v``, ``cts.v``, ``groute.v``, ``route.v``
     - pass, 31 to 32 s
     - pass, 2 to 6 s
     - 34 to 40 s
     - 1.5 GB
   * - top
     - ``final.v``
     - pass, 952 points, 4 s
     - pass, 10,273 points, 1 s
     - 7 s
     - 0.4 GB
   * - top, bad case
     - ``synth.v`` with one nand made a nor
     - differs, 21 s
     - not run
     - 22 s
     - 0.4 GB
   * - partition, bad case
     - ``final.v`` with one nand made a nor
     - pass, 34 s
     - differs, 38 s
     - 75 s
     - 1.5 GB

No point was left open in any job. The points are the outputs (87 at each
level, the scan outputs left out), the pins of the macros and partitions, and
the register inputs.

A single job from the RTL straight to the partition's ``final.v`` gave no
answer after 633 s and 2.3 GB. It matched none of the registers and left 91
points of the tracker's products undecided. The synthesis stages that guide
the proof lead to the synthesized netlist, not to a layout that has buffered
and renamed its nets, so the check was split in two. The two jobs take 44 s
together.

Not checked: scan shifting and the scan outputs, glitches on clocks and
resets, and the crossings between clocks. The netlists before stitching
(``scan.v``, ``place.v``) are refused for their open scan inputs, so the top
could not be proved on a placed netlist before it had chains.
