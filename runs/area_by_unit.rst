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
