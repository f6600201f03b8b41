Attempts at the 7 mm2 die
=========================

The requirements allow a die of 7 mm2. The first full pass gave 10.9 mm2,
with 1.174 mm2 of cells with scan in each partition against the 0.59 mm2
that a 7 mm2 die at 2:1 leaves it (see the floorplan chapter of the
documents, section Area budget). Three different attempts were made, each in
the specification before the RTL or the scripts, and each taken through
synthesis and layout. Cell areas are from synthesis with the hierarchy kept
and every flip-flop counted as its scan flop (``tools/breakdown.py``).

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - partition cells with scan
     - die
     - record
   * - none (first pass)
     -
     - 1.174 mm2
     - 10.91 mm2
     - Area by unit
   * - 1, shared datapaths
     - one equalizer datapath for the four channels of a partition, a writer
       with one chip pair a channel, a tracker with one multiplier a product
     - 0.952 mm2 (-19%)
     - 10.04 mm2
     - Area by unit, section Rework for area
   * - 2, narrower words
     - tap correlations and despread sum rounded by 4 bits, as the
       word-width study allows at 0.047 dB
     - 0.876 mm2 (-8%)
     - 9.65 mm2 with attempt 3
     - Area by unit, section Narrower equalizer words; Word widths of the
       equalizer
   * - 3, derived outline
     - outline, macro places and pin spans derived from the netlist at the
       planned 62% starting utilization
     - unchanged
     - 9.44 mm2 at 62% on the RTL of attempt 1, which failed global
       routing; 9.65 mm2 at 57% on the RTL of attempt 2
     - Derived floorplan

What limits the die
-------------------

Attempt 1 took out the four equalizers' copies of the datapath and the
writer's and tracker's duplicated storage. Attempt 2 took the only words
that the model showed to be wider than the adaptation needs. What is left
is mostly specified state: each channel keeps 880 flip-flops of equalizer
state (taps, delay line, tap correlations, despread sum and its queue), 0.26
mm2 a partition with scan, and the read side's twelve lane accumulators with
their hold copies, the writer's slot information and the configuration
registers take most of the rest.

Attempt 3 shows that the floorplan cannot close the gap either. At the
planned 62% the partition's lower macros left 297 tracks of global-route
overflow, a setup miss at global route and a routed utilization over 70%.
Even at full utilization, the partition's 0.869 mm2 of cells with scan and
its five macros with halos (0.461 mm2) need 1.33 mm2, and four such
partitions with the strip and channels give a die of about 6.9 mm2, so no
workable utilization reaches 7 mm2 with today's cells.

The best result, 9.65 mm2 (4,541.28 x 2,124.36 um, 2.14:1), stands in
``signoff/pending`` under the top's goal ``die_area_um2``. A fourth attempt
would have to move per-channel state out of flip-flops, for example the tap
correlations and delay lines into the memories; that changes the memory
plan and was not tried.
