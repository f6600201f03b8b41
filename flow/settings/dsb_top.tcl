# library use
set site CoreSite
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
set partition_master dsb_partition
set clock_gate_cell sg13g2_slgcp_1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# modules kept through synthesis, so that every gate carries its module's path in its name
# and the regions below can fence it: the front-end slices, the mac link, the parser with
# the configuration master, the code table, the reassembler and its skid buffers (the dm_
# output registers among them)
set region_modules {dsb_fe_slice dsb_mac_link dsb_parser dsb_code_table dsb_reassembler dsb_skid_buffer}

# floorplan
# the partitions stand in a row a whole number of strap pitches apart, above a strip that
# holds the top's cells at the placement density, or the memories' row and the band above
# it where part0's buses pass them, whichever is higher
set scan_area_factor 1.15
# the spare cells' share of the cell area, counted in the outline beside the scan swap
set spare_share 0.0155
set core_margins {4.8 3.78}
set channel_max 40
# the band above the memory row is 90 um, since at 67 um the buses from part0's and part1's
# pins to the reassembler and the code table filled its upper gcells and overflowed
set strip_band 90
set die_aspect_range {1.8 2.2}
set tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.64 2.28 1.64 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1

# macros
# the partitions stand in one row in the order of the front-end groups on the pins, centred
# on the die. cs0 and cs1 stand at the east end of the strip on its south edge, pins
# facing north. At the centre they split the reassembler from the code table, and the
# 640 nets that cross the centre overflowed the bands beside them by 9,680 tracks; at the
# east end only part0's buses and the mac link pass them, over Metal5 and a 67 um band.
# Their halos overlap, since a channel between them too narrow for a TopMetal1 strap
# leaves the rails there cut off from the grid
set macro_halo 10
set macros {
  part3 {master dsb_partition pattern u_part3 x {row 0 4} y die_north orientation R0}
  part2 {master dsb_partition pattern u_part2 x {row 1 4} y die_north orientation R0}
  part1 {master dsb_partition pattern u_part1 x {row 2 4} y die_north orientation R0}
  part0 {master dsb_partition pattern u_part0 x {row 3 4} y die_north orientation R0}
  cs1   {pattern *u_cs1* x east y south orientation MX}
  cs0   {pattern *u_cs0* x {west_of cs1} y south orientation MX}
}
set macro_orientations {R0 MX}
set row_min_width 10

# pins
# the south edge keeps the neighbours' order: front-end groups 3 to 0 across the west
# half, then the demodulator and the mac link west of the macros
set pin_groups {
  frontend {
    edge south
    layer Metal4
    span {{start 40} {centre -40}}
    ports {
      fe3_valid fe3_ready fe3_data[0:23] fe3_chan[0:1] fe3_first
      fe2_valid fe2_ready fe2_data[0:23] fe2_chan[0:1] fe2_first
      fe1_valid fe1_ready fe1_data[0:23] fe1_chan[0:1] fe1_first
      fe0_valid fe0_ready fe0_data[0:23] fe0_chan[0:1] fe0_first
    }
  }
  backend {
    edge south
    layer Metal4
    span {{centre 40} {cs0 -73}}
    ports {
      dm_valid dm_ready dm_data[0:47]
      mac_in_valid mac_in_ready mac_in_data[0:31]
      mac_out_valid mac_out_ready mac_out_data[0:31]
    }
  }
  control {
    edge west
    layer Metal3
    span {{start 20} {part3 -13.5}}
    ports {
      clk_core clk_fe clk_mac rst_core_n rst_fe_n rst_mac_n scan_en test_mode
      scan_in[0:19] scan_out[0:19]
    }
  }
}

# power grid
# the TopMetal1 straps repeat every 95.04 um, a whole fraction of the partitions' spacing,
# and their offset is taken from the partitions' own straps in the power grid stage
set rail_width 0.44
set rail_via_columns 1
# across the strip a rail joins every fourth strap of its net, staggered from strap to
# strap, since a stack at every rail took 3 of the 26 tracks of a gcell edge at each strap
# column, where the buses to the partitions' pins overflowed
set strip_rail_stride 4
# where the centre band meets the memories, between 0.55 and 0.80 of the die's width, the
# code table and the reassembler's cursors draw the most current, and a rail there joins
# every second strap: with every fourth the drop reached 22.8 mV (1.9%) against 1.5%
set strip_rail_dense {0.55 0.80 2}
set metal5_straps {width 1.8 spacing 17.1 pitch 37.8 offset 9.45}
# across the strip the straps joined nothing but the two memories, and took Metal5 from
# the strip's east-west buses
set metal5_straps_over memories
set topmetal1_straps {width 4.0 spacing 43.52 pitch 95.04}
set supply_pin_layer TopMetal1
set memory_supply_layer Metal4

# scan
set scan_enable_port scan_en
set scan_swap {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan chains
# the top's own flops form chains 16 to 19, clk_mac's first, then clk_fe's and clk_core's,
# with a lockup latch wherever a chain changes clock
set scan_clocks {clk_mac clk_fe clk_core}
set scan_ports {
  {scan_in[16] scan_out[16]}
  {scan_in[17] scan_out[17]}
  {scan_in[18] scan_out[18]}
  {scan_in[19] scan_out[19]}
}
set scan_band 20
set scan_never_last *stage1*
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set port_buffer_cell sg13g2_buf_2

# placement
# output port buffers: in release 1.2 the placer took the mac link up to 2.1 mm west of its
# pins, and a 1x buffer broke its 300 fF limit on 16 of those wires, so they were 4x. The
# interfaces are now fenced behind their pins, and an output buffer drives its port's
# 10 to 25 fF and a short wire: 2x, with 600 fF allowed
set output_port_buffer_cell sg13g2_buf_2
# the strip is a third full, and at a density of 0.70 the code table, parser and mac link
# packed beside the macros left 37 tracks of overflow there
set place_density 0.50
# the placer swells cells where its routes pass 90% of the capacity, in place of 100%, to
# leave room for the tree and the repairs that come after it: at 100% the code table's
# 32 gated lists packed beside part1's result pins overflowed by 10 tracks
set place_routability_target 0.9
# the code table's lists and the reassembler's cursors keep two free sites at each side,
# since packed among part1's result buses they left one gcell edge over at a strap column.
# The store of grants that stand aside goes without, since it is most of the table's area
set place_padding {patterns {u_code_table.* u_reassembler.g_cursor*} except {u_code_table.g_aside*} sites 2}

# regions of the strip, each fenced: the front-end slices behind their pins in the west, the
# mac link, the parser with the configuration master and the dm_ registers in the lower
# band behind their pins east of the centre, the code table with the reassembler's inputs
# in the upper band at the centre, where the partitions' result buses come down, and the
# code table's read registers and memory ties above the memories. Each interface's port
# buffers join its region, and the scan outputs' join the west one behind their pins on the
# west edge, since a buffer left beside part0 drove a 3.1 mm wire to its pin. A box is given in shares of the strip's width and height; other
# cells stay outside the fences, and cells that come in later join the fence that they
# stand in. The east band stops at the memories' halos. With the centre band reaching over
# the memories, the read registers stood up to 1.8 mm west of them among the lists, and
# the memories' read path (6.8 ns of the 7.8 at the slow corner) kept 0.29 ns. The bands
# meet at 0.40 of the strip's height, since at 0.45 the centre's cells packed the upper
# band and global routing overflowed there by 4 tracks; the centre stops 15 um short of the
# partitions' halos, which leaves their pins a row of free sites. The centre starts at 0.05
# of the width, since the code table's store of grants that stand aside outgrew the room
# from 0.20 (a store of 64 entries needed 125% of it)
set regions {
  west     {box {0 0 0.491 0.208} fence 1 patterns {u_fe_slice*} ports {fe* scan_out*}}
  centre   {box {0.05 0.40 0.79 0.95} fence 1 patterns {u_code_table.* u_reassembler.*}
            except {u_code_table.u_cs* u_code_table.read_slot* u_reassembler.u_dm_out.*}}
  memories {box {0.79 0.40 1 0.95} fence 1 patterns {u_code_table.u_cs* u_code_table.read_slot*}}
  east     {box {0.505 0 0.79 0.40} fence 1 patterns {u_mac.* u_parser.* u_reassembler.u_dm_out.*}
            ports {dm_* mac_*}}
}
set region_utilization_max 0.70
set region_members_min 0.90

# spares
# three rows of groups 320 um apart, at a sixth, a half and five sixths of the strip's
# height: the lowest among the interfaces in the east band, the others among the code table
# and the reassembler and in the free strip; groups inside a fence join it, and none
# straddles a fence's edge. One row at mid-height on a 160 um pitch left the east band
# without spares once the interfaces were fenced there
set spare_cells {
  inverter sg13g2_inv_1  buffer sg13g2_buf_1  delay sg13g2_dlygate4sd3_1
  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  and2 sg13g2_and2_1  or2 sg13g2_or2_1
  aoi21 sg13g2_a21oi_1  oai21 sg13g2_o21ai_1  xor2 sg13g2_xor2_1  mux2 sg13g2_mux2_1
  flop sg13g2_sdfrbpq_1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 7
set spare_pitch {320 100}
set spare_clearance 10
set spare_share_max 0.02
set revision_tie_pattern *u_revision.gen_bit*

# clock tree
# the partitions' clock pins are sinks whose insertion delay comes from their timing views
set cts_cluster_size 8
# the code table's gated list heads stood 380 um apart on one leaf and came 0.1 ns late
set cts_cluster_diameter 100
# built to 0.10 ns with no skew on purpose, as in the partition, since routing added to a
# tree built to 0.15 ns and the registers' spread must stay within 0.15
set cts_max_skew 0.10
set cts_useful_skew 0
# the double-spaced rule on the root nets alone, since the code table's 32 small gated trees
# took two tracks a net among its lists, where global routing overflowed
set cts_apply_ndr root_only
set macro_clock_pin A_CLK
set macro_clock_lead 0.5
set macro_clock_radius 150
set macro_clock_reach 1200
set macro_clock_tries 8
set macro_clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set setup_margin 0.3
set hold_margin 0.1
# the block's mean clock arrival, against which its scan inputs are timed, takes in the
# partitions' registers, which on this tree stand about 0.2 ns (fast) to 0.3 ns (slow) ahead
# of the top's; flat timing found chain 17's first flop 1 ps short of hold with no reserve
set scan_hold_reserve 0.3

# global route
# repair on routed estimates keeps a margin for what extraction adds to long nets, and
# sign-off's slow corner reads the wires' capacitance 12% above the extraction rules
set groute_setup_margin 0.2
set repair_slew_margin 20
set repair_cap_margin 20
set clock_layers Metal3-Metal5
# as in the partition, but Metal3 keeps less for pin access, since the strip's cells stand
# at half density; at 0.4 the strip's buses overflowed Metal3 by 23 tracks beside the straps
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set block_antenna_cell sg13g2_antennanp

# detailed route
# fill cells only, since decap cells break the Metal1 spacing rule beside some cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# routed repair
set eco_hold_margin 0.03
# sign-off's slow corner reads the wires' capacitance 12% above this extraction, which took
# the scan_out[2] port buffer's 3.1 mm wire from 0.556 pF to 0.626 pF against its 0.6
set eco_cap_margin 12

# picture
set image_width 1000
