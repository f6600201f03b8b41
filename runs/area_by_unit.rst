Area by unit
============

Run: synthesis of both levels at the slow corner with every module kept
(``KEEP_HIERARCHY=1`` on the synthesis script, output in ``build/breakdown``),
on the RTL frozen at ``c000d03``, ``LANES`` = 12, summed by
``tools/breakdown.py``. The column "with scan" counts every flip-flop as the
scan flop that the scan stage puts in its place (63.5 um2 for the 49.0 um2
flop). Macros stand apart.

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flip-flops
     - area (um2)
     - with scan (um2)
     - share
   * - ``dsb_equalizer``
     - 4
     - 32,484
     - 5,260
     - 518,715
     - 602,787
     - 51.3%
   * - ``dsb_tracker``
     - 1
     - 12,099
     - 991
     - 155,102
     - 169,762
     - 14.5%
   * - ``dsb_read_side``
     - 1
     - 6,811
     - 1,683
     - 134,994
     - 159,547
     - 13.6%
   * - ``dsb_chip_writer``
     - 1
     - 6,857
     - 1,204
     - 108,769
     - 126,267
     - 10.8%
   * - ``dsb_part_config``
     - 1
     - 3,425
     - 739
     - 63,302
     - 75,654
     - 6.4%
   * - ``dsb_fe_input``
     - 1
     - 1,971
     - 385
     - 32,951
     - 38,539
     - 3.3%
   * - rest
     - 
     - 174
     - 4
     - 1,623
     - 1,682
     - 0.1%
   * - total
     - 
     - 63,821
     - 10,266
     - 1,015,456
     - 1,174,238
     - 

Flip-flops are 57% of the area with scan. The register groups that dominate
each unit:

- equalizer (1,315 each): tap-correlation ring 320, delay line 192, taps 256,
  input queue 96 of chips and 88 of interval information, and about 300 in
  the multiplier pipeline and accumulators. Half of its area is logic, most of
  it the 8:1 operand selects of taps and delay line.
- tracker (991): four item pipeline stages of 71 bits, result 51, correlation
  sums and products about 230, coefficient stages 128.
- read side (1,683): 12 lanes of 92 (accumulators and their hold copies of
  23 bits), macro read and write data 256, two lane groups of 71.
- writer (1,204): per channel 261 (slot information 132, pending and even
  chips 96), descriptor queue 160.
- configuration (739): event counters 192, pilots 128, alignment 84,
  amplitudes 64.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
     - with scan (um2)
     - share
   * - ``dsb_code_table``
     - 3,310
     - 1,302
     - 83,594
     - 102,492
     - 36.9%
   * - ``dsb_reassembler``
     - 4,371
     - 814
     - 71,789
     - 83,604
     - 30.1%
   * - ``dsb_mac_link``
     - 2,072
     - 503
     - 38,143
     - 45,444
     - 16.4%
   * - ``dsb_parser``
     - 1,289
     - 250
     - 21,497
     - 25,133
     - 9.0%
   * - four ``dsb_fe_slice``
     - 918
     - 236
     - 17,477
     - 20,901
     - 7.5%
   * - rest
     - 32
     - 2
     - 325
     - 354
     - 0.1%
   * - total
     - 11,992
     - 3,107
     - 232,824
     - 277,929
     - 

The top is within the 0.35 mm2 that the outline leaves it (see the floorplan
chapter of the documents, section Area budget). The partition, at 1.174 mm2
with scan, is about twice its budget of 0.59 mm2, and its equalizers alone
exceed it.

Rework for area
---------------

Three changes were made side by side, each written into the specification
before the RTL, and the partition was synthesized again in the same way
(``build/breakdown`` of the rework's merge).

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops before
     - after
     - with scan before (um2)
     - after (um2)
   * - equalizer (4, then 1 datapath and 4 channel states)
     - 5,260
     - 4,101
     - 602,787
     - 497,270
   * - tracker
     - 991
     - 531
     - 169,762
     - 105,918
   * - read side
     - 1,683
     - 1,612
     - 159,547
     - 158,609
   * - writer
     - 1,204
     - 932
     - 126,267
     - 81,681
   * - configuration
     - 739
     - 707
     - 75,654
     - 71,416
   * - front-end input
     - 385
     - 351
     - 38,539
     - 36,316
   * - partition
     - 10,266
     - 8,238
     - 1,174,238
     - 952,422

Cells at synthesis fell from 63,821 to 52,080 with the hierarchy kept.

Shared equalizer. One datapath filters a chip in four cycles, two taps a
cycle on eight multipliers, and updates a channel's taps in ten cycles on
the same multipliers. Each channel keeps its taps, a delay line and a
correlation ring that turn so that the operands stand at fixed places, its
despread sum, counters and a queue of three chips fed straight from the
crossing. Sharing saves the pipeline, the control and the operand selects of
three equalizers, but no multiplier work, since the function needs 32
multiplier cycles a chip either way. What is left is mostly the 954
registers of each channel's state (0.24 mm2 with scan for four), which the
function needs at the specified widths.

Word widths. A study of the equalizer's words against the reference model
(:doc:`equalizer_precision`) found that the tap correlations could lose four
bits and the despread sum four, at 0.047 dB worst loss of the reference
error power, which saves 82 registers a channel (about 0.02 mm2 a
partition). The change was not made, since it would change every tap value
that the testbench checks for 2% of the partition.

Writer, tracker and read side. The writer keeps one chip pair a channel and
a three-bit queue entry, the tracker takes a code every four cycles with one
multiplier for each product (:doc:`tracker_read_area`), and one lane group
serves twelve lanes. The lane hold registers, the macro data registers and
the specified registers stay.

The rework leaves the partition 1.6 times its share of a 7 mm2 die (see the
floorplan chapter of the documents, section Area budget). The outline was
shortened by 189 um to keep the starting utilization, which gives a die of
10.04 mm2; the miss stays listed under the top's goal.

Narrower equalizer words
------------------------

Commit ``3032233`` brings the equalizer to the rounded arithmetic of the
specification (section Equalizer). Each part of a chip is rounded by 4 bits
as it enters the tap correlation, and each part of a filter output as it
enters the despread sum. The tap correlations narrow from 20 to 16 bits and
the despread sum and the error from 25 to 20 bits. The decision is scaled
by 8 in place of 128, and the update shift is ``EQ_STEP`` - 8, held at 0
below 8. In the shared datapath the coefficient operand of the multipliers
follows r[k] from 20 to 16 bits, so the registered pair sums narrow from 34
to 30 bits and the update product from 46 to 36. The filter accumulator
keeps its 32 bits.

The partition was synthesized with the hierarchy kept, once on the parent
commit and once on ``3032233``, and summed by ``tools/breakdown.py``. The run
on the parent commit gave the figures of the rework exactly.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops before
     - after
     - with scan before (um2)
     - after (um2)
   * - equalizer datapath
     - 285
     - 259
     - 214,324
     - 162,690
   * - equalizer channel states (4)
     - 3,816
     - 3,520
     - 282,946
     - 263,809
   * - read side
     - 1,612
     - 1,612
     - 158,609
     - 156,663
   * - tracker
     - 531
     - 531
     - 105,918
     - 102,293
   * - writer
     - 932
     - 932
     - 81,681
     - 81,716
   * - configuration
     - 707
     - 707
     - 71,416
     - 71,444
   * - front-end input
     - 351
     - 351
     - 36,316
     - 36,349
   * - rest
     - 4
     - 4
     - 1,212
     - 1,096
   * - partition
     - 8,238
     - 7,916
     - 952,422
     - 876,060

Each channel keeps 880 flip-flops in place of 954. The tap correlations
lose 64 and the despread sum 10, since the sum was held at the 25 bits of
the error before and now takes the 20 of the specification's table. The
datapath loses 26 (16 in the pair sums, 10 in the error). The datapath's
logic shrinks with it, since the eight multipliers take a 16-bit coefficient
in place of 20 bits and the update product is 10 bits narrower. Cells at synthesis fell from
52,080 to 46,391.

The read side and the tracker, whose RTL did not change, came out 1% and 3%
smaller with the same flip-flops, so only the equalizer's rows should be read
as the effect of the change. The layout estimate of synthesis still meets the
7.81 ns clock, with 0.006 ns to spare where it had 0.07 ns before. Its latest
path runs from the tap pair select (``u_eq/pair``) into a registered pair
sum (``u_eq/term_high_im``), as before, and not through the new roundings.

The unit benches (``make unit``) passed, but none of them holds the
equalizer. A directed simulation of the equalizer against the arithmetic of
the word-width study at its default knobs (4 and 4), on four channels for
300 intervals with full-scale chips, saturated taps, steps below 8 and the
largest update product, matched every output, despread sum, error and tap
(331,200 values). That bench is not kept in the repository. It reported
differences for the RTL of the parent commit, for ties rounded toward minus
infinity in either word, for an unclamped shift, and for r[k], z or the
update product one bit narrower. The main testbench was not run, because its
reference model still follows the unrounded equations, and the flow past
synthesis was not run on this commit.
