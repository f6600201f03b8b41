Both levels to GDS after the area rework
========================================

Run: ``make -k -j3 ci`` from an empty build folder on the RTL of the area
rework (shared equalizer, smaller writer and tracker) with the shorter
partition outline of commit ``c358738``, at four threads a stage and eight
for detailed routing. The flow took about 10 minutes for both levels, the
whole of ``make -k -j3 ci`` about 20 (the first pass of it failed only on the
top's antenna item below, which was then listed).

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells at synthesis
     - 57,543 (was 63,058)
     - 11,596
   * - cells as routed, fill aside
     - 63,774 (was 72,559)
     - 15,400
   * - die
     - 1,100.64 x 1,916.46 um (2.109 mm2)
     - 4,540.8 x 2,211.3 um (10.04 mm2)
   * - utilization, placement / routed (own figure)
     - 56.8% / 65.1%
     - 25.1% / 27.1%
   * - setup after the routed repair, slow corner
     - +0.058 ns
     - +0.618 ns
   * - hold after the routed repair
     - +0.072 ns
     - +0.090 ns
   * - global-route overflow over adjusted capacity
     - 3 tracks
     - 42 tracks
   * - router DRC and antenna violations
     - 0 and 0
     - 0 and 0
   * - scan chains
     - 4 x 2,059 to 2,060
     - 4 x 776 to 777
   * - ``clk_core`` register spread, slow / fast (own figure)
     - 0.162 / 0.100 ns
     - 0.145 / 0.109 ns

The block holds 4 x 63,774 + 15,400 = 270,496 cells as routed, against
305,546 before the rework. Flat timing across the hierarchy passes in both
modes at three corners, worst setup +0.058 ns (a path of the shared
equalizer's job select into its product register, in every partition) and
worst hold +0.016 ns at the fast corner. The worst setup path is the one that
synthesis reported, from ``u_eq.job_select`` through the operand select and a
multiplier into ``term_low_im``; it is the first candidate for a pipeline
register if later work costs margin.

Sign-off's antenna check fails at the top on one net, although the router's
own check reported none::

   fail nets: 1 nets break an antenna rule: net1806 on Metal4 at
   u_part1/cfg_req_addr[5] (ratio 299.99, at most 200.00)

The partition's abstract gives each input pin its gate area on Metal5 only
(``ANTENNAGATEAREA 0.109200 LAYER Metal5``), which is the likely reason that
the top's router does not weigh the Metal4 wire against it; this is not yet
confirmed. The previous layout passed the same check. The item is listed,
and the mend (a diode beside each partition input pin, or the gate area on
every layer of the abstract) is the next layout change.

The partition's register spread fell from 0.309 to 0.162 ns with the smaller
outline and stays listed against the 0.15 ns bound. Overflow against adjusted
capacity is not zero at either level, as before; detailed routing is clean.

Not run on this layout: the whole sign-off of either level (power, IR, DRC,
LVS, gate-level simulation, mutants, crossings and the rest), so the
sign-off figures of the previous layout in ``runs/signoff.rst`` do not apply
to it. CI's subset ran: sign-off's lock, design, bench and coverage at both
levels, and its layout and timing checks on both layouts, the unit benches,
the netlist simulations, equivalence and the project's own checks.
