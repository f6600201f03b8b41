Word widths of the equalizer
============================

The equalizer's storage is dominated by the tap correlations r[k] (8 taps,
20-bit I and Q, 320 flops a channel), the despread sum z that becomes the
error e (25-bit I and Q), and the accumulator that serves both the filter and
the update products (46 bits, with a second one of 32 bits for the filter's
imaginary part). This study asks how many of those bits the adaptation needs.
It was run by simulation alone, with ``make precision``
(``tests/precision/run.sh``), in a few minutes on one core.

Method
------

The study program (``tests/precision/tb_eq_precision.sv``) imports the
reference model's package read-only. It holds its own copy of the
equalizer's arithmetic as the specification writes it (section Equalizer),
with four knobs, each of which drops low bits from one word:

- ``r_round`` and ``r_trunc`` drop low bits of every chip before it enters
  the tap correlation, rounded to nearest or truncated, so the running sums
  in the correlation ring are narrower by the same count.
  ``r_end`` rounds only the finished sum instead, which narrows the product
  but not the ring.
- ``z_round`` and ``z_trunc`` drop low bits of every filter output before the
  despread sum, so z and e are narrower. The decision d is a multiple of 128,
  so it stays exact for up to 7 dropped bits.
- ``product`` truncates each of the two products of an update part before
  their sum.
- ``filter`` truncates each of the filter's products before the sum, and the
  output shift shrinks from 10 by the same count.

The update shift is reduced by every bit dropped from r, z and the product, so
the nominal step is unchanged. A shift that would go below 0 is held at 0.

At the specification's widths the program was compared with the model's own
equalizer and adaptation (``dsb_model::accept_chip`` and ``adapt``) on the
same chips: every filter output, every tap after each update, and the error
power that the model records. It matched exactly on all 10 scenarios, 3 seeds
and 100 intervals each (819,000 values). The same comparison with one chip bit
dropped from the correlation (``r_round1``) was run as the bad case, and it
reported 370,800 of 819,000 values different and failed, as it must.

The measure is the reference error power ``|d - z|^2``, with z the exact despread
sum of the equalizer's own outputs, so a narrow word is judged by what it does
to the equalized chips and not by its own rounding. Every variant sees the
same chips as the run at the specification's widths.

- Loss is 10 log10 of the error power summed over the last 300 of 600
  intervals and over 6 seeds, narrow against specification.
- Convergence time is the first interval at which the mean of 8 intervals
  falls to twice the specification run's steady level, summed over the seeds
  and given as a ratio to the specification run's.

A point (scenario and step) is judged only if the specification run cuts the
error power threefold from its first three intervals, the criterion of the
testbench's equalizer run. The margin is at most 0.1 dB loss and at most 10%
slower convergence at the worst judged point.

Scenarios
---------

Every interval carries all 128 codes with random QPSK symbols, except a run
of quiet codes starting two codes above the reference, as in the testbench's
equalizer run. The hop offset steps by 3 each interval, so the reference
passes through every physical code. In pilot mode the reference code carries
the pilot, and ``PILOT`` and ``EQ_AMP`` are 16 times the symbol amplitude.
Echoes are given as delay in chips and complex gain in units of 1/1024, and
noise is uniform in plus or minus the figure given, on each part. Each
scenario ran at its base ``EQ_STEP`` and at 2 and 4 above it.

.. list-table::
   :header-rows: 1

   * - scenario
     - decision
     - symbol amplitude
     - quiet codes
     - echoes (delay: gain)
     - noise
     - ``EQ_STEP``
   * - bench_pilot
     - pilot
     - 24
     - 7
     - 1: 300 + 150j
     - 8
     - 16, 18, 20
   * - bench_slicer
     - slicer
     - 24
     - 7
     - 1: 160 - 120j
     - 8
     - 16, 18, 20
   * - two_echo_pilot
     - pilot
     - 24
     - 7
     - 1: -200 + 260j, 3: 120 - 80j
     - 32
     - 16, 18, 20
   * - multipath_full
     - pilot
     - 16
     - 0
     - 1: 400 - 100j, 2: -150 + 200j, 5: 90 + 60j
     - 64
     - 18, 20, 22
   * - full_slicer
     - slicer
     - 24
     - 0
     - 1: 250 + 180j, 2: -60 + 90j
     - 16
     - 18, 20, 22
   * - strong_pilot
     - pilot
     - 48
     - 7
     - 1: -300 - 200j, 4: 100 + 100j
     - 16
     - 18, 20, 22
   * - weak_pilot
     - pilot
     - 6
     - 7
     - 1: 300 + 150j, 2: -100 + 80j
     - 4
     - 12, 14, 16
   * - weak_slicer
     - slicer
     - 6
     - 7
     - 1: 200 - 250j
     - 2
     - 12, 14, 16
   * - light_pilot
     - pilot
     - 24
     - 112
     - 1: 300 + 150j, 3: -80 + 60j
     - 8
     - 16, 18, 20
   * - light_slicer
     - slicer
     - 12
     - 120
     - 1: -250 + 200j
     - 4
     - 14, 16, 18

The specification run cut the error power by 5.7 dB (multipath_full) to
22.0 dB (light_slicer) and converged within 11 to 216 intervals. Only
multipath_full at step 22 was not judged (3.6 dB). The base steps were set
after a first pass in which strong_pilot diverged at steps 14 and 16,
full_slicer at 16, and the light loads at steps 2 to 4 below their base.

Results
-------

Widths are those of the registers that each variant needs: r[k], e (and z),
the sum of two update products from those register widths, and the filter
accumulator. Every figure is the worst over the 29 judged points.

.. list-table::
   :header-rows: 1

   * - variant
     - r
     - e
     - product
     - filter
     - worst loss
     - at
     - slowest convergence
     - margin
   * - specification
     - 20
     - 25
     - 46
     - 32
     - 0
     -
     - 1.000
     - held
   * - r_round2
     - 18
     - 25
     - 44
     - 32
     - 0.029 dB
     - weak_slicer/12
     - 1.021
     - held
   * - r_round3
     - 17
     - 25
     - 43
     - 32
     - 0.034 dB
     - weak_slicer/12
     - 1.096
     - held
   * - r_round4
     - 16
     - 25
     - 42
     - 32
     - 0.044 dB
     - bench_pilot/16
     - 1.023
     - held
   * - r_round5
     - 15
     - 25
     - 41
     - 32
     - 0.234 dB
     - weak_slicer/12
     - 1.024
     - missed
   * - r_round6
     - 14
     - 25
     - 40
     - 32
     - 0.744 dB
     - weak_slicer/12
     - 1.191
     - missed
   * - r_round8
     - 12
     - 25
     - 38
     - 32
     - 26.5 dB
     - weak_pilot/12
     - 38.4
     - missed
   * - r_trunc2
     - 18
     - 25
     - 44
     - 32
     - 0.105 dB
     - weak_pilot/12
     - 1.010
     - missed
   * - r_trunc4
     - 16
     - 25
     - 42
     - 32
     - 1.560 dB
     - weak_pilot/12
     - 1.160
     - missed
   * - r_end4
     - 20
     - 25
     - 42
     - 32
     - 0.007 dB
     - light_pilot/20
     - 1.011
     - held
   * - r_end8
     - 20
     - 25
     - 38
     - 32
     - 0.183 dB
     - weak_slicer/12
     - 1.033
     - missed
   * - z_round4
     - 20
     - 21
     - 42
     - 32
     - 0.009 dB
     - light_pilot/16
     - 1.011
     - held
   * - z_round5
     - 20
     - 20
     - 41
     - 32
     - 0.067 dB
     - weak_slicer/12
     - 1.023
     - held
   * - z_round6
     - 20
     - 19
     - 40
     - 32
     - 0.478 dB
     - weak_slicer/12
     - 1.096
     - missed
   * - z_trunc4
     - 20
     - 21
     - 42
     - 32
     - 0.775 dB
     - weak_slicer/12
     - 1.096
     - missed
   * - product8
     - 20
     - 25
     - 38
     - 32
     - 0.003 dB
     - light_slicer/18
     - 1.011
     - held
   * - product10
     - 20
     - 25
     - 36
     - 32
     - 0.008 dB
     - light_slicer/18
     - 1.011
     - held
   * - filter6
     - 20
     - 25
     - 46
     - 26
     - 0.030 dB
     - weak_slicer/12
     - 1.000
     - held
   * - filter8
     - 20
     - 25
     - 46
     - 24
     - 0.131 dB
     - weak_slicer/12
     - 1.005
     - missed
   * - proposal (r_round4, z_round4)
     - 16
     - 21
     - 38
     - 32
     - 0.047 dB
     - bench_pilot/16
     - 1.023
     - held
   * - proposal with z_round5
     - 16
     - 20
     - 37
     - 32
     - 0.098 dB
     - bench_pilot/16
     - 1.033
     - held, no room left
   * - proposal with product4
     - 16
     - 21
     - 34
     - 32
     - 0.050 dB
     - bench_pilot/16
     - 1.023
     - held
   * - proposal with filter6
     - 16
     - 21
     - 38
     - 26
     - 0.039 dB
     - bench_pilot/16
     - 1.023
     - held

The omitted rows (``r_round1``, ``r_round7``, ``r_trunc6``, ``z_round1`` to
``z_round3``, ``z_round7``, ``z_trunc7``, ``product4``, ``filter2``,
``filter4`` and ``filter10``) are in the run's output. Three lines of the run's own output:

.. code-block:: none

   SUMMARY proposal widths 16 21 38 32 loss 0.047 dB at bench_pilot/16 convergence x1.023 at bench_pilot/18 within
   SUMMARY r_round5 widths 15 25 41 32 loss 0.234 dB at weak_slicer/12 convergence x1.024 at weak_slicer/14 OUTSIDE
   pass  sweep_bad (fails as it must): SUMMARY proposal widths 14 21 36 32 loss 0.726 dB at weak_slicer/12 convergence x1.191 at weak_slicer/12 OUTSIDE

The weak scenarios, with a reference code of 6 per chip and part, set every
limit. There the rounding noise of a narrow correlation is no longer small
against the reference's own contribution. Truncation fails where rounding to
nearest holds, because its bias of half a step per chip does not cancel in
the code's sum. Rounding the finished correlation (``r_end``) costs less than
rounding every chip, but it leaves the ring at 20 bits and so saves no
storage. The convergence figures move in steps of one interval in about 90,
so differences below 2% are within the measure's resolution.

Proposal
--------

Every chip that enters the tap correlation is rounded to its upper 8 bits, and
every filter output that enters the despread sum to its upper 12 bits, both
to nearest. The update shift is reduced by the 8 bits so dropped. This holds
the margin at 0.047 dB worst loss and 2.3% slower convergence, with about half
of the loss budget left. One more bit in either word takes the loss to
0.098 dB or beyond, so it is not proposed.

The resulting ranges, for 12-bit chips and 16-bit filter outputs:

.. list-table::
   :header-rows: 1

   * - word
     - range
     - width, each part
     - was
   * - rounded chip ``(x + 8) >>> 4``
     - -128 to 128
     - 9 bits
     - 12
   * - r[k]
     - -16,384 to 16,384
     - 16 bits
     - 20
   * - rounded output ``(y + 8) >>> 4``
     - -2,048 to 2,048
     - 13 bits
     - 16
   * - z
     - -262,144 to 262,144
     - 20 bits
     - 24
   * - e, with d up to 65,535 x 8
     - below 786,432 in magnitude
     - 21 bits
     - 25
   * - sum of the two products of an update part
     - below 2^35 in magnitude
     - 36 bits
     - 44 (46 held)
   * - filter accumulator
     - unchanged
     - 32 bits
     - 32

The product's 36 bits follow from the ranges of e and r, and are 2 fewer than
the register widths would give (the 38 in the results). ``EQ_STEP`` keeps its
meaning, so the testbench's settings (16, 24 and 30) give the same nominal gain as now.
A value below 8 acts as 8, because the shift cannot go negative. The lowest
step that converged in any scenario was 12.

Two further narrowings held the margin but are not proposed. Truncating each
update product by 4 more bits gives a 34-bit sum, but only while ``EQ_STEP``
is at least 12, which would narrow the register's range for signals weaker
than those studied. Truncating each filter product by 6 bits gives a 26-bit
filter accumulator, but it changes every equalized chip, and so every code's
despread value, which this measure does not judge.

Flops saved for each channel, against the RTL's words:

.. list-table::
   :header-rows: 1

   * - word
     - now
     - proposed
     - saved
   * - tap correlation ring, 8 x 2 parts
     - 320
     - 256
     - 64
   * - despread sum and error, 2 parts
     - 50
     - 42
     - 8
   * - shared accumulator (filter I and update products)
     - 46
     - 36
     - 10
   * - filter accumulator Q
     - 32
     - 32
     - 0
   * - total
     - 448
     - 366
     - 82

That is 328 flops a partition and 1,312 for the block, about 10% of an
equalizer's storage of about 800 flops. The operand and product registers of
the shared multiplier pipeline also narrow with e (4 bits each), which is not
counted here. The storage does not halve: at the weakest reference studied,
r[k] needs 16 of its 20 bits.

Applied
-------

The proposal is applied in the specification (section Equalizer) as an area
measure. It states the program's arithmetic at the default knobs
(``proposal_r`` and ``proposal_z`` at 4, no product or filter drop). Every
chip and filter output is rounded by ``(v + 8) >>> 4`` before its sum, the
decision is 8 times ``PILOT`` or ``EQ_AMP``, and the update shift is
``EQ_STEP`` - 8, or 0 for a value below 8. A repeat of ``make precision`` at those knobs
passed all four checks in 5.5 minutes and gave the same figure:

.. code-block:: none

   SUMMARY proposal widths 16 21 38 32 loss 0.047 dB at bench_pilot/16 convergence x1.023 at bench_pilot/18 within

The specification gives e 20 bits, one fewer than the table above, because
the slicer takes its signs from z and e therefore stays within -524,288 to
524,280. The sum of the two products of an update part then stays within
2^34 in magnitude, which still takes 36 bits. The flop count above charges
the shared accumulator to every channel. Since the four channels of a
partition share it, a partition saves 4 x 72 + 10 = 298 flops by that count,
not 328.

The reference model then took the same arithmetic, and the program's
``spec`` variant became the rounded one (``r_round`` and ``z_round`` at 4),
so that its comparison with the model still checks the specification. The
unrounded arithmetic, which stays the reference of every loss and
convergence figure, is now the variant ``unrounded``. The model's error power
is still taken from the unrounded despread output of the reference code,
which is the measure of this study. The bad case of the comparison is now
the specification's arithmetic with one more chip bit dropped from the
correlation (``proposal`` with ``proposal_r`` at 5). ``make precision``
passed all four checks in 6.5 minutes, and every figure of the section
Results came out as before:

.. code-block:: none

   pass  check: variant spec matched the model exactly: 819000 values over 10 scenarios, 3 seeds, 100 intervals
   pass  check_bad (fails as it must): variant proposal differs from the model in 406811 of 819000 values
   SUMMARY proposal widths 16 21 38 32 loss 0.047 dB at bench_pilot/16 convergence x1.023 at bench_pilot/18 within
   4 passed, 0 failed

The comparison also failed, as it should, with the model's rounding changed
by hand to send a tie downward, which left 404,993 values different. With
the update shift left unclamped it still matched, because no scenario runs
``EQ_STEP`` below 12, so the shift for ``EQ_STEP`` below 8 is not checked
here.

Not covered
-----------

- Dropping high bits of r[k], z or e with saturation. The ranges above are
  reached only by a full-scale chip stream that matches one code, but no
  scenario was run there.
- References weaker than 6 per chip and part. The limits above are set by that
  level, and a weaker reference would need wider words or a slower step.
- Any despread measure other than the reference code's error, such as the
  SNR of the other codes after equalization.
- Cut intervals, realignment, tap writes during adaptation and resets, which
  the study does not model. The bit-exact comparison covers only whole
  intervals of an aligned channel.
- Echoes beyond 5 chips, and channels that change during a run.
- The RTL at the proposed widths. The study compares only the model with
  its own copy of the arithmetic.
