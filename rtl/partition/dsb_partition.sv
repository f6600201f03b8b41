module dsb_partition #(parameter int LANES = 12) (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,        // tied low in RTL; chains are stitched in the layout
  // front end, clk_fe
  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic [23:0] fe_data,         // {I[11:0], Q[11:0]}
  input  logic [1:0]  fe_chan,
  input  logic        fe_first,
  // configuration, clk_core
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  // results, clk_core
  output logic        res_valid,
  input  logic        res_ready,
  output logic [50:0] res_data,
  // chips that count for a frame, clk_core
  output logic [3:0]  chip_arrived
);

  logic                          rst_n;

  // channel configuration and alignment
  logic [3:0]                    chan_enable;
  logic [3:0]                    adapt;
  logic [3:0]                    pilot_mode;
  logic [3:0][6:0]               ref_code;
  logic [3:0][31:0]              pilot;
  logic [3:0][5:0]               eq_step;
  logic [3:0][15:0]              eq_amp;
  logic [3:0][6:0]               frame_len;
  logic [3:0][6:0]               hop_step;
  logic [3:0]                    align_load;
  logic [3:0][6:0]               align_hop;
  logic [3:0][7:0]               align_frame;
  logic [3:0][5:0]               align_interval;
  logic [3:0]                    aligned;
  logic [3:0]                    align_pending;
  dsb_pkg::interval_info_t [3:0] current_info;
  logic [3:0]                    tap_write;
  logic [2:0]                    tap_index;
  logic [31:0]                   tap_wdata;
  logic [3:0][7:0][31:0]         taps;

  // chips into the equalizer
  logic [3:0]                    chip_valid;
  logic [23:0]                   chip_data;
  logic                          chip_first;
  logic                          chip_live;
  dsb_pkg::interval_info_t [3:0] chip_info;
  logic [3:0]                    align_taken;
  logic                          crossing_rst_n;
  logic                          fe_reset;

  // equalized chips
  logic [3:0]                    eq_valid;
  logic [3:0][31:0]              eq_chip;
  logic [3:0]                    eq_first;
  logic [3:0]                    eq_live;
  dsb_pkg::interval_info_t [3:0] eq_info;
  logic [3:0]                    eq_cut;
  logic [3:0]                    eq_overflow;

  // chip buffer writes and ready intervals
  logic [1:0]                    wr_request;
  logic [1:0]                    wr_grant;
  logic [1:0][8:0]               wr_addr;
  logic [1:0][31:0]              wr_even;
  logic [1:0][31:0]              wr_odd;
  logic                          desc_valid;
  logic                          desc_ready;
  logic [1:0]                    desc_chan;
  logic [1:0]                    desc_slot;
  logic                          desc_skip;
  dsb_pkg::interval_info_t       desc_info;
  logic                          slot_release;
  logic [1:0]                    release_chan;
  logic [1:0]                    release_slot;
  logic [3:0]                    writer_drop;
  logic [3:0]                    skip_event;

  // hold registers to the tracker
  logic                          hold_valid;
  logic                          hold_release;
  logic [1:0]                    hold_chan;
  logic [6:0]                    hold_code_base;
  logic [5:0]                    hold_code_count;
  logic                          hold_skip;
  logic                          hold_interval_end;
  dsb_pkg::interval_info_t       hold_info;
  logic [LANES-1:0][22:0]        hold_i;
  logic [LANES-1:0][22:0]        hold_q;

  // tracker registers and trk access
  logic [5:0]                    trk_step;
  logic [31:0]                   trk_init;
  logic [22:0]                   trk_amp;
  logic [3:0]                    out_shift;
  logic                          trk_req;
  logic                          trk_write;
  logic [8:0]                    trk_addr;
  logic [31:0]                   trk_wdata;
  logic                          trk_ack;
  logic [31:0]                   trk_rdata;
  logic [3:0]                    interval_event;

  assign scan_out = '0;

  // core reset
  dsb_reset_sync u_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .far_rst_n (1'b1),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // front end
  dsb_fe_input u_fe (
    .clk_fe         (clk_fe),
    .rst_fe_n       (rst_fe_n),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .fe_data        (fe_data),
    .fe_chan        (fe_chan),
    .fe_first       (fe_first),
    .chan_enable    (chan_enable),
    .frame_len      (frame_len),
    .hop_step       (hop_step),
    .align_load     (align_load),
    .align_hop      (align_hop),
    .align_frame    (align_frame),
    .align_interval (align_interval),
    .aligned        (aligned),
    .align_pending  (align_pending),
    .current_info   (current_info),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .chip_first     (chip_first),
    .chip_live      (chip_live),
    .chip_info      (chip_info),
    .align_taken    (align_taken),
    .crossing_rst_n (crossing_rst_n)
  );

  // a chip of an enabled and aligned channel has left the crossing, which tells the top's
  // hold time-out that the channel's frame is running
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      chip_arrived <= '0;
    end else begin
      chip_arrived <= chip_valid & {4{chip_live}};
    end
  end

  // front-end reset, as data in the core domain
  dsb_sync u_fe_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .in    (~crossing_rst_n),
    .out   (fe_reset)
  );

  // equalizer shared by the four channels
  dsb_equalizer u_eq (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .chip_first  (chip_first),
    .chip_live   (chip_live),
    .chip_info   (chip_info),
    .align_taken (align_taken),
    .fe_reset    (fe_reset),
    .adapt       (adapt),
    .pilot_mode  (pilot_mode),
    .ref_code    (ref_code),
    .pilot       (pilot),
    .step        (eq_step),
    .amp         (eq_amp),
    .tap_write   (tap_write),
    .tap_index   (tap_index),
    .tap_wdata   (tap_wdata),
    .taps        (taps),
    .eq_valid    (eq_valid),
    .eq_chip     (eq_chip),
    .eq_first    (eq_first),
    .eq_live     (eq_live),
    .eq_info     (eq_info),
    .eq_cut      (eq_cut),
    .overflow    (eq_overflow)
  );

  // configuration registers and counters
  dsb_part_config u_config (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_ready  (cfg_req_ready),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .chan_enable    (chan_enable),
    .adapt          (adapt),
    .pilot_mode     (pilot_mode),
    .ref_code       (ref_code),
    .pilot          (pilot),
    .eq_step        (eq_step),
    .eq_amp         (eq_amp),
    .frame_len      (frame_len),
    .hop_step       (hop_step),
    .align_load     (align_load),
    .align_hop      (align_hop),
    .align_frame    (align_frame),
    .align_interval (align_interval),
    .aligned        (aligned),
    .align_pending  (align_pending),
    .current_info   (current_info),
    .tap_write      (tap_write),
    .tap_index      (tap_index),
    .tap_wdata      (tap_wdata),
    .taps           (taps),
    .drop_event     (writer_drop | eq_overflow),
    .skip_event     (skip_event),
    .interval_event (interval_event),
    .trk_step       (trk_step),
    .trk_init       (trk_init),
    .trk_amp        (trk_amp),
    .out_shift      (out_shift),
    .trk_req        (trk_req),
    .trk_write      (trk_write),
    .trk_addr       (trk_addr),
    .trk_wdata      (trk_wdata),
    .trk_ack        (trk_ack),
    .trk_rdata      (trk_rdata)
  );

  // chip buffer writer
  dsb_chip_writer u_writer (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .eq_valid     (eq_valid),
    .eq_chip      (eq_chip),
    .eq_first     (eq_first),
    .eq_live      (eq_live),
    .eq_info      (eq_info),
    .eq_cut       (eq_cut),
    .align_taken  (align_taken),
    .wr_request   (wr_request),
    .wr_grant     (wr_grant),
    .wr_addr      (wr_addr),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_chan    (desc_chan),
    .desc_slot    (desc_slot),
    .desc_skip    (desc_skip),
    .desc_info    (desc_info),
    .slot_release (slot_release),
    .release_chan (release_chan),
    .release_slot (release_slot),
    .drop_event   (writer_drop),
    .skip_event   (skip_event)
  );

  // chip buffer reads, lanes and hold registers
  dsb_read_side #(.LANES(LANES)) u_read (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .wr_request        (wr_request),
    .wr_grant          (wr_grant),
    .wr_addr           (wr_addr),
    .wr_even           (wr_even),
    .wr_odd            (wr_odd),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_chan         (desc_chan),
    .desc_slot         (desc_slot),
    .desc_skip         (desc_skip),
    .desc_info         (desc_info),
    .slot_release      (slot_release),
    .release_chan      (release_chan),
    .release_slot      (release_slot),
    .hold_valid        (hold_valid),
    .hold_release      (hold_release),
    .hold_chan         (hold_chan),
    .hold_code_base    (hold_code_base),
    .hold_code_count   (hold_code_count),
    .hold_skip         (hold_skip),
    .hold_interval_end (hold_interval_end),
    .hold_info         (hold_info),
    .hold_i            (hold_i),
    .hold_q            (hold_q)
  );

  // code tracker and result stream
  dsb_tracker #(.LANES(LANES)) u_tracker (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold_valid        (hold_valid),
    .hold_release      (hold_release),
    .hold_chan         (hold_chan),
    .hold_code_base    (hold_code_base),
    .hold_code_count   (hold_code_count),
    .hold_skip         (hold_skip),
    .hold_interval_end (hold_interval_end),
    .hold_info         (hold_info),
    .hold_i            (hold_i),
    .hold_q            (hold_q),
    .trk_step          (trk_step),
    .trk_init          (trk_init),
    .trk_amp           (trk_amp),
    .out_shift         (out_shift),
    .trk_req           (trk_req),
    .trk_write         (trk_write),
    .trk_addr          (trk_addr),
    .trk_wdata         (trk_wdata),
    .trk_ack           (trk_ack),
    .trk_rdata         (trk_rdata),
    .interval_event    (interval_event),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

endmodule
