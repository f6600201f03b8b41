# library use
set site CoreSite
set memory_master RM_IHPSG13_1P_512x32_c2_bm_bist
set clock_gate_cell sg13g2_slgcp_1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# floorplan
# the core holds the synthesized cells grown by the scan swap (1.152 on the present
# netlist, from its flops and the scan flops that replace them) at the starting utilization, beside the five macros with their halos. Its
# width is a whole number of TopMetal1 strap pitches less the channel between partitions.
# The utilization is the 62% that the requirements ask for, which with the lower pair
# stacked at the west edge routes without overflow in eleven pitches. The aspect keeps
# the eleven pitches on the present netlist, since a twelfth would widen the top's die
# by four pitches where the height grows by about 50 um instead
set scan_area_factor 1.153
# the spare cells' share of the cell area with scan, counted in the outline beside it: the
# 64 groups take 13,122 um2, 1.43% of the present netlist's 914,500 um2
set spare_share 0.0144
set utilization_target 0.62
set aspect 1.9
set core_margins {4.8 3.78}
set channel_max 40
set tracks {
  Metal1    {0.0 0.48 0.0 0.42}
  Metal2    {0.0 0.48 0.0 0.42}
  Metal3    {0.0 0.48 0.0 0.42}
  Metal4    {0.0 0.48 0.0 0.42}
  Metal5    {0.0 0.48 0.0 0.42}
  TopMetal1 {1.64 2.28 1.64 2.28}
  TopMetal2 {2.0 4.0 2.0 4.0}
}
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# macros
# pair 0 along the north edge with its pins facing south, pair 1 mirrored below the
# lanes with its pins facing north, and trk by the tracker above the pin band. Every
# vertical wire between the pins and the upper half passes pair 1, so both its macros stand
# against the west edge, one above the other, and leave the wires one corridor east of
# them. Split to both side edges they left a corridor of 258 um and two 4.8 um slots at
# the die edges, which overflowed global routing. A lower macro's foot is given as a
# share of the core height
set macro_halo 10
set pair_gap 40
set macros {
  cb0 {pattern *u_cb0* x {pair west} y north orientation R0}
  cb1 {pattern *u_cb1* x {pair east} y north orientation R0}
  cb2 {pattern *u_cb2* x west y {share 0.5856} orientation MX}
  cb3 {pattern *u_cb3* x west y {share 0.4288} orientation MX}
  trk {pattern *u_trk* x {under cb1} y {above 56.7} orientation MX}
}
set macro_orientations {R0 MX}
set row_min_width 10

# pins, west to east along the south edge
set pin_groups {
  south {
    edge south
    layer Metal4
    span {{start 20} {end -20}}
    ports {
      clk_fe rst_fe_n clk_core rst_core_n scan_en test_mode scan_in[0:3] scan_out[0:3]
      fe_valid fe_ready fe_data[0:23] fe_chan[0:1] fe_first
      cfg_req_valid cfg_req_ready cfg_req_write cfg_req_addr[0:11] cfg_req_wdata[0:31]
      cfg_rsp_valid cfg_rsp_rdata[0:31]
      res_valid res_ready res_data[0:50] chip_arrived[0:3]
    }
  }
}

# power grid
# the TopMetal1 straps are the supply pins, at a pitch that repeats across the top's
# partition row, so the top's straps land on them
set rail_width 0.44
set rail_via_columns 1
set metal5_straps {width 1.8 spacing 17.1 pitch 37.8 offset 9.45}
# the straps join nothing but the memories' pins to the TopMetal1 straps, so they lie over
# the memories alone and leave Metal5 to the wires
set metal5_straps_over memories
set topmetal1_straps {width 4.0 spacing 43.52 pitch 95.04 offset 20.0}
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
# clk_fe's flops open the first chain, and a lockup latch follows them; a chain never
# ends on a synchronizer's first stage, whose output must feed only the second
set scan_clocks {clk_fe clk_core}
set scan_ports {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
  {scan_in[2] scan_out[2]}
  {scan_in[3] scan_out[3]}
}
set scan_band 40
set scan_never_last *stage1*
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set port_buffer_cell sg13g2_buf_2

# placement
set place_density 0.70
set utilization_tolerance 0.05

# spares
# a group stands at the centre of each cell of a 150 um grid over the free core, about 60
# groups clear of the macros' halos and the channel between the upper pair
set spare_cells {
  inverter sg13g2_inv_1  buffer sg13g2_buf_1  delay sg13g2_dlygate4sd3_1
  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  and2 sg13g2_and2_1  or2 sg13g2_or2_1
  aoi21 sg13g2_a21oi_1  oai21 sg13g2_o21ai_1  xor2 sg13g2_xor2_1  mux2 sg13g2_mux2_1
  flop sg13g2_sdfrbpq_1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 7
set spare_pitch {150 150}
set spare_clearance 10
set spare_share_max 0.02
set revision_tie_pattern *u_revision.gen_bit*

# clock tree
# macro clock pins are tapped about half a nanosecond ahead of the registers within the
# radius, from a tree net no further away than the reach
set cts_cluster_size 8
# the tree is built to 0.07 ns with no skew on purpose, since routing adds up to 0.12 ns
# to it and the registers' spread must stay within 0.15; in the eleven-pitch outline of
# 1,958 um a tree built to 0.10 came out at 99 ps and routed to a spread of 0.199 ns, and
# in the outline of 1,977 um one built to 0.08 routed to 0.154 ns
set cts_max_skew 0.07
set cts_useful_skew 0
set macro_clock_pin A_CLK
set macro_clock_lead 0.5
set macro_clock_radius 150
set macro_clock_reach 1200
set macro_clock_tries 8
# each tap is tried with both buffers, since at a reach of 600 um and with one size cb0
# was tapped only 0.38 ns ahead
set macro_clock_buffers {sg13g2_buf_4 sg13g2_buf_8}

# setup reads about 0.6 ns worse on global routes than on the placement, and the macros'
# inputs need hold margin beyond the library's own
set setup_margin 0.4
set hold_margin 0.1

# global route
# repair on routed estimates keeps a margin for what extraction adds to long nets, and
# sign-off's slow corner reads the wires' capacitance 12% above the extraction rules
set groute_setup_margin 0.2
set repair_slew_margin 20
set repair_cap_margin 20
set clock_layers Metal3-Metal5
# wires turning round the macros' corners overflowed Metal2 at a share of 0.65 (386
# tracks over the adjusted capacity, none over the raw), and 0.45 left 3 after repair
set layer_adjustments {Metal2 0.4 Metal3 0.4 Metal4 0.1 Metal5 0.1}

# detailed route
# fill cells only, since decap cells break the Metal1 spacing rule beside some cells
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# routed repair
set eco_hold_margin 0.03
# the partition's timing views and the top's sign-off time it with the slow corner's max RC,
# 12% over the nominal extraction, which cost the equalizer's worst path 0.18 ns
set eco_setup_margin 0.25

# picture
set image_width 500
