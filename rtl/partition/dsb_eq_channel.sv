module dsb_eq_channel #(
  parameter int DEPTH      = 3,
  parameter int CORR_WIDTH = 16,
  parameter int SUM_WIDTH  = 20
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               chip_valid,
  input  logic [23:0]                        chip_data,
  input  logic                               chip_first,
  input  logic                               chip_live,
  input  dsb_pkg::interval_info_t            chip_info,
  input  logic                               align_taken,
  input  logic                               fe_reset,
  output logic                               overflow,

  input  logic                               adapt,
  input  logic [6:0]                         ref_code,

  output logic                               chip_ready,
  output logic                               update_ready,
  input  logic                               start_chip,
  input  logic                               start_update,
  input  logic                               chip_done,
  input  logic                               chip_out,
  output logic [23:0]                        head_data,
  output logic                               head_first,
  output logic                               head_live,
  output logic                               head_taken,
  output logic                               head_code,
  output dsb_pkg::interval_info_t            out_info,
  output logic                               cut,

  input  logic                               delay_turn,
  input  logic [1:0][23:0]                   delay_in,
  output logic [1:0][23:0]                   delay_out,

  input  logic                               corr_turn,
  input  logic [1:0][2*CORR_WIDTH-1:0]       corr_in,
  output logic [1:0][2*CORR_WIDTH-1:0]       corr_out,

  input  logic                               sum_write,
  input  logic [2*SUM_WIDTH-1:0]             sum_in,
  output logic [2*SUM_WIDTH-1:0]             sum,

  input  logic                               tap_write,
  input  logic [2:0]                         tap_index,
  input  logic [31:0]                        tap_wdata,
  input  logic                               update_write,
  input  logic [2:0]                         update_tap,
  input  logic [31:0]                        update_word,
  output logic [7:0][31:0]                   taps
);

  // base sequence of x^7 + x + 1, s[n] in bit n
  function automatic logic [126:0] base_sequence();
    logic [126:0] bits;
    bits[6:0] = '1;
    for (int n = 0; n < 120; n++) begin
      bits[n + 7] = bits[n + 1] ^ bits[n];
    end
    return bits;
  endfunction

  // bit 127 is read only at the first chip of physical code 0, which is +1
  localparam logic [127:0] CODE_BITS = {1'b1, base_sequence()};

  localparam int SLOT_WIDTH = $clog2(DEPTH);

  // input queue
  logic [SLOT_WIDTH-1:0]     write_slot;
  logic [SLOT_WIDTH-1:0]     read_slot;
  logic [SLOT_WIDTH:0]       count;
  logic [1:0]                flight;
  logic [1:0]                info_count;
  logic                      room;
  logic                      discarding;
  logic                      push;
  logic                      push_first;
  logic [DEPTH-1:0][23:0]    entry_data;
  logic [DEPTH-1:0]          entry_first;
  logic [DEPTH-1:0]          entry_live;
  logic [DEPTH-1:0]          entry_taken;

  // after a drop, chips are dropped until an fe_first is taken, because a chip that
  // followed a dropped fe_first would otherwise join the interval before it
  assign room       = (count != DEPTH) & (~chip_first | (info_count != 2'd2));
  assign push       = chip_valid & room & (chip_first | ~discarding);
  assign push_first = push & chip_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      count      <= '0;
      flight     <= '0;
      overflow   <= 1'b0;
      discarding <= 1'b0;
    end else begin
      overflow <= chip_valid & ~push;
      if (push_first) begin
        discarding <= 1'b0;
      end else if (chip_valid && !push) begin
        discarding <= 1'b1;
      end
      if (push) begin
        write_slot <= (write_slot == DEPTH - 1) ? '0 : write_slot + 1'b1;
      end
      if (chip_done) begin
        read_slot <= (read_slot == DEPTH - 1) ? '0 : read_slot + 1'b1;
      end
      count  <= count + push - chip_done;
      flight <= flight + start_chip - chip_out;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        gclk;
    logic [23:0] data;
    logic        first;
    logic        live;
    logic        taken;

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_slot == i),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data  <= '0;
        first <= 1'b0;
        live  <= 1'b0;
        taken <= 1'b0;
      end else begin
        data  <= chip_data;
        first <= chip_first;
        live  <= chip_live;
        taken <= align_taken;
      end
    end

    assign entry_data[i]  = data;
    assign entry_first[i] = first;
    assign entry_live[i]  = live;
    assign entry_taken[i] = taken;
  end

  assign head_data  = entry_data[read_slot];
  assign head_first = entry_first[read_slot];
  assign head_live  = entry_live[read_slot];
  assign head_taken = entry_taken[read_slot];

  // interval information, written at a first chip and read when it starts and when it leaves
  logic                          info_write_slot;
  logic                          info_start_slot;
  logic                          info_out_slot;
  logic                          out_first;
  dsb_pkg::interval_info_t [1:0] info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write_slot <= 1'b0;
      info_start_slot <= 1'b0;
      info_out_slot   <= 1'b0;
      info_count      <= '0;
      out_first       <= 1'b0;
    end else begin
      if (push_first) begin
        info_write_slot <= ~info_write_slot;
      end
      if (start_chip && head_first) begin
        info_start_slot <= ~info_start_slot;
      end
      if (chip_out && out_first) begin
        info_out_slot <= ~info_out_slot;
      end
      info_count <= info_count + push_first - (chip_out & out_first);
      if (start_chip) begin
        out_first <= head_first;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_info
    logic                    gclk;
    dsb_pkg::interval_info_t held;

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (push_first && info_write_slot == i),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= chip_info;
      end
    end

    assign info[i] = held;
  end

  assign out_info = info[info_out_slot];

  // front-end reset cut, once the chips accepted before it have left the filter
  logic flushing;
  logic empty;

  assign empty = (count == '0) & (flight == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (push) begin
      flushing <= 1'b0;
    end else if (fe_reset) begin
      flushing <= 1'b1;
    end else if (empty) begin
      flushing <= 1'b0;
    end
  end

  assign cut = flushing & empty;

  // interval count and reference code
  logic [7:0] interval_count;
  logic       interval_live;
  logic       code_zero;
  logic [6:0] code_index;
  logic       update_due;
  logic [6:0] physical_code;

  assign physical_code = ref_code + info[info_start_slot].hop;

  always_comb begin
    if (head_first) begin
      head_code = CODE_BITS[physical_code - 7'd1];
    end else begin
      head_code = code_zero | (interval_count == 8'd127) | CODE_BITS[code_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
      interval_live  <= 1'b0;
      code_zero      <= 1'b0;
      code_index     <= '0;
      update_due     <= 1'b0;
    end else begin
      if (start_chip && head_first) begin
        interval_count <= 8'd1;
        interval_live  <= head_live;
        code_zero      <= (physical_code == 7'd0);
        code_index     <= (physical_code == 7'd127) ? 7'd0 : physical_code;
      end else if (start_chip) begin
        if (interval_count != 8'd128) begin
          interval_count <= interval_count + 8'd1;
        end
        interval_live <= interval_live & head_live;
        update_due    <= (interval_count == 8'd127) & interval_live & head_live & adapt;
        code_index    <= (code_index == 7'd126) ? 7'd0 : code_index + 7'd1;
      end
      if (start_update) begin
        update_due <= 1'b0;
      end
    end
  end

  // a chip waits until the one before it has left the filter, and the update
  // until the 128th chip has reached the despread sum
  assign chip_ready   = (count != '0) & ~update_due & (flight == 2'd0);
  assign update_ready = update_due & (flight == 2'd0);

  // delay line, turned by two places each filter cycle
  logic             delay_gclk;
  logic [6:0][23:0] delay;

  dsb_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (delay_turn),
    .scan_en (scan_en),
    .gclk    (delay_gclk)
  );

  always_ff @(posedge delay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        delay[k] <= delay[k + 2];
      end
      delay[5] <= delay_in[0];
      delay[6] <= delay_in[1];
    end
  end

  assign delay_out[0] = delay[0];
  assign delay_out[1] = delay[1];

  // tap correlations, turned by two places each filter cycle and every second update cycle
  logic                              corr_gclk;
  logic [7:0][2*CORR_WIDTH-1:0]      corr;

  dsb_clock_gate u_corr_gate (
    .clk     (clk),
    .enable  (corr_turn),
    .scan_en (scan_en),
    .gclk    (corr_gclk)
  );

  always_ff @(posedge corr_gclk or negedge rst_n) begin
    if (!rst_n) begin
      corr <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        corr[k] <= corr[k + 2];
      end
      corr[6] <= corr_in[0];
      corr[7] <= corr_in[1];
    end
  end

  assign corr_out[0] = corr[0];
  assign corr_out[1] = corr[1];

  // despread sum z, then the error e
  logic sum_gclk;

  dsb_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_write),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= sum_in;
    end
  end

  // taps
  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic        config_hit;
    logic        update_hit;
    logic        gclk;
    logic [31:0] tap;

    assign config_hit = tap_write & (tap_index == k);
    assign update_hit = update_write & (update_tap == k);

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (config_hit | update_hit),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        tap <= (k == 0) ? 32'h40000000 : 32'h00000000;
      end else begin
        tap <= config_hit ? tap_wdata : update_word;
      end
    end

    assign taps[k] = tap;
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) count <= DEPTH);
  assert property (@(posedge clk) disable iff (!rst_n) info_count <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) flight <= 2'd1);
  assert property (@(posedge clk) disable iff (!rst_n) start_chip |-> chip_ready);
  assert property (@(posedge clk) disable iff (!rst_n) start_update |-> update_ready);
  assert property (@(posedge clk) disable iff (!rst_n) chip_done |-> count != '0);
  assert property (@(posedge clk) disable iff (!rst_n) chip_out |-> flight != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (start_chip && head_first) |-> info_count != 2'd0);

  a_update_kept: assert property (@(posedge clk) disable iff (!rst_n)
    update_due && !start_update |=> update_due);

endmodule
