Verification
============

The block is verified by a self-checking top-level testbench with a
reference model, by unit benches for the latency rules, and by the project's
own checks on the layout. The sign-off command runs the testbench on the RTL
(and, from the first routed layout on, on the netlists).

Top-level testbench
-------------------

``tb/dsb_tb.sv`` drives the four front-end groups, acts as the MAC scheduler
and the burst demodulator, and checks every ``dm_`` word against the
reference model in ``tb/dsb_model_pkg.sv``. The model follows the
specification bit for bit on the data path: code bits, equalizer and its LMS
update, despreading, tracker, and reassembly through the code-state lists.
Words of one modem must arrive in order of interval and position, with exact
values, and every expected word must arrive. The testbench was written from
the specification, not from the RTL. It does not look inside the design.

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it does
   * - ``workload``
     - full load on all 16 channels, one modem holding each channel and an
       echo on every channel; prints ``FIGURE interval_cycles N``, the most
       cycles from the first to the last word of one partition's interval,
       and gives the activity for power
   * - ``small_grants``
     - 512 small grants spread over the channels, with modems moved between
       channels
   * - ``phases``
     - channels offset in interval phase and hop, at mixed chip rates, one
       idle, two starting mid-frame, and a list held until the time-out
   * - ``equalizer``
     - channels with known echoes, bit-exact taps, a falling reference error,
       and a hop that steps through all 128 offsets
   * - ``grant_window``
     - grants of frame F+2 sent while F drains with ``dm_ready`` high 55% of
       cycles, and configuration reads of an idle channel
   * - ``mac_cuts``
     - packets cut by each reset in each word of a write and a read-back,
       then a packet in the first cycle after the reset
   * - ``overrun``
     - overruns and short intervals: an interval is complete and exact or
       absent, and the counters agree
   * - ``resets``
     - each reset alone in mid-traffic, then an access in the first cycle
       after it ends
   * - ``reset_all``
     - all three resets together at the minimum length, from a random start
       and in each cycle of a crossing transfer

Unit benches
------------

``scripts/unit.sh`` runs the unit benches in ``tests/unit`` with the
simulator and ends with a count of passed and failed benches. The array bench
checks the read latency of each rebanked array (the chip-buffer pair,
``trk``, and ``cs0`` with ``cs1``) against a cycle model, with random reads,
masked writes and idle cycles. The read-side bench runs ``dsb_read_side`` at
12, 32 and 43 lanes, checks every lane's despread value against the formula
of the specification, checks at the macro pins that every read's sums reach
the hold entry on the cycle that a 4-cycle pipeline gives, and holds random
release delays against lost or overwritten results. Each bench has a
bad-model case in ``tests/cases`` that must fail.

The ports of ``dsb_read_side`` cannot separate a 4-cycle pipeline into the
accumulators from a 3-cycle pipeline followed by one more register, so the
exact bound rests on the RTL's own assertion on the valid bit. Verilator runs
without ``--assert``, so that assertion is checked only in simulators that
evaluate it.

Own checks on the layout
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - its bad case
   * - ``make check-floorplan``
     - utilization, halos, macro orientation, pin sides and order, routing
       layers, strip regions by area
     - ``tests/cases/floorplan_bad_partition.*``
   * - ``make check-withdrawn``
     - no netlist, DEF or GDS of any level names the withdrawn 512x64 macro
     - ``tests/cases/withdrawn/old_chip_buffer.v``

Not yet run: gate-level simulation, coverage, mutants, equivalence, the scan
shift simulation, the four-state reset simulation, flat timing and the IR
check of both levels together. They follow the first routed layout.
