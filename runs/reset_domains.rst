Reset domains
=============

Each reset of the block now asserts asynchronously only in its own clock
domain. Every other domain that it clears samples it through a two-stage
synchronizer, so that a reset of one domain changes the logic of another only
at that logic's clock edges. The RTL of commit ``9fd1bee`` and the check of
``4c647ac`` were run against release 1.3's RTL at ``797a76c``.

Cause
-----

In release 1.3 every crossing built its side resets from the AND of both
sides' resets (``either_rst_n`` in ``dsb_async_fifo`` and ``dsb_fe_slice``),
and that AND cleared each side's reset synchronizer asynchronously. A core
reset therefore cleared the ``clk_mac`` side of the MAC receive FIFO in the
middle of a ``clk_mac`` cycle. Its ``wr_ready`` is ``mac_in_ready``, so the
port fell up to 11 ns before the scheduler's flop could see it, and the
scheduler counted a word that the block's word count, reset by ``rst_mac_n``
alone, had not taken. Every later packet was then parsed one word out of
frame. The transmit FIFO's ``clk_mac`` read side was cleared the same way
under ``mac_out_valid`` and the word count of ``dsb_mac_tx``.

The same AND reached running logic that its reset does not clear. ``rst_fe_n``
cleared the front-end crossing's read side and the channels' alignment on
``clk_core`` in the middle of a cycle, and these drive the equalizer's input
queues, which only ``rst_core_n`` clears. ``rst_mac_n`` cleared the parser's
packet state on ``clk_core`` the same way, while the code table kept running.
A zero-delay simulation can't show either window, since it needs a clear and
a clock edge to land within a path delay of each other.

Fix
---

``dsb_reset_sync`` takes the domain's own reset, which clears its two stages
asynchronously, and a far reset, which the first stage samples like data.
Each side of a crossing gets its reset from one of these, built in its own
domain from its own reset and the other side's. The MAC link builds one such
reset for each side and feeds both FIFOs and the parser from it, so no AND of
two separately synchronized resets drives a clear. The test bypass passes
the own reset alone. Passing the far reset too would put another domain's
reset pin in front of every clear in test mode.

The FIFO now takes both side resets from outside. Its write pointer has no
asynchronous clear. It is cleared synchronously while the write side sees the
read side's alive flag low, through a synchronizer that the write side's
reset does not clear, so it only moves while the read side is in reset.
``rd_valid`` waits for the read side's alive flag and ``wr_ready`` for both.
``dsb_mac_rx`` reads its crossing's reset directly as ``link_up``, because it
now changes only at ``clk_mac`` edges. Through the old extra synchronizer,
``mac_in_ready`` came up a cycle before ``link_up``, which broke the
``no_accept_in_reset`` assertion at every release of a reset.

The read side must stay in reset until the write pointer is cleared. For a
write-side reset of length L that is L > Tr + 4 Tw, which the notes on clocks
and resets (section Resets) derive.

.. list-table::
   :header-rows: 1

   * - FIFO
     - write clock
     - read clock
     - Tr + 4 Tw
     - minimum reset length
   * - MAC receive
     - ``clk_mac``
     - ``clk_core``
     - 87.8 ns
     - 200 ns
   * - MAC transmit
     - ``clk_core``
     - ``clk_mac``
     - 51.3 ns
     - 200 ns
   * - front end
     - ``clk_fe``
     - ``clk_core``
     - 46.9 ns
     - 200 ns

The reset ports' existing maximum delay of one core period and their hold
exclusion already cover a far reset at a synchronizer's D input. The
constraint reasons now say so. ``rst_core_n`` to
``u_fe.u_fe_reset.stage1/D`` is held to 7.60 ns with 7.56 ns of slack on the
synthesized partition, and it has no hold check. The reset crossing waivers
of both levels now give the reason "each reset asserts asynchronously only in
its own domain and reaches every other domain that it clears through a
two-stage synchronizer".

Check
-----

``scripts/check_reset_domains.py`` reads a flat netlist and the kit's Liberty
files (and the partition's, at the top). For every register with a clear or
set, it traces the clear through combinational cells to ports and register
outputs, and the register's clock through buffers, inverters and clock gates
to ``clk_core``, ``clk_fe`` or ``clk_mac``. A clear that depends on another
domain's reset port, on any other port but ``test_mode`` and ``scan_en``, or
on a register of another domain fails. So does anything that it can't read or
trace. ``make check-reset-domains`` runs it on both levels' synthesized
netlists and on ``tests/cases/reset_domains_bad.v``, which must fail. The
target is part of ``ci-checks``. Release 1.3's netlists were synthesized at
``797a76c`` in a scratch build, with the partition's release views for the
top.

Release 1.3, partition (18 groups, first lines)::

   FAIL  u_fe.align_pending (4 on clk_core): clear from rst_fe_n (clk_fe)
   FAIL  u_fe.aligned (4 on clk_core): clear from rst_fe_n (clk_fe)
   FAIL  u_fe.current_info (88 on clk_core): clear from rst_fe_n (clk_fe)
   FAIL  u_fe.u_fifo.u_wr_reset.stage1 (1 on clk_fe): clear from rst_core_n (clk_core)
   FAIL  dsb_partition: 7920 registers with an asynchronous clear or set, 135 in 18 groups cleared from another domain

Release 1.3, top (56 groups, some lines)::

   FAIL  u_fe_slice0.u_skid.in_ready (1 on clk_fe): clear from rst_core_n (clk_core)
   FAIL  u_mac.u_rx_fifo.u_rd_alive_sync.stage2 (1 on clk_mac): clear from rst_core_n (clk_core)
   FAIL  u_mac.u_tx_fifo.rd_alive (1 on clk_mac): clear from rst_core_n (clk_core)
   FAIL  u_parser.state (4 on clk_core): clear from rst_mac_n (clk_mac)
   FAIL  dsb_top: 3107 registers with an asynchronous clear or set, 168 in 56 groups cleared from another domain

New RTL and bad case::

   pass  dsb_partition: 7921 registers with an asynchronous clear or set, 0 in 0 groups cleared from another domain
   pass  dsb_top: 3103 registers with an asynchronous clear or set, 0 in 0 groups cleared from another domain
   FAIL  u_link.stage (2 on clk_mac): clear from rst_core_n (clk_core)
   FAIL  u_ready.held (1 on clk_mac): clear from u_alive.flag (clk_core)

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 (``797a76c``)
     - new RTL
   * - reset domain check, partition
     - FAIL, 135 registers in 18 groups
     - pass
   * - reset domain check, top
     - FAIL, 168 registers in 56 groups
     - pass
   * - sign-off crossings, partition and top (synthesized netlist)
     - not run
     - PASS, 7 of 7 and 8 of 8 items
   * - four-state reset simulation of the synthesized netlists
     - not run
     - every control output known after release, both levels
   * - testbench, ten runs of the run list
     - all pass
     - seven pass. ``resets``, ``reset_all`` and ``mac_cuts`` fail
   * - unit benches with their cases, and testbench cases
     - 22 and 16 pass
     - 22 and 16 pass
   * - synthesized cells, partition
     - 45,533 (1.154 mm2)
     - 46,112 (1.158 mm2)
   * - synthesized cells, top
     - 11,931
     - 11,942

The crossings check read each level's synthesized netlist as placed by the
floorplan stage, since a routed DEF was not built. The partition grew by
579 cells. The change itself adds about 15 (one flop and the pointer clear
and gating of each FIFO), so the rest comes from different mapping choices
that synthesis made around the reset nets, at 0.4% of the cell area. The
slacks of these runs in the table of runs are synthesis estimates, by ideal
clocks and fan-out wire loads before any repair.

Three testbench runs fail on the new RTL because of three of the testbench's
reset checks. Each expects a port to follow a reset of another domain within
0.1 ns of its assertion, which is exactly the asynchronous assertion that the
fix removes::

   mismatch at 138942.347 ns: fe0_ready is 1 while the front-end crossing is in reset
   mismatch at 138942.800 ns: mac_in_ready is 1 while the link is in reset
   mismatch at 82575.800 ns: write waiting across rst_core_n gave 00020000, expected 00001404

``feN_ready`` and ``mac_in_ready`` now fall at the second ``clk_fe`` or
``clk_mac`` edge after ``rst_core_n`` is asserted, and a write whose header
is offered then is taken and lost with the crossing's contents, with the
word counts of both ends in step. In a copy of the testbench, these checks
were changed to start two port clock periods after the assertion, and the
cut write was made to expect the register's reset value. All ten runs passed
with that copy, and so did sign-off's design, bench and coverage checks at
both levels. The testbench itself was left as it was, so the three runs stay
failing until it is changed.

Not run: layout of either level, the netlist checks on routed netlists, the
equivalence check and sign-off beyond the checks above. No testbench run
shows the framing fault on release 1.3, because the testbench's scheduler
samples ``mac_in_ready`` at the clock edge with no external delay.
