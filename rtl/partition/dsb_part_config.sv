module dsb_part_config (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          cfg_req_valid,
  output logic                          cfg_req_ready,
  input  logic                          cfg_req_write,
  input  logic [11:0]                   cfg_req_addr,
  input  logic [31:0]                   cfg_req_wdata,
  output logic                          cfg_rsp_valid,
  output logic [31:0]                   cfg_rsp_rdata,

  output logic [3:0]                    chan_enable,
  output logic [3:0]                    adapt,
  output logic [3:0]                    pilot_mode,
  output logic [3:0][6:0]               ref_code,
  output logic [3:0][31:0]              pilot,
  output logic [3:0][5:0]               eq_step,
  output logic [3:0][15:0]              eq_amp,
  output logic [3:0][6:0]               frame_len,
  output logic [3:0][6:0]               hop_step,
  output logic [3:0]                    align_load,
  output logic [3:0][6:0]               align_hop,
  output logic [3:0][7:0]               align_frame,
  output logic [3:0][5:0]               align_interval,
  input  logic [3:0]                    aligned,
  input  logic [3:0]                    align_pending,
  input  dsb_pkg::interval_info_t [3:0] current_info,
  output logic [3:0]                    tap_write,
  output logic [2:0]                    tap_index,
  output logic [31:0]                   tap_wdata,
  input  logic [3:0][7:0][31:0]         taps,

  input  logic [3:0]                    drop_event,
  input  logic [3:0]                    skip_event,
  input  logic [3:0]                    interval_event,

  output logic [5:0]                    trk_step,
  output logic [31:0]                   trk_init,
  output logic [22:0]                   trk_amp,
  output logic [3:0]                    out_shift,

  output logic                          trk_req,
  output logic                          trk_write,
  output logic [8:0]                    trk_addr,
  output logic [31:0]                   trk_wdata,
  input  logic                          trk_ack,
  input  logic [31:0]                   trk_rdata
);

  // register addresses within a channel
  localparam int REG_CTRL      = 0;
  localparam int REG_REF_CODE  = 1;
  localparam int REG_PILOT     = 2;
  localparam int REG_EQ_STEP   = 3;
  localparam int REG_EQ_AMP    = 4;
  localparam int REG_FRAME_LEN = 5;
  localparam int REG_HOP_STEP  = 6;
  localparam int REG_ALIGN     = 7;
  localparam int REG_DROPS     = 8;
  localparam int REG_SKIPS     = 9;
  localparam int REG_INTERVALS = 10;

  // request
  logic        accept;
  logic        request_gclk;
  logic        busy;
  logic        execute;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic        respond;
  logic [31:0] read_value;

  assign accept = cfg_req_valid & cfg_req_ready;

  dsb_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
    end else begin
      request_write <= cfg_req_write;
      request_addr  <= cfg_req_addr;
    end
  end

  // one register holds the write data until the request is done and then the
  // response data, which the bus reads only while cfg_rsp_valid is high
  logic data_gclk;

  dsb_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (accept | respond),
    .scan_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_data <= '0;
    end else if (accept) begin
      request_data <= cfg_req_wdata;
    end else begin
      request_data <= request_write ? 32'd0 : read_value;
    end
  end

  assign cfg_rsp_rdata = request_data;

  // address decode
  logic       channel_space;
  logic       tap_space;
  logic       tracker_space;
  logic       coef_space;
  logic [1:0] channel;
  int         register_number;

  assign channel_space   = (request_addr[11:6] == 6'h00);
  assign tap_space       = (request_addr[11:5] == 7'h04);
  assign tracker_space   = (request_addr[11:2] == 10'h030);
  assign coef_space      = (request_addr[11:9] == 3'b100);
  assign channel         = tap_space ? request_addr[4:3] : request_addr[5:4];
  assign register_number = int'(request_addr[3:0]);

  logic reg_write;

  assign reg_write = execute & request_write;

  // handshake: ready only between requests and never in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_ready <= 1'b0;
      busy          <= 1'b0;
      execute       <= 1'b0;
      trk_req       <= 1'b0;
      cfg_rsp_valid <= 1'b0;
    end else begin
      execute       <= accept;
      cfg_rsp_valid <= respond;
      if (accept) begin
        busy          <= 1'b1;
        cfg_req_ready <= 1'b0;
      end else if (!busy) begin
        cfg_req_ready <= 1'b1;
      end
      if (execute && coef_space) begin
        trk_req <= 1'b1;
      end else if (trk_ack) begin
        trk_req <= 1'b0;
      end
      if (respond) begin
        busy          <= 1'b0;
        cfg_req_ready <= 1'b1;
      end
    end
  end

  assign respond   = (execute & ~coef_space) | (trk_req & trk_ack);
  assign trk_write = request_write;
  assign trk_addr  = request_addr[8:0];
  assign trk_wdata = request_data;

  // channel registers, one gate each
  logic [3:0][7:0] channel_write;
  logic [3:0][2:0] ctrl;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0]  gclk;
    logic [2:0]  ctrl_q;
    logic [6:0]  ref_code_q;
    logic [31:0] pilot_q;
    logic [5:0]  eq_step_q;
    logic [15:0] eq_amp_q;
    logic [6:0]  frame_len_q;
    logic [6:0]  hop_step_q;
    logic [20:0] align_q;

    for (genvar r = 0; r < 8; r++) begin : g_register
      assign channel_write[c][r] = reg_write & channel_space & (channel == c) & (register_number == r);

      dsb_clock_gate u_gate (
        .clk     (clk),
        .enable  (channel_write[c][r]),
        .scan_en (scan_en),
        .gclk    (gclk[r])
      );
    end

    always_ff @(posedge gclk[REG_CTRL] or negedge rst_n) begin
      if (!rst_n) begin
        ctrl_q <= '0;
      end else begin
        ctrl_q <= request_data[2:0];
      end
    end

    always_ff @(posedge gclk[REG_REF_CODE] or negedge rst_n) begin
      if (!rst_n) begin
        ref_code_q <= '0;
      end else begin
        ref_code_q <= request_data[6:0];
      end
    end

    always_ff @(posedge gclk[REG_PILOT] or negedge rst_n) begin
      if (!rst_n) begin
        pilot_q <= '0;
      end else begin
        pilot_q <= request_data;
      end
    end

    always_ff @(posedge gclk[REG_EQ_STEP] or negedge rst_n) begin
      if (!rst_n) begin
        eq_step_q <= 6'd24;
      end else begin
        eq_step_q <= request_data[5:0];
      end
    end

    always_ff @(posedge gclk[REG_EQ_AMP] or negedge rst_n) begin
      if (!rst_n) begin
        eq_amp_q <= '0;
      end else begin
        eq_amp_q <= request_data[15:0];
      end
    end

    always_ff @(posedge gclk[REG_FRAME_LEN] or negedge rst_n) begin
      if (!rst_n) begin
        frame_len_q <= 7'd2;
      end else begin
        frame_len_q <= request_data[6:0];
      end
    end

    always_ff @(posedge gclk[REG_HOP_STEP] or negedge rst_n) begin
      if (!rst_n) begin
        hop_step_q <= 7'd1;
      end else begin
        hop_step_q <= request_data[6:0];
      end
    end

    always_ff @(posedge gclk[REG_ALIGN] or negedge rst_n) begin
      if (!rst_n) begin
        align_q <= '0;
      end else begin
        align_q <= {request_data[30:24], request_data[15:8], request_data[5:0]};
      end
    end

    assign ctrl[c]           = ctrl_q;
    assign chan_enable[c]    = ctrl_q[0];
    assign adapt[c]          = ctrl_q[1];
    assign pilot_mode[c]     = ctrl_q[2];
    assign ref_code[c]       = ref_code_q;
    assign pilot[c]          = pilot_q;
    assign eq_step[c]        = eq_step_q;
    assign eq_amp[c]         = eq_amp_q;
    assign frame_len[c]      = frame_len_q;
    assign hop_step[c]       = hop_step_q;
    assign align_hop[c]      = align_q[20:14];
    assign align_frame[c]    = align_q[13:6];
    assign align_interval[c] = align_q[5:0];
  end

  // load pulse, on the edge that writes the fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_load <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        align_load[c] <= channel_write[c][REG_ALIGN];
      end
    end
  end

  // taps live in the equalizers
  for (genvar c = 0; c < 4; c++) begin : g_tap_write
    assign tap_write[c] = reg_write & tap_space & (channel == c);
  end

  assign tap_index = request_addr[2:0];
  assign tap_wdata = request_data;

  // tracker registers
  logic [3:0] tracker_write;
  logic [3:0] tracker_gclk;

  for (genvar r = 0; r < 4; r++) begin : g_tracker
    assign tracker_write[r] = reg_write & tracker_space & (request_addr[1:0] == r);

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (tracker_write[r]),
      .scan_en (scan_en),
      .gclk    (tracker_gclk[r])
    );
  end

  always_ff @(posedge tracker_gclk[0] or negedge rst_n) begin
    if (!rst_n) begin
      trk_step <= 6'd20;
    end else begin
      trk_step <= request_data[5:0];
    end
  end

  always_ff @(posedge tracker_gclk[1] or negedge rst_n) begin
    if (!rst_n) begin
      trk_init <= 32'h4000_0000;
    end else begin
      trk_init <= request_data;
    end
  end

  always_ff @(posedge tracker_gclk[2] or negedge rst_n) begin
    if (!rst_n) begin
      trk_amp <= '0;
    end else begin
      trk_amp <= request_data[22:0];
    end
  end

  always_ff @(posedge tracker_gclk[3] or negedge rst_n) begin
    if (!rst_n) begin
      out_shift <= 4'd8;
    end else begin
      out_shift <= request_data[3:0];
    end
  end

  // counters: 16 bits, saturating, cleared by any write; an event in the clearing cycle counts
  logic [3:0][2:0][15:0] counter;
  logic [3:0][2:0]       counter_event;

  for (genvar c = 0; c < 4; c++) begin : g_counter_channel
    assign counter_event[c] = {interval_event[c], skip_event[c], drop_event[c]};

    for (genvar n = 0; n < 3; n++) begin : g_counter
      logic clear;
      logic gclk;

      assign clear = reg_write & channel_space & (channel == c) & (register_number == REG_DROPS + n);

      dsb_clock_gate u_gate (
        .clk     (clk),
        .enable  (clear | counter_event[c][n]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      logic [15:0] count;

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= {15'd0, counter_event[c][n]};
        end else if (count != 16'hffff) begin
          count <= count + 16'd1;
        end
      end

      assign counter[c][n] = count;
    end
  end

  // read-back
  always_comb begin
    read_value = '0;
    if (coef_space) begin
      read_value = trk_rdata;
    end else if (tap_space) begin
      read_value = taps[channel][request_addr[2:0]];
    end else if (tracker_space) begin
      case (request_addr[1:0])
        2'd0:    read_value = {26'd0, trk_step};
        2'd1:    read_value = trk_init;
        2'd2:    read_value = {9'd0, trk_amp};
        default: read_value = {28'd0, out_shift};
      endcase
    end else if (channel_space) begin
      case (register_number)
        REG_CTRL:      read_value = {29'd0, ctrl[channel]};
        REG_REF_CODE:  read_value = {25'd0, ref_code[channel]};
        REG_PILOT:     read_value = pilot[channel];
        REG_EQ_STEP:   read_value = {26'd0, eq_step[channel]};
        REG_EQ_AMP:    read_value = {16'd0, eq_amp[channel]};
        REG_FRAME_LEN: read_value = {25'd0, frame_len[channel]};
        REG_HOP_STEP:  read_value = {25'd0, hop_step[channel]};
        REG_ALIGN:     read_value = {aligned[channel], align_pending[channel], 7'd0,
                                     current_info[channel].hop, current_info[channel].frame,
                                     2'd0, current_info[channel].interval};
        REG_DROPS:     read_value = {16'd0, counter[channel][0]};
        REG_SKIPS:     read_value = {16'd0, counter[channel][1]};
        REG_INTERVALS: read_value = {16'd0, counter[channel][2]};
        default:       read_value = '0;
      endcase
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) execute && !coef_space |-> respond);
  assert property (@(posedge clk) disable iff (!rst_n) cfg_rsp_valid |-> !busy);
  assert property (@(posedge clk) disable iff (!rst_n) trk_ack |-> trk_req);
  assert property (@(posedge clk) disable iff (!rst_n) trk_req && $past(trk_req) && $past(trk_req, 2) |-> trk_ack);
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> !busy);

endmodule
