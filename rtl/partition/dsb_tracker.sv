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

  // every code takes two cycles: the read of trk in phase 0 and the
  // write-back of an older code in phase 1
  logic        phase;
  logic        busy;
  logic        advance;
  logic        pipe_run;
  logic        push;
  logic        out_block;
  logic        cfg_take;
  logic        cfg_issued;
  logic        cfg_issued_read;
  logic        track_read;
  logic        track_write;
  logic        read_done;

  logic        mem_enable;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  logic        pipe_clk;
  logic        read_cycle_clk;
  logic        write_cycle_clk;
  logic        coef_clk;
  logic        cfg_clk;
  logic        result_clk;

  logic                    lane_taken_last;
  logic                    entry_marker_only;
  logic                    last_lane;
  logic [5:0]              lane;
  logic                    marker_pending;
  logic signed [22:0]      lane_i;
  logic signed [22:0]      lane_q;

  typedef struct packed {
    logic               skipped;
    logic [1:0]         chan;
    logic [6:0]         code;
    logic [5:0]         interval;
    logic [7:0]         frame;
    logic               frame_last;
    logic signed [22:0] i;
    logic signed [22:0] q;
  } item_t;

  // code items: 0 reads trk, 3 leaves as a result, 5 writes trk back
  logic                    item0_valid;
  logic                    item0_marker;
  logic                    item0_first;
  item_t                   item0;
  logic                    item1_valid;
  logic                    item1_marker;
  logic                    item1_first;
  item_t                   item1;
  logic                    item2_valid;
  logic                    item2_marker;
  item_t                   item2;
  logic                    item3_valid;
  logic                    item3_marker;
  item_t                   item3;

  logic                    item4_valid;
  logic [8:0]              item4_addr;
  logic                    item5_valid;
  logic [8:0]              item5_addr;

  // coefficient, despread value and update
  logic [31:0]             coef_raw;
  logic [31:0]             coef_sel;
  logic [31:0]             coef1;
  logic [31:0]             coef2;
  logic [31:0]             coef3;
  logic [31:0]             coef4;
  logic signed [15:0]      coef_a;
  logic signed [15:0]      coef_b;
  logic signed [38:0]      prod_a;
  logic signed [38:0]      prod_b;
  logic signed [39:0]      xg_full;
  logic signed [25:0]      xg_sum;
  logic signed [23:0]      value;
  logic signed [24:0]      decision;
  logic signed [12:0]      sym;
  logic signed [12:0]      sym_prev;
  logic signed [24:0]      err;
  logic signed [24:0]      err_prev;
  logic signed [24:0]      err_prev2;
  logic signed [24:0]      err_b;
  logic signed [47:0]      corr_a;
  logic signed [47:0]      corr_b;
  logic signed [48:0]      corr_sum;
  logic signed [17:0]      step_term;
  logic signed [15:0]      coef_part;
  logic signed [15:0]      coef_next;
  logic signed [15:0]      coef_new;
  logic [31:0]             write_data;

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

  // pipeline clocks, all stopped by a stall or when idle; registers that
  // hold one code for two cycles load on the read or the write cycle alone
  assign busy = hold_valid | marker_pending | item0_valid | item1_valid | item2_valid
              | item3_valid | item4_valid | item5_valid;

  assign out_block = ~phase & item3_valid & res_valid;
  assign advance   = ~cfg_take & ~out_block;
  assign pipe_run  = busy & advance;
  assign push      = pipe_run & ~phase & item3_valid;

  dsb_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (pipe_run),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  dsb_clock_gate u_read_cycle_gate (
    .clk     (clk),
    .enable  (pipe_run & ~phase),
    .scan_en (scan_en),
    .gclk    (read_cycle_clk)
  );

  dsb_clock_gate u_write_cycle_gate (
    .clk     (clk),
    .enable  (pipe_run & phase),
    .scan_en (scan_en),
    .gclk    (write_cycle_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // trk port
  assign track_read  = pipe_run & ~phase & item0_valid & ~item0_marker & ~item0_first;
  assign track_write = pipe_run & phase & item5_valid;

  assign mem_enable = cfg_take | track_read | track_write;
  assign mem_write  = cfg_take ? trk_write : track_write;
  assign mem_addr   = cfg_take ? trk_addr : (phase ? item5_addr : {item0.chan, item0.code});
  assign mem_wdata  = cfg_take ? trk_wdata : write_data;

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
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_raw <= mem_rdata;
  end

  // lane select
  always_comb begin
    lane_i = '0;
    lane_q = '0;
    for (int j = 0; j < LANES; j++) begin
      if (lane == j[5:0]) begin
        lane_i = hold_i[j];
        lane_q = hold_q[j];
      end
    end
  end

  // drain of the hold entry, one item per code
  assign entry_marker_only = hold_skip | (hold_code_count == 6'd0);
  assign last_lane         = (lane == hold_code_count - 6'd1);
  assign lane_taken_last   = pipe_run & phase & ~marker_pending & hold_valid
                           & (entry_marker_only | last_lane);

  always_ff @(posedge write_cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane           <= '0;
      marker_pending <= 1'b0;
      item0_valid    <= 1'b0;
      item0_marker   <= 1'b0;
    end else if (marker_pending) begin
      marker_pending <= 1'b0;
      item0_valid    <= 1'b1;
      item0_marker   <= 1'b1;
    end else if (hold_valid && entry_marker_only) begin
      item0_valid    <= hold_skip | hold_interval_end;
      item0_marker   <= 1'b1;
    end else if (hold_valid) begin
      item0_valid    <= 1'b1;
      item0_marker   <= 1'b0;
      if (last_lane) begin
        lane           <= '0;
        marker_pending <= hold_interval_end;
      end else begin
        lane <= lane + 6'd1;
      end
    end else begin
      item0_valid <= 1'b0;
    end
  end

  // a pending marker keeps the channel and interval of the last code
  always_ff @(posedge write_cycle_clk) begin
    item0.skipped <= ~marker_pending & hold_skip;
    if (!marker_pending) begin
      item0.chan       <= hold_chan;
      item0.code       <= hold_code_base + {1'b0, lane};
      item0.interval   <= hold_info.interval;
      item0.frame      <= hold_info.frame;
      item0.frame_last <= hold_info.frame_last;
      item0_first      <= hold_info.interval == 6'd0;
      item0.i          <= lane_i;
      item0.q          <= lane_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_release <= 1'b0;
    end else begin
      hold_release <= lane_taken_last;
    end
  end

  // item stages
  always_ff @(posedge write_cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      item1_valid  <= 1'b0;
      item1_marker <= 1'b0;
      item2_valid  <= 1'b0;
      item2_marker <= 1'b0;
      item3_valid  <= 1'b0;
      item3_marker <= 1'b0;
      item4_valid  <= 1'b0;
      item5_valid  <= 1'b0;
    end else begin
      item1_valid  <= item0_valid;
      item1_marker <= item0_marker;
      item2_valid  <= item1_valid;
      item2_marker <= item1_marker;
      item3_valid  <= item2_valid;
      item3_marker <= item2_marker;
      item4_valid  <= item3_valid & ~item3_marker;
      item5_valid  <= item4_valid;
    end
  end

  always_ff @(posedge write_cycle_clk) begin
    item1_first <= item0_first;
    item1       <= item0;
    item2       <= item1;
    item3       <= item2;
    item4_addr  <= {item3.chan, item3.code};
    item5_addr  <= item4_addr;
  end

  // coefficient of the code, TRK_INIT in the first interval of a frame
  assign coef_sel = item1_first ? trk_init : coef_raw;

  always_ff @(posedge read_cycle_clk) begin
    coef1 <= coef_sel;
    coef2 <= coef1;
    coef3 <= coef2;
    coef4 <= coef3;
  end

  // X * g, the real part in phase 0 and the imaginary part in phase 1
  assign coef_a = phase ? coef1[15:0] : coef_sel[31:16];
  assign coef_b = phase ? coef1[31:16] : coef_sel[15:0];

  assign xg_full = phase ? prod_a - prod_b : prod_a + prod_b;

  always_ff @(posedge pipe_clk) begin
    prod_a <= item1.i * coef_a;
    prod_b <= item1.q * coef_b;
    xg_sum <= xg_full[39:14];
  end

  // symbol, decision and error
  assign value    = clamp24(xg_sum);
  assign decision = value[23] ? -{2'b00, trk_amp} : {2'b00, trk_amp};

  always_ff @(posedge pipe_clk) begin
    sym       <= clamp13(value >>> out_shift);
    err       <= decision - {value[23], value};
    sym_prev  <= sym;
    err_prev  <= err;
    err_prev2 <= err_prev;
  end

  // e * conj(X), the real part in phase 0 and the imaginary part in phase 1
  assign err_b = phase ? err_prev2 : err;

  always_ff @(posedge pipe_clk) begin
    corr_a    <= err_prev * item3.i;
    corr_b    <= err_b * item3.q;
    corr_sum  <= phase ? corr_a + corr_b : corr_a - corr_b;
    step_term <= clamp18(corr_sum >>> trk_step);
  end

  // updated coefficient, written back in the next phase 1
  assign coef_part = phase ? coef4[31:16] : coef4[15:0];
  assign coef_next = clamp16({{3{coef_part[15]}}, coef_part} + {step_term[17], step_term});

  always_ff @(posedge pipe_clk) begin
    coef_new   <= coef_next;
    write_data <= {coef_new, coef_next};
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
    end else if (item3_marker) begin
      res_data <= {1'b1, item3.skipped, item3.chan, 6'd0, item3.frame_last,
                   item3.interval, item3.frame, 26'd0};
    end else begin
      res_data <= {2'b00, item3.chan, item3.code, item3.interval, item3.frame,
                   sym_prev, sym};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid      <= 1'b0;
      interval_event <= '0;
    end else begin
      res_valid      <= push | (res_valid & ~res_ready);
      interval_event <= (push & item3_marker & ~item3.skipped) ? (4'd1 << item3.chan) : 4'd0;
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

  // a code is revisited only in a later interval of its channel, so a read
  // never meets a coefficient whose write-back is still in flight
  property read_after_write_free;
    @(posedge clk) disable iff (!rst_n)
      track_read |->
        !(item1_valid && !item1_marker && {item1.chan, item1.code} == {item0.chan, item0.code})
        && !(item2_valid && !item2_marker && {item2.chan, item2.code} == {item0.chan, item0.code})
        && !(item3_valid && !item3_marker && {item3.chan, item3.code} == {item0.chan, item0.code})
        && !(item4_valid && item4_addr == {item0.chan, item0.code})
        && !(item5_valid && item5_addr == {item0.chan, item0.code});
  endproperty

  assert property (result_held);
  assert property (result_spaced);
  assert property (result_not_overwritten);
  assert property (config_acknowledged);
  assert property (released_while_held);
  assert property (read_after_write_free);

endmodule
