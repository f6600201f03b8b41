module dsb_tracker #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    hold_valid,
  output logic                    hold_release,
  input  logic [1:0]              hold_chan,
  input  logic [6:0]              hold_code_base,
  input  logic [5:0]              hold_code_count,
  input  logic                    hold_skip,
  input  logic                    hold_interval_end,
  input  dsb_pkg::interval_info_t hold_info,
  input  logic [LANES-1:0][22:0]  hold_i,
  input  logic [LANES-1:0][22:0]  hold_q,

  input  logic [5:0]              trk_step,
  input  logic [31:0]             trk_init,
  input  logic [22:0]             trk_amp,
  input  logic [3:0]              out_shift,

  input  logic                    trk_req,
  input  logic                    trk_write,
  input  logic [8:0]              trk_addr,
  input  logic [31:0]             trk_wdata,
  output logic                    trk_ack,
  output logic [31:0]             trk_rdata,

  output logic [3:0]              interval_event,

  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [50:0]             res_data
);

  function automatic logic signed [23:0] clamp24(input logic signed [25:0] value);
    if (value[25:23] == 3'b000 || value[25:23] == 3'b111) begin
      clamp24 = value[23:0];
    end else if (value[25]) begin
      clamp24 = 24'sh800000;
    end else begin
      clamp24 = 24'sh7fffff;
    end
  endfunction

  function automatic logic signed [12:0] clamp13(input logic signed [23:0] value);
    if (value[23:12] == 12'h000 || value[23:12] == 12'hfff) begin
      clamp13 = value[12:0];
    end else if (value[23]) begin
      clamp13 = 13'sh1000;
    end else begin
      clamp13 = 13'sh0fff;
    end
  endfunction

  function automatic logic signed [17:0] clamp18(input logic signed [48:0] value);
    if (value[48:17] == 32'h00000000 || value[48:17] == 32'hffffffff) begin
      clamp18 = value[17:0];
    end else if (value[48]) begin
      clamp18 = 18'sh20000;
    end else begin
      clamp18 = 18'sh1ffff;
    end
  endfunction

  function automatic logic signed [15:0] clamp16(input logic signed [18:0] value);
    if (value[18:15] == 4'h0 || value[18:15] == 4'hf) begin
      clamp16 = value[15:0];
    end else if (value[18]) begin
      clamp16 = 16'sh8000;
    end else begin
      clamp16 = 16'sh7fff;
    end
  endfunction

  // a code spends four beats in each of three stages and each product has
  // one multiplier, so a new code enters every four cycles
  logic [1:0]  beat;
  logic        busy;
  logic        advance;
  logic        pipe_run;
  logic        take;
  logic        push;
  logic        out_block;
  logic        cfg_take;
  logic        cfg_issued;
  logic        cfg_issued_read;
  logic        track_read;
  logic        track_write;
  logic        read_done;
  logic        init_load;

  logic        mem_enable;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  logic        pipe_clk;
  logic        take_clk;
  logic        beat0_clk;
  logic        beat1_clk;
  logic        beat2_clk;
  logic        update_clk;
  logic        coef_clk;
  logic        cfg_clk;
  logic        result_clk;

  // port arbitration, configuration first
  assign cfg_take = trk_req & ~cfg_issued & ~trk_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_issued      <= 1'b0;
      cfg_issued_read <= 1'b0;
      trk_ack         <= 1'b0;
    end else begin
      cfg_issued      <= cfg_take;
      cfg_issued_read <= cfg_take & ~trk_write;
      trk_ack         <= cfg_issued;
    end
  end

  dsb_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (cfg_issued_read),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_rdata <= '0;
    end else begin
      trk_rdata <= mem_rdata;
    end
  end

  // stage registers
  logic               s0_valid;
  logic               s0_marker;
  logic               s0_first;
  logic               s0_last;
  logic               s0_skipped;
  logic [1:0]         s0_chan;
  logic [6:0]         s0_code;
  logic [5:0]         s0_interval;
  logic [7:0]         s0_frame;
  logic               s0_frame_last;
  logic [5:0]         s0_lane;

  logic               s1_valid;
  logic               s1_marker;
  logic               s1_skipped;
  logic [1:0]         s1_chan;
  logic [6:0]         s1_code;
  logic [5:0]         s1_interval;
  logic [7:0]         s1_frame;
  logic               s1_frame_last;

  logic               s2_valid;
  logic [8:0]         s2_addr;

  logic               entry_taken;
  logic               marker_pending;
  logic [5:0]         lane;

  // pipeline clocks, all stopped by a stall or when idle
  assign busy      = hold_valid | marker_pending | s0_valid | s1_valid | s2_valid;
  assign out_block = (beat == 2'd2) & s1_valid & res_valid;
  assign advance   = ~cfg_take & ~out_block;
  assign pipe_run  = busy & advance;
  assign take      = pipe_run & (beat == 2'd3);
  assign push      = pipe_run & (beat == 2'd2) & s1_valid;

  dsb_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_run),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  dsb_clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  dsb_clock_gate u_beat0_gate (
    .clk     (clk),
    .enable  (pipe_run & (beat == 2'd0)),
    .scan_en (scan_en),
    .gclk    (beat0_clk)
  );

  dsb_clock_gate u_beat1_gate (
    .clk     (clk),
    .enable  (pipe_run & (beat == 2'd1)),
    .scan_en (scan_en),
    .gclk    (beat1_clk)
  );

  dsb_clock_gate u_beat2_gate (
    .clk     (clk),
    .enable  (pipe_run & (beat == 2'd2)),
    .scan_en (scan_en),
    .gclk    (beat2_clk)
  );

  dsb_clock_gate u_update_gate (
    .clk     (clk),
    .enable  (pipe_run & ~beat[0]),
    .scan_en (scan_en),
    .gclk    (update_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= beat + 2'd1;
    end
  end

  // drain of the hold entry, one item per code
  logic entry_marker_only;
  logic last_lane;
  logic release_codes;
  logic release_marker;

  assign entry_marker_only = hold_skip | (hold_code_count == 6'd0);
  assign last_lane         = (lane == hold_code_count - 6'd1);
  assign release_marker    = take & ~marker_pending & hold_valid & ~entry_taken & entry_marker_only;
  assign release_codes     = pipe_run & (beat == 2'd1) & s0_valid & ~s0_marker & s0_last;

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane           <= '0;
      marker_pending <= 1'b0;
      s0_valid       <= 1'b0;
      s0_marker      <= 1'b0;
      s0_last        <= 1'b0;
    end else if (marker_pending) begin
      marker_pending <= 1'b0;
      s0_valid       <= 1'b1;
      s0_marker      <= 1'b1;
      s0_last        <= 1'b0;
    end else if (hold_valid && !entry_taken && entry_marker_only) begin
      s0_valid       <= hold_skip | hold_interval_end;
      s0_marker      <= 1'b1;
      s0_last        <= 1'b0;
    end else if (hold_valid && !entry_taken) begin
      s0_valid       <= 1'b1;
      s0_marker      <= 1'b0;
      s0_last        <= last_lane;
      if (last_lane) begin
        lane           <= '0;
        marker_pending <= hold_interval_end;
      end else begin
        lane <= lane + 6'd1;
      end
    end else begin
      s0_valid <= 1'b0;
      s0_last  <= 1'b0;
    end
  end

  // an entry stays taken from its last item until its release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_taken <= 1'b0;
    end else if (take && !marker_pending && hold_valid && !entry_taken
                 && (entry_marker_only || last_lane)) begin
      entry_taken <= 1'b1;
    end else if (hold_release) begin
      entry_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_release <= 1'b0;
    end else begin
      hold_release <= release_codes | release_marker;
    end
  end

  // a pending marker keeps the channel and interval of the last code
  always_ff @(posedge take_clk) begin
    s0_skipped <= ~marker_pending & hold_skip;
    if (!marker_pending) begin
      s0_chan       <= hold_chan;
      s0_code       <= hold_code_base + {1'b0, lane};
      s0_interval   <= hold_info.interval;
      s0_frame      <= hold_info.frame;
      s0_frame_last <= hold_info.frame_last;
      s0_first      <= hold_info.interval == 6'd0;
      s0_lane       <= lane;
    end
  end

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_marker <= 1'b0;
      s2_valid  <= 1'b0;
    end else begin
      s1_valid  <= s0_valid;
      s1_marker <= s0_marker;
      s2_valid  <= s1_valid & ~s1_marker;
    end
  end

  always_ff @(posedge take_clk) begin
    s1_skipped    <= s0_skipped;
    s1_chan       <= s0_chan;
    s1_code       <= s0_code;
    s1_interval   <= s0_interval;
    s1_frame      <= s0_frame;
    s1_frame_last <= s0_frame_last;
    s2_addr       <= {s1_chan, s1_code};
  end

  // trk port, reads in beat 0 and writes in beat 3
  assign track_read  = pipe_run & (beat == 2'd0) & s0_valid & ~s0_marker & ~s0_first;
  assign track_write = pipe_run & (beat == 2'd3) & s2_valid;
  assign init_load   = pipe_run & (beat == 2'd1) & s0_valid & ~s0_marker & s0_first;

  logic [15:0] update;
  logic [15:0] update_re;

  assign mem_enable = cfg_take | track_read | track_write;
  assign mem_write  = cfg_take ? trk_write : track_write;
  assign mem_addr   = cfg_take ? trk_addr : (beat[0] ? s2_addr : {s0_chan, s0_code});
  assign mem_wdata  = cfg_take ? trk_wdata : {update_re, update};

  dsb_sram_512x32 u_trk (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .wmask  ('1),
    .rdata  (mem_rdata)
  );

  // the macro output holds only until the next read, which a
  // configuration access can bring forward, so it is taken at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= track_read;
    end
  end

  dsb_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (read_done | init_load),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  // coefficient of the code in stage 0, TRK_INIT in the first interval of a frame
  logic [31:0] coef_read;
  logic [31:0] coef_multiply;
  logic [15:0] coef_imag_late;

  always_ff @(posedge coef_clk) begin
    coef_read <= read_done ? mem_rdata : trk_init;
  end

  always_ff @(posedge beat0_clk) begin
    coef_multiply  <= coef_read;
    coef_imag_late <= coef_multiply[15:0];
  end

  // despread value of the code in stage 0, taken in beat 1 and moved on
  // for e * conj(X) in the next beat 1
  logic signed [22:0] lane_i;
  logic signed [22:0] lane_q;

  always_comb begin
    lane_i = '0;
    lane_q = '0;
    for (int j = 0; j < LANES; j++) begin
      if (s0_lane == j[5:0]) begin
        lane_i = hold_i[j];
        lane_q = hold_q[j];
      end
    end
  end

  logic signed [22:0] despread_i;
  logic signed [22:0] despread_q;
  logic signed [22:0] x_i;
  logic signed [22:0] x_q;

  always_ff @(posedge beat1_clk) begin
    despread_i <= lane_i;
    despread_q <= lane_q;
    x_i        <= despread_i;
    x_q        <= despread_q;
  end

  // X * g: re in beats 2 and 3, im in beats 0 and 1
  logic signed [22:0] factor_x;
  logic signed [15:0] factor_g;
  logic signed [38:0] product_xg;
  logic signed [39:0] xg;

  assign factor_x   = beat[0] ? despread_q : despread_i;
  assign product_xg = factor_x * factor_g;

  always_comb begin
    case (beat)
      2'd2:    factor_g = coef_read[31:16];
      2'd3:    factor_g = coef_read[15:0];
      2'd0:    factor_g = coef_read[15:0];
      default: factor_g = coef_multiply[31:16];
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    case (beat)
      2'd3:    xg <= xg - 40'(product_xg);
      2'd1:    xg <= xg + 40'(product_xg);
      default: xg <= 40'(product_xg);
    endcase
  end

  // symbol, decision and error, re in beat 0 and im in beat 2
  logic signed [23:0] value;
  logic signed [24:0] decision;
  logic signed [12:0] symbol;
  logic signed [24:0] error;
  logic signed [12:0] symbol_re;
  logic signed [24:0] error_re;
  logic signed [24:0] error_im;

  logic               overflow;
  logic signed [24:0] error_limit;
  logic signed [24:0] error_inside;

  assign value    = clamp24(xg[39:14]);
  assign overflow = (xg[39:37] != 3'b000) && (xg[39:37] != 3'b111);
  assign decision = xg[39] ? -{2'b00, trk_amp} : {2'b00, trk_amp};
  assign symbol   = clamp13(value >>> out_shift);

  // the subtraction starts from the unclamped bits, beside the overflow test
  assign error_limit  = decision - (xg[39] ? -25'sh800000 : 25'sh7fffff);
  assign error_inside = decision - 25'(signed'(xg[37:14]));
  assign error        = overflow ? error_limit : error_inside;

  always_ff @(posedge beat0_clk) begin
    symbol_re <= symbol;
    error_re  <= error;
  end

  always_ff @(posedge beat2_clk) begin
    error_im <= error;
  end

  // e * conj(X): re in beats 2 and 3, im in beats 0 and 1
  logic signed [24:0] factor_e;
  logic signed [22:0] factor_conj;
  logic signed [47:0] product_ex;
  logic signed [48:0] ex;

  assign factor_e    = beat[0] ? error_im : error_re;
  assign factor_conj = (beat[1] ^ beat[0]) ? x_i : x_q;
  assign product_ex  = factor_e * factor_conj;

  always_ff @(posedge pipe_clk) begin
    case (beat)
      2'd3:    ex <= ex + 49'(product_ex);
      2'd1:    ex <= 49'(product_ex) - ex;
      default: ex <= 49'(product_ex);
    endcase
  end

  // g' of re in beat 0 and of im in beat 2
  logic signed [17:0] step_term;
  logic signed [15:0] coef_part;

  assign step_term = clamp18(ex >>> trk_step);
  assign coef_part = beat[1] ? coef_imag_late : coef_multiply[31:16];

  always_ff @(posedge update_clk) begin
    update <= clamp16({{3{coef_part[15]}}, coef_part} + {step_term[17], step_term});
  end

  always_ff @(posedge beat2_clk) begin
    update_re <= update;
  end

  // result stream
  dsb_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (s1_marker) begin
      res_data <= {1'b1, s1_skipped, s1_chan, 6'd0, s1_frame_last,
                   s1_interval, s1_frame, 26'd0};
    end else begin
      res_data <= {2'b00, s1_chan, s1_code, s1_interval, s1_frame,
                   symbol_re, symbol};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid      <= 1'b0;
      interval_event <= '0;
    end else begin
      res_valid      <= push | (res_valid & ~res_ready);
      interval_event <= (push & s1_marker & ~s1_skipped) ? (4'd1 << s1_chan) : 4'd0;
    end
  end

  // checks
  property result_held;
    @(posedge clk) disable iff (!rst_n)
      res_valid && !res_ready |=> res_valid && $stable(res_data);
  endproperty

  property result_spaced;
    @(posedge clk) disable iff (!rst_n)
      res_valid && res_ready |=> !res_valid;
  endproperty

  property result_not_overwritten;
    @(posedge clk) disable iff (!rst_n)
      push |-> !res_valid;
  endproperty

  property config_acknowledged;
    @(posedge clk) disable iff (!rst_n)
      $past(cfg_take, 2) |-> trk_ack;
  endproperty

  property released_while_held;
    @(posedge clk) disable iff (!rst_n)
      hold_release |-> hold_valid;
  endproperty

  // a code takes its lane values from the hold entry in beat 1 of stage 0
  property lane_held;
    @(posedge clk) disable iff (!rst_n)
      pipe_run && beat == 2'd1 && s0_valid && !s0_marker |-> hold_valid;
  endproperty

  // a code is revisited only in a later interval of its channel, so a read
  // never meets a coefficient whose write-back is still in flight
  property read_after_write_free;
    @(posedge clk) disable iff (!rst_n)
      track_read |->
        !(s1_valid && !s1_marker && {s1_chan, s1_code} == {s0_chan, s0_code})
        && !(s2_valid && s2_addr == {s0_chan, s0_code});
  endproperty

  assert property (result_held);
  assert property (result_spaced);
  assert property (result_not_overwritten);
  assert property (config_acknowledged);
  assert property (released_while_held);
  assert property (lane_held);
  assert property (read_after_write_free);

endmodule
