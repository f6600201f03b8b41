Top interface figures
=====================

These figures describe the routed top at its three interfaces and in the
upper band of the strip, where the partitions' buses meet. They are measured
on a routed build with ``make interface-figures``
(``scripts/interface_figures.tcl``), so that a later change to the strip, the
pins or the placement can be set against release 1.2. The before column is
the build of :doc:`release_1_2` (commit ``9f1efc4``, the placer's default
seed). The after column is the build of :doc:`release_1_3` (commit
``8583184``, default seed), whose interfaces are fenced behind their pins
(:doc:`top_regions`), measured by the same target on that build.

Run
---

::

   make interface-figures BUILD=REL12 FIGURES_DIR=build/figures/rel12
   make interface-figures-case BUILD=REL12 FIGURES_DIR=build/figures/rel12

REL12 is the build folder of the release record (``make signoff`` and
``make handoff`` on a clean clone of ``9f1efc4``). The targets only read the
build: the top's ``final.odb``, ``final_max.spef``, ``final.sdc`` and
``groute.guide``, and the top's whole sign-off report. They write
``interface_figures.csv`` and a log to FIGURES_DIR. The first command took
5 s at 4 threads and wrote 66 figures. The second gave the script the same
build's ``groute.odb``, which has no routed wire, and the script stopped with
exit 1 as it must:

.. code-block:: none

   FAIL  16985 nets of two or more pins have no routed wire in REL12/dsb_top/groute.odb: _00001_, _00002_, _00003_, and 16982 more

The script also stops on a missing input, a sign-off report without
``power_mw`` or ``wire_length_um``, an unparsed line of the guide file or of
``report_net``, a port that reaches no register, and a wire length that
differs from sign-off's. The missing report, the report without
``power_mw``, a cut guide file and the partition's report in place of the
top's were each tried once by hand and each stopped the script.

How each figure is computed
---------------------------

Port to register
   The ports are taken by name (``fe0_`` to ``fe3_``, ``dm_``, ``mac_``) and
   split by direction. From an input port's net the script follows the loads
   through every cell that is not a register, and from an output port's net
   it follows the drivers back, until it reaches a register pin. Registers
   are the timer's (``all_registers -cells``) without the memories and
   partitions, together with the clock gates. A memory or partition pin ends
   a search without counting, and no interface port reached one. The
   distance is Manhattan, from the centre of the port's pin shape to the
   register pin's access point, and each group gives its longest pair. Its
   wire is the routed length of the nets on the path with the fewest cells
   between the two, each net whole, so branches to other loads count too.

Output load
   ``report_net`` on each output port's net at the slow corner, with the
   build's ``final_max.spef`` and ``final.sdc``, splits the load that the
   driver sees into cell pins, extracted wire and the port load of
   ``set_load``. The script also reads the net's total from the SPEF and
   stops if the timer's wire load differs from it by more than 0.5%. Each
   interface gives its largest total.

Wire length
   The centre-line length of every routed segment of the signal and clock
   nets in ``final.odb``, vias aside. The router's patches (short rectangles
   for spacing and pin access, 5,763 um in all) are left out. Counted this
   way the length equals ``wire_length_um`` of sign-off's routing check on
   every layer, and the script stops if the totals differ by more than 0.1%.

Band
   The band runs from the memories' top with their 10 um halo (216.46 um) to
   the partitions' feet (309.96 um). It is the 90 um band that the outline
   leaves above the memory row, rounded up to whole rows. The gcells of
   7.2 um whose centres lie in it are rows 30 to 42 (216.0 to 309.6 um),
   across all 577 columns. For each gcell and layer the capacity and the
   tracks booked come from the gcell grid of the database. ``final.odb``
   carries the grid of the global-route stage, whose sums per layer equal
   those of ``groute.odb`` (compared once by hand). The wires come from
   ``groute.guide``, where a run of guides along the layer's direction takes
   one track at each gcell edge it crosses, booked to the gcell before the
   edge. The rest of a gcell's booking is called held here. It is what
   blockages, power straps and the layer adjustments of the settings keep
   from the wires. The script stops if a gcell of the band books fewer
   tracks than its wires take. Usage is wires and held tracks over the
   capacity, and the wire share is wires over the tracks not held.

Tightest window
   Each square of 4 x 4 gcells (28.8 um, the size of the router's own
   tightest area) inside the band is rated by the share of one layer's free
   tracks that its wires take. The highest wins, and of equal shares the one
   with the most wires.

Power
   ``power_mw`` of the check ``power`` in the top's whole sign-off report of
   the same build, which was not run again. It is the workload run
   (``test=workload``, seed 1) in the functional mode at the typical corner,
   with each partition counted at the 38.31 mW of its own run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before: release 1.2, ``9f1efc4``, default seed
     - after
   * - ``fe`` inputs, longest port to register
     - 565.3 um, ``fe2_valid`` to ``u_fe_slice2.u_skid.out_valid$_DFFE_PP0P_``
       (D), 602.6 um of wire in 4 nets
     - 696.8 um, ``fe1_data[0]`` to ``u_fe_slice1.u_skid.out_data[0]$_DFFE_PP_``
       (D), 699.9 um in 5 nets
   * - ``fe`` outputs
     - 496.3 um, ``u_fe_slice2.u_skid.in_ready$_DFF_PP0_`` to ``fe2_ready``,
       591.4 um in 2 nets
     - 558.0 um, ``u_fe_slice1.u_skid.in_ready$_DFF_PN0_`` to ``fe1_ready``,
       575.0 um in 2 nets
   * - ``dm_`` inputs
     - 967.0 um, ``dm_ready`` to
       ``u_reassembler.u_dm_out.skid_data[29]$_DFFE_PP_`` (D), 1,138.9 um in
       12 nets
     - 693.2 um, ``dm_ready`` to
       ``u_reassembler.u_dm_out.skid_data[45]$_DFFE_PP_`` (D), 923.0 um in
       11 nets
   * - ``dm_`` outputs
     - 700.8 um, ``u_reassembler.u_dm_out.out_data[35]$_DFFE_PP_`` to
       ``dm_data[35]``, 742.8 um in 2 nets
     - 305.3 um, ``u_reassembler.u_dm_out.out_data[2]$_DFFE_PP_`` to
       ``dm_data[2]``, 329.5 um in 2 nets
   * - ``mac_`` inputs
     - 2,104.1 um, ``mac_in_data[31]`` to
       ``u_mac.u_rx_fifo.storage[1][31]$_DFFE_PP_`` (D), 2,137.1 um in 7 nets
     - 660.3 um, ``mac_in_valid`` to
       ``u_mac.u_rx_fifo.storage[2][11]$_DFFE_PP_`` (D), 835.4 um in 10 nets
   * - ``mac_`` outputs
     - 1,740.3 um, ``u_mac.u_rx_fifo.u_rd_ptr_sync.stage2[0]$_DFF_PP0_`` to
       ``mac_in_ready``, 1,772.6 um in 7 nets
     - 715.7 um, ``u_mac.u_rx_fifo.u_rd_ptr_sync.stage2[1]$_DFF_PP0_`` to
       ``mac_in_ready``, 733.4 um in 6 nets
   * - worst output load, ``fe``
     - 0.0419 pF on ``fe2_ready`` (wire 0.0319, port 0.0100, no cell pin),
       driven by ``output202`` (``sg13g2_buf_4``)
     - 0.0412 pF on ``fe0_ready`` (wire 0.0312, port 0.0100), driven by
       ``output200`` (``sg13g2_buf_2``)
   * - worst output load, ``dm_``
     - 0.1407 pF on ``dm_data[21]`` (wire 0.1308, port 0.0100), driven by
       ``output164`` (``sg13g2_buf_4``)
     - 0.0839 pF on ``dm_data[2]`` (wire 0.0739, port 0.0100), driven by
       ``output173`` (``sg13g2_buf_2``)
   * - worst output load, ``mac_``, and of the top
     - 0.3464 pF on ``mac_out_data[8]`` (wire 0.3214, port 0.0250), driven by
       ``output235`` (``sg13g2_buf_4``)
     - 0.1010 pF on ``mac_in_ready`` (wire 0.0760, port 0.0250), driven by
       ``output204`` (``sg13g2_buf_2``)
   * - routed wire length of the top
     - 2,014,766.65 um, sign-off's ``wire_length_um`` the same
     - 2,065,384.49 um (+2.5%), sign-off's ``wire_length_um`` the same
   * - band, Metal2
     - 51.8% booked, 17.2% of the free tracks wired, 88 gcells full
     - 48.9% booked, 12.2% of the free tracks wired, 85 gcells full
   * - band, Metal3
     - 72.2% booked, 57.2% of the free tracks wired, 1,007 gcells full
     - 69.4% booked, 52.9% of the free tracks wired, 636 gcells full
   * - band, Metal4
     - 28.8% booked, 11.6% of the free tracks wired, 486 gcells full
     - 27.8% booked, 10.4% of the free tracks wired, 496 gcells full
   * - band, Metal5
     - 56.8% booked, 50.6% of the free tracks wired, 115 gcells full
     - 52.7% booked, 46.1% of the free tracks wired, 21 gcells full
   * - band, TopMetal1
     - 53.6% booked, no wire, 1,371 gcells full
     - 53.8% booked, 31 wires, 1,381 gcells full
   * - tightest window of the band
     - Metal3, 2,678.4 to 2,707.2 um across and 280.8 to 309.6 um up, all
       180 free tracks wired. 10 windows are wired to the last free track of
       a layer.
     - Metal3, 2,541.6 to 2,570.4 um across and 280.8 to 309.6 um up, all
       free tracks wired. 19 windows are wired to the last free track of a
       layer.
   * - power on the workload run
     - 168.83 mW
     - 168.87 mW

The band holds 7,501 gcells. Its tracks summed over them were:

.. list-table::
   :header-rows: 1

   * - layer
     - capacity
     - held
     - wires, release 1.2
     - held, release 1.3
     - wires, release 1.3
   * - Metal2
     - 112,684
     - 47,094
     - 11,267
     - 47,094
     - 8,013
   * - Metal3
     - 128,671
     - 45,184
     - 47,751
     - 45,043
     - 44,212
   * - Metal4
     - 112,684
     - 21,970
     - 10,513
     - 21,936
     - 9,423
   * - Metal5
     - 128,671
     - 16,170
     - 56,955
     - 15,822
     - 52,021
   * - TopMetal1
     - 15,015
     - 8,043
     - 0
     - 8,043
     - 31

In release 1.2 the mac link had the longest connections, because the placer
took it to the centre of the strip (:doc:`spare_cells`). Its input data
reached the receive FIFO's storage up to 2.1 mm from their pins, and its
output wires loaded their 4x port buffers with up to 0.346 pF at the slow
corner, against a limit of 1.2 pF. In release 1.3 the mac link, the parser
and the ``dm_`` registers are fenced in the east band behind their pins:
the longest mac connection is 716 um, the dm connections 693 um in and 305
um out, and the worst output load 0.101 pF on a 2x buffer (limit 0.6 pF).
The front-end's longest connection grew from 565 to 697 um, from
``fe1_data[0]`` to its slice's skid register inside the west fence; its
cause was not studied.
The wire length grew by 2.5% and the workload power by 0.02%. In the band
every layer's wire share fell (Metal3 from 57.2% to 52.9%, Metal5 from 50.6%
to 46.1%) and full gcells of Metal3 from 1,007 to 636, while more windows of
4 x 4 gcells reach the last free track of a layer (19 against 10).

Not covered
-----------

The router's log of the global-route stage names its own tightest area, from
2,592.0 to 2,620.8 um across and 230.4 to 259.2 um up, which it rates at
105% of what detailed routing can fill. The script does not read that log.
The router rates the area after the stage's first global route, before
repair, and by its own rule, so the two windows are not the same figure. By
the script's measure, read once in a separate run, the final guides wire
93.9% of the free Metal3 tracks and 88.4% of the free Metal5 tracks in the
router's area.

The script takes the SPEF that the target names and does not check its
corner. The distances are straight Manhattan lines between pins, not routes.
A guide that covers one gcell (a via stack or a pin's access) takes no track
in the count. 
