module dsb_top (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        clk_mac,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        rst_mac_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,        // tied low in RTL; chains are stitched in the layout
  // front end groups 0..3, clk_fe
  input  logic        fe0_valid, fe1_valid, fe2_valid, fe3_valid,
  output logic        fe0_ready, fe1_ready, fe2_ready, fe3_ready,
  input  logic [23:0] fe0_data,  fe1_data,  fe2_data,  fe3_data,
  input  logic [1:0]  fe0_chan,  fe1_chan,  fe2_chan,  fe3_chan,
  input  logic        fe0_first, fe1_first, fe2_first, fe3_first,
  // burst demodulator, clk_core
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic [47:0] dm_data,
  // MAC scheduler, clk_mac
  input  logic        mac_in_valid,
  output logic        mac_in_ready,
  input  logic [31:0] mac_in_data,
  output logic        mac_out_valid,
  input  logic        mac_out_ready,
  output logic [31:0] mac_out_data
);

  // core reset of the top
  logic core_rst_n;

  dsb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .far_rst_n (1'b1),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // front-end slices behind the pins
  logic [3:0]       fe_valid;
  logic [3:0]       fe_ready;
  logic [3:0][23:0] fe_data;
  logic [3:0][1:0]  fe_chan;
  logic [3:0]       fe_first;

  dsb_fe_slice u_fe_slice0 (
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .in_valid   (fe0_valid),
    .in_ready   (fe0_ready),
    .in_data    (fe0_data),
    .in_chan    (fe0_chan),
    .in_first   (fe0_first),
    .out_valid  (fe_valid[0]),
    .out_ready  (fe_ready[0]),
    .out_data   (fe_data[0]),
    .out_chan   (fe_chan[0]),
    .out_first  (fe_first[0])
  );

  dsb_fe_slice u_fe_slice1 (
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .in_valid   (fe1_valid),
    .in_ready   (fe1_ready),
    .in_data    (fe1_data),
    .in_chan    (fe1_chan),
    .in_first   (fe1_first),
    .out_valid  (fe_valid[1]),
    .out_ready  (fe_ready[1]),
    .out_data   (fe_data[1]),
    .out_chan   (fe_chan[1]),
    .out_first  (fe_first[1])
  );

  dsb_fe_slice u_fe_slice2 (
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .in_valid   (fe2_valid),
    .in_ready   (fe2_ready),
    .in_data    (fe2_data),
    .in_chan    (fe2_chan),
    .in_first   (fe2_first),
    .out_valid  (fe_valid[2]),
    .out_ready  (fe_ready[2]),
    .out_data   (fe_data[2]),
    .out_chan   (fe_chan[2]),
    .out_first  (fe_first[2])
  );

  dsb_fe_slice u_fe_slice3 (
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .in_valid   (fe3_valid),
    .in_ready   (fe3_ready),
    .in_data    (fe3_data),
    .in_chan    (fe3_chan),
    .in_first   (fe3_first),
    .out_valid  (fe_valid[3]),
    .out_ready  (fe_ready[3]),
    .out_data   (fe_data[3]),
    .out_chan   (fe_chan[3]),
    .out_first  (fe_first[3])
  );

  // partitions
  logic [3:0]        cfg_req_valid;
  logic [3:0]        cfg_req_ready;
  logic              cfg_req_write;
  logic [11:0]       cfg_req_addr;
  logic [31:0]       cfg_req_wdata;
  logic [3:0]        cfg_rsp_valid;
  logic [3:0][31:0]  cfg_rsp_rdata;
  logic [3:0]        res_valid;
  logic [3:0]        res_ready;
  logic [3:0][50:0]  res_data;

  logic [15:0] chip_arrived;

  dsb_partition u_part0 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .fe_valid      (fe_valid[0]),
    .fe_ready      (fe_ready[0]),
    .fe_data       (fe_data[0]),
    .fe_chan       (fe_chan[0]),
    .fe_first      (fe_first[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_ready (cfg_req_ready[0]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_rdata (cfg_rsp_rdata[0]),
    .res_valid     (res_valid[0]),
    .res_ready     (res_ready[0]),
    .res_data      (res_data[0]),
    .chip_arrived  (chip_arrived[4*0 +: 4])
  );

  dsb_partition u_part1 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .fe_valid      (fe_valid[1]),
    .fe_ready      (fe_ready[1]),
    .fe_data       (fe_data[1]),
    .fe_chan       (fe_chan[1]),
    .fe_first      (fe_first[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_ready (cfg_req_ready[1]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_rdata (cfg_rsp_rdata[1]),
    .res_valid     (res_valid[1]),
    .res_ready     (res_ready[1]),
    .res_data      (res_data[1]),
    .chip_arrived  (chip_arrived[4*1 +: 4])
  );

  dsb_partition u_part2 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .fe_valid      (fe_valid[2]),
    .fe_ready      (fe_ready[2]),
    .fe_data       (fe_data[2]),
    .fe_chan       (fe_chan[2]),
    .fe_first      (fe_first[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_ready (cfg_req_ready[2]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_rdata (cfg_rsp_rdata[2]),
    .res_valid     (res_valid[2]),
    .res_ready     (res_ready[2]),
    .res_data      (res_data[2]),
    .chip_arrived  (chip_arrived[4*2 +: 4])
  );

  dsb_partition u_part3 (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .fe_valid      (fe_valid[3]),
    .fe_ready      (fe_ready[3]),
    .fe_data       (fe_data[3]),
    .fe_chan       (fe_chan[3]),
    .fe_first      (fe_first[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_ready (cfg_req_ready[3]),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_rdata (cfg_rsp_rdata[3]),
    .res_valid     (res_valid[3]),
    .res_ready     (res_ready[3]),
    .res_data      (res_data[3]),
    .chip_arrived  (chip_arrived[4*3 +: 4])
  );

  // top chains 16 to 19 are stitched in the layout
  assign scan_out[19:16] = '0;

  // MAC link and parser
  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_data;
  logic        tx_valid;
  logic        tx_ready;
  logic [31:0] tx_data;
  logic        core_link_rst_n;

  dsb_mac_link u_mac (
    .clk_mac         (clk_mac),
    .rst_mac_n       (rst_mac_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .mac_in_valid    (mac_in_valid),
    .mac_in_ready    (mac_in_ready),
    .mac_in_data     (mac_in_data),
    .mac_out_valid   (mac_out_valid),
    .mac_out_ready   (mac_out_ready),
    .mac_out_data    (mac_out_data),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .core_link_rst_n (core_link_rst_n)
  );

  logic        grant_valid;
  logic        grant_ready;
  logic [8:0]  grant_modem;
  logic [3:0]  grant_chan;
  logic [7:0]  grant_frame;
  logic [6:0]  grant_first;
  logic [6:0]  grant_last;
  logic [23:0] hold_timeout;
  logic        grant_event;
  logic        grant_error_event;
  logic        hold_timeout_event;
  logic        symbol_event;
  logic        ungranted_event;

  dsb_parser u_parser (
    .clk                (clk_core),
    .rst_n              (core_link_rst_n),
    .regs_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .rx_valid           (rx_valid),
    .rx_ready           (rx_ready),
    .rx_data            (rx_data),
    .tx_valid           (tx_valid),
    .tx_ready           (tx_ready),
    .tx_data            (tx_data),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_ready      (cfg_req_ready),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .grant_valid        (grant_valid),
    .grant_ready        (grant_ready),
    .grant_modem        (grant_modem),
    .grant_chan         (grant_chan),
    .grant_frame        (grant_frame),
    .grant_first        (grant_first),
    .grant_last         (grant_last),
    .hold_timeout       (hold_timeout),
    .grant_event        (grant_event),
    .grant_error_event  (grant_error_event),
    .hold_timeout_event (hold_timeout_event),
    .symbol_event       (symbol_event),
    .ungranted_event    (ungranted_event)
  );

  // code-state table and reassembly
  logic [31:0]       list_in_use;
  logic [31:0][7:0]  list_frame;
  logic [31:0][8:0]  list_head;
  logic [31:0]       list_release;
  logic [31:0]       list_settling;
  logic [15:0]       channel_active;
  logic [3:0]        read_request;
  logic [3:0]        read_parity;
  logic [3:0][8:0]   read_modem;
  logic [3:0]        read_grant;
  logic [3:0]        read_done;
  logic [1:0][31:0]  read_slot;

  dsb_code_table u_code_table (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .grant_valid        (grant_valid),
    .grant_ready        (grant_ready),
    .grant_modem        (grant_modem),
    .grant_chan         (grant_chan),
    .grant_frame        (grant_frame),
    .grant_first        (grant_first),
    .grant_last         (grant_last),
    .hold_timeout       (hold_timeout),
    .grant_event        (grant_event),
    .grant_error_event  (grant_error_event),
    .hold_timeout_event (hold_timeout_event),
    .list_in_use        (list_in_use),
    .list_frame         (list_frame),
    .list_head          (list_head),
    .list_release       (list_release),
    .list_settling      (list_settling),
    .channel_active     (channel_active),
    .channel_chips      (chip_arrived),
    .read_request       (read_request),
    .read_parity        (read_parity),
    .read_modem         (read_modem),
    .read_grant         (read_grant),
    .read_done          (read_done),
    .read_slot          (read_slot)
  );

  dsb_reassembler u_reassembler (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .list_in_use     (list_in_use),
    .list_frame      (list_frame),
    .list_head       (list_head),
    .list_release    (list_release),
    .list_settling   (list_settling),
    .channel_active  (channel_active),
    .read_request    (read_request),
    .read_parity     (read_parity),
    .read_modem      (read_modem),
    .read_grant      (read_grant),
    .read_done       (read_done),
    .read_slot       (read_slot),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_data         (dm_data),
    .symbol_event    (symbol_event),
    .ungranted_event (ungranted_event)
  );

endmodule
