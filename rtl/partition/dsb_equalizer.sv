module dsb_equalizer (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    chip_valid,
  input  logic [23:0]             chip_data,
  input  logic                    chip_first,
  input  logic                    chip_live,
  input  dsb_pkg::interval_info_t chip_info,
  input  logic                    align_taken,
  input  logic                    fe_reset,

  input  logic                    adapt,
  input  logic                    pilot_mode,
  input  logic [6:0]              ref_code,
  input  logic [31:0]             pilot,
  input  logic [5:0]              step,
  input  logic [15:0]             amp,

  input  logic                    tap_write,
  input  logic [2:0]              tap_index,
  input  logic [31:0]             tap_wdata,
  output logic [7:0][31:0]        taps,

  output logic                    eq_valid,
  output logic [31:0]             eq_chip,
  output logic                    eq_first,
  output logic                    eq_live,
  output dsb_pkg::interval_info_t eq_info,
  output logic                    eq_cut,
  output logic                    overflow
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

  function automatic logic [15:0] sat16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'h7fff;
    end
    if (value < -48'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // clamping the shifted term to 18 bits leaves sat16 of the tap sum unchanged
  function automatic logic [17:0] sat18(input logic signed [45:0] value);
    if (value > 46'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -46'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // input queue; an entry is freed when its chip leaves the filter, so the four entries include chips in flight
  logic [2:0]                    write_ptr;
  logic [2:0]                    issue_ptr;
  logic [2:0]                    retire_ptr;
  logic [2:0]                    occupancy;
  logic                          queue_full;
  logic                          push;
  logic [3:0][23:0]              entry_data;
  logic [3:0]                    entry_first;
  logic [3:0]                    entry_live;
  logic [3:0]                    entry_taken;
  dsb_pkg::interval_info_t [3:0] entry_info;

  assign occupancy  = write_ptr - retire_ptr;
  assign queue_full = occupancy[2];
  assign push       = chip_valid & ~queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      overflow  <= 1'b0;
    end else begin
      overflow <= chip_valid & queue_full;
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
    end
  end

  // a front-end reset cuts the interval being written once the chips
  // accepted before it have left the filter. A chip pushed after the reset
  // cuts it in order by itself, since it is either not live or a first.
  logic flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (push) begin
      flushing <= 1'b0;
    end else if (fe_reset) begin
      flushing <= 1'b1;
    end else if (occupancy == 3'd0) begin
      flushing <= 1'b0;
    end
  end

  assign eq_cut = flushing & (occupancy == 3'd0);

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic                    gclk;
    logic [23:0]             data;
    logic                    first;
    logic                    live;
    logic                    taken;
    dsb_pkg::interval_info_t info;

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_ptr[1:0] == i),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        data  <= '0;
        first <= 1'b0;
        live  <= 1'b0;
        taken <= 1'b0;
        info  <= '0;
      end else begin
        data  <= chip_data;
        first <= chip_first;
        live  <= chip_live;
        taken <= align_taken;
        info  <= chip_info;
      end
    end

    assign entry_data[i]  = data;
    assign entry_first[i] = first;
    assign entry_live[i]  = live;
    assign entry_taken[i] = taken;
    assign entry_info[i]  = info;
  end

  logic                    head_ready;
  logic [23:0]             head_data;
  logic                    head_first;
  logic                    head_live;
  logic                    head_taken;
  logic [6:0]              head_hop;

  assign head_ready = (issue_ptr != write_ptr);
  assign head_data  = entry_data[issue_ptr[1:0]];
  assign head_first = entry_first[issue_ptr[1:0]];
  assign head_live  = entry_live[issue_ptr[1:0]];
  assign head_taken = entry_taken[issue_ptr[1:0]];
  assign head_hop   = entry_info[issue_ptr[1:0]].hop;

  // sequencing
  logic       fir_busy;
  logic [3:0] fir_step;
  logic       issue_code;
  logic       issue_first;
  logic       update_due;
  logic       update_busy;
  logic       update_error;
  logic       update_issue;
  logic [4:0] update_index;
  logic [7:0] interval_count;
  logic       interval_live;
  logic       code_zero;
  logic [6:0] code_index;
  logic       pipe_empty;
  logic       pop;
  logic       start_update;
  logic       last_update_write;

  logic       s0_valid;
  logic       s1_valid;
  logic       s2_valid;

  // the update starts once the 128th chip has left the filter, and later chips wait for the new taps
  assign pipe_empty   = ~s0_valid & ~s1_valid & ~s2_valid & ~eq_valid;
  assign pop          = head_ready & ~update_due & ~update_busy & (~fir_busy | (fir_step == 4'd15));
  assign start_update = update_due & ~update_busy & ~fir_busy & pipe_empty;

  // reference code chip of the popped chip
  logic [6:0] physical_code;
  logic       next_code;

  assign physical_code = ref_code + head_hop;

  always_comb begin
    if (head_first) begin
      next_code = CODE_BITS[physical_code - 7'd1];
    end else begin
      next_code = code_zero | (interval_count == 8'd127) | CODE_BITS[code_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ptr      <= '0;
      fir_busy       <= 1'b0;
      fir_step       <= '0;
      issue_code     <= 1'b0;
      issue_first    <= 1'b0;
      update_due     <= 1'b0;
      interval_count <= '0;
      interval_live  <= 1'b0;
      code_zero      <= 1'b0;
      code_index     <= '0;
    end else begin
      if (pop) begin
        issue_ptr   <= issue_ptr + 3'd1;
        fir_busy    <= 1'b1;
        fir_step    <= '0;
        issue_code  <= next_code;
        issue_first <= head_first;
        if (head_first) begin
          interval_count <= 8'd1;
          interval_live  <= head_live;
          code_zero      <= (physical_code == 7'd0);
          code_index     <= (physical_code == 7'd127) ? 7'd0 : physical_code;
        end else begin
          if (interval_count != 8'd128) begin
            interval_count <= interval_count + 8'd1;
          end
          interval_live <= interval_live & head_live;
          update_due    <= (interval_count == 8'd127) & interval_live & head_live & adapt;
          code_index    <= (code_index == 7'd126) ? 7'd0 : code_index + 7'd1;
        end
      end else if (fir_busy) begin
        fir_step <= fir_step + 4'd1;
        if (fir_step == 4'd15) begin
          fir_busy <= 1'b0;
        end
      end
      if (start_update) begin
        update_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy  <= 1'b0;
      update_error <= 1'b0;
      update_issue <= 1'b0;
      update_index <= '0;
    end else begin
      update_error <= start_update;
      if (start_update) begin
        update_busy <= 1'b1;
      end
      if (update_error) begin
        update_issue <= 1'b1;
        update_index <= '0;
      end else if (update_issue) begin
        update_index <= update_index + 5'd1;
        if (update_index == 5'd31) begin
          update_issue <= 1'b0;
        end
      end
      if (last_update_write) begin
        update_busy <= 1'b0;
      end
    end
  end

  // delay line, x[n - k] in delay[k]
  logic             delay_gclk;
  logic [7:0][23:0] delay;

  dsb_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (delay_gclk)
  );

  always_ff @(posedge delay_gclk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay[0] <= head_data;
      for (int k = 1; k < 8; k++) begin
        delay[k] <= head_taken ? 24'd0 : delay[k - 1];
      end
    end
  end

  // despread output z, which turns into the error e = d - z for the update
  logic               sum_gclk;
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [24:0] amp_scaled;
  logic signed [24:0] decision_re;
  logic signed [24:0] decision_im;
  logic signed [24:0] y_re;
  logic signed [24:0] y_im;
  logic               out_code;
  logic [1:0]         retire_slot;

  assign amp_scaled = {2'b00, amp, 7'd0};

  always_comb begin
    if (pilot_mode) begin
      decision_re = {{2{pilot[31]}}, pilot[31:16], 7'd0};
      decision_im = {{2{pilot[15]}}, pilot[15:0], 7'd0};
    end else begin
      decision_re = sum_re[24] ? -amp_scaled : amp_scaled;
      decision_im = sum_im[24] ? -amp_scaled : amp_scaled;
    end
  end

  assign retire_slot = retire_ptr[1:0];
  assign y_re        = 25'(signed'(eq_chip[31:16]));
  assign y_im        = 25'(signed'(eq_chip[15:0]));

  dsb_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (eq_valid | update_error),
    .scan_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (update_error) begin
      sum_re <= decision_re - sum_re;
      sum_im <= decision_im - sum_im;
    end else begin
      sum_re <= (entry_first[retire_slot] ? 25'sd0 : sum_re) + (out_code ? y_re : -y_re);
      sum_im <= (entry_first[retire_slot] ? 25'sd0 : sum_im) + (out_code ? y_im : -y_im);
    end
  end

  // tap correlations r[k], a ring that turns once per chip and once per update
  logic             ring_gclk;
  logic             ring_turn;
  logic [7:0][39:0] ring;
  logic [39:0]      ring_in;

  dsb_clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (ring_turn),
    .scan_en (scan_en),
    .gclk    (ring_gclk)
  );

  always_ff @(posedge ring_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        ring[k] <= ring[k + 1];
      end
      ring[7] <= ring_in;
    end
  end

  // operand select; the tap read also serves the update's write stage
  logic [2:0]         write_tap;
  logic [2:0]         read_tap;
  logic [31:0]        tap_read;
  logic [1:0]         update_phase;
  logic signed [11:0] tap_x_re;
  logic signed [11:0] tap_x_im;
  logic signed [24:0] error_part;
  logic [19:0]        ring_part;

  assign read_tap     = fir_busy ? fir_step[3:1] : write_tap;
  assign tap_read     = taps[read_tap];
  assign update_phase = update_index[1:0];
  assign tap_x_re     = delay[fir_step[3:1]][23:12];
  assign tap_x_im     = delay[fir_step[3:1]][11:0];
  assign error_part   = (update_phase == 2'd1 || update_phase == 2'd2) ? sum_im : sum_re;
  assign ring_part    = update_phase[0] ? ring[0][19:0] : ring[0][39:20];

  logic signed [24:0] s0_a_coef;
  logic signed [11:0] s0_a_data;
  logic signed [24:0] s0_b_coef;
  logic signed [11:0] s0_b_data;
  logic               s0_update;
  logic [1:0]         s0_phase;
  logic [2:0]         s0_tap;
  logic               s0_clear;
  logic               s0_last;
  logic               s0_code;
  logic               s0_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid  <= 1'b0;
      s0_a_coef <= '0;
      s0_a_data <= '0;
      s0_b_coef <= '0;
      s0_b_data <= '0;
      s0_update <= 1'b0;
      s0_phase  <= '0;
      s0_tap    <= '0;
      s0_clear  <= 1'b0;
      s0_last   <= 1'b0;
      s0_code   <= 1'b0;
      s0_first  <= 1'b0;
    end else begin
      s0_valid  <= fir_busy | update_issue;
      s0_update <= ~fir_busy;
      s0_code   <= issue_code;
      s0_first  <= issue_first;
      if (fir_busy) begin
        s0_a_coef <= 25'(signed'(tap_read[31:16]));
        s0_b_coef <= 25'(signed'(tap_read[15:0]));
        s0_a_data <= fir_step[0] ? tap_x_im : tap_x_re;
        s0_b_data <= fir_step[0] ? tap_x_re : tap_x_im;
        s0_phase  <= {1'b0, fir_step[0]};
        s0_tap    <= fir_step[3:1];
        s0_clear  <= (fir_step[3:1] == 3'd0);
        s0_last   <= (fir_step == 4'd15);
      end else begin
        s0_a_coef <= error_part;
        s0_b_coef <= error_part;
        s0_a_data <= {1'b0, ring_part[10:0]};
        s0_b_data <= 12'(signed'(ring_part[19:11]));
        s0_phase  <= update_phase;
        s0_tap    <= update_index[4:2];
        s0_clear  <= ~update_phase[0];
        s0_last   <= (update_index == 5'd31);
      end
    end
  end

  // the ring takes x[n - k] from the phase 0 operands, which hold re in a and im in b
  logic signed [19:0] corr_base_re;
  logic signed [19:0] corr_base_im;
  logic signed [19:0] corr_x_re;
  logic signed [19:0] corr_x_im;
  logic               corr_add;

  assign corr_add     = s0_valid & ~s0_update & ~s0_phase[0];
  assign corr_base_re = s0_first ? 20'sd0 : signed'(ring[0][39:20]);
  assign corr_base_im = s0_first ? 20'sd0 : signed'(ring[0][19:0]);
  assign corr_x_re    = s0_code ? 20'(s0_a_data) : -20'(s0_a_data);
  assign corr_x_im    = s0_code ? 20'(s0_b_data) : -20'(s0_b_data);
  assign ring_turn    = corr_add | (update_issue & (update_phase == 2'd3));
  assign ring_in      = corr_add ? {corr_base_re + corr_x_re, corr_base_im + corr_x_im} : ring[0];

  // products
  logic signed [36:0] s1_a;
  logic signed [36:0] s1_b;
  logic               s1_update;
  logic [1:0]         s1_phase;
  logic [2:0]         s1_tap;
  logic               s1_clear;
  logic               s1_last;
  logic               s1_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_a      <= '0;
      s1_b      <= '0;
      s1_update <= 1'b0;
      s1_phase  <= '0;
      s1_tap    <= '0;
      s1_clear  <= 1'b0;
      s1_last   <= 1'b0;
      s1_code   <= 1'b0;
    end else begin
      s1_valid  <= s0_valid;
      s1_a      <= s0_a_coef * s0_a_data;
      s1_b      <= s0_b_coef * s0_b_data;
      s1_update <= s0_update;
      s1_phase  <= s0_phase;
      s1_tap    <= s0_tap;
      s1_clear  <= s0_clear;
      s1_last   <= s0_last;
      s1_code   <= s0_code;
    end
  end

  // accumulate: filter re = a - b and im = a + b over the taps, update products a + b * 2^11
  logic signed [45:0] acc_main;
  logic signed [31:0] acc_im;
  logic signed [45:0] acc_base;
  logic signed [45:0] term_a;
  logic signed [45:0] term_b;
  logic signed [45:0] acc_sum;
  logic               to_im;
  logic               negate_a;
  logic               negate_b;
  logic               s2_update;
  logic [1:0]         s2_phase;
  logic [2:0]         s2_tap;
  logic               s2_last;

  assign to_im    = ~s1_update & s1_phase[0];
  assign negate_a = s1_update & (s1_phase == 2'd3);
  assign negate_b = s1_update ? (s1_phase == 2'd3) : ~s1_phase[0];
  assign acc_base = s1_clear ? 46'sd0 : (to_im ? 46'(acc_im) : acc_main);
  assign term_a   = negate_a ? -46'(s1_a) : 46'(s1_a);
  assign term_b   = (negate_b ? -46'(s1_b) : 46'(s1_b)) <<< (s1_update ? 11 : 0);
  assign acc_sum  = acc_base + term_a + term_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      acc_main  <= '0;
      acc_im    <= '0;
      s2_update <= 1'b0;
      s2_phase  <= '0;
      s2_tap    <= '0;
      s2_last   <= 1'b0;
      out_code  <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s2_update <= s1_update;
      s2_phase  <= s1_phase;
      s2_tap    <= s1_tap;
      s2_last   <= s1_last;
      if (s1_valid && to_im) begin
        acc_im <= acc_sum[31:0];
      end
      if (s1_valid && !to_im) begin
        acc_main <= acc_sum;
      end
      if (s1_valid && !s1_update && s1_last) begin
        out_code <= s1_code;
      end
    end
  end

  // filter output, shown for one cycle before the next chip overwrites acc_main
  assign eq_chip  = {sat16(48'(acc_main >>> 10)), sat16(48'(acc_im >>> 10))};
  assign eq_first = eq_valid & entry_first[retire_slot];
  assign eq_live  = eq_valid & entry_live[retire_slot];
  assign eq_info  = entry_info[retire_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid   <= 1'b0;
      retire_ptr <= '0;
    end else begin
      eq_valid <= s1_valid & ~s1_update & s1_last;
      if (eq_valid) begin
        retire_ptr <= retire_ptr + 3'd1;
      end
    end
  end

  // tap update: w[k] = sat16(w[k] + (acc >>> step)), real part then imaginary part
  logic        update_write;
  logic        update_imag;
  logic [17:0] shifted;
  logic [15:0] tap_sum;

  assign update_write      = s2_valid & s2_update & s2_phase[0];
  assign update_imag       = s2_phase[1];
  assign write_tap         = s2_tap;
  assign last_update_write = update_write & s2_last;
  assign shifted           = sat18(acc_main >>> step);
  assign tap_sum           = sat16(48'(signed'(update_imag ? tap_read[15:0] : tap_read[31:16])) + 48'(signed'(shifted)));

  // taps, one gate for each half of each tap
  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic        config_hit;
    logic        update_hit;
    logic [1:0]  gclk;
    logic [15:0] tap_re;
    logic [15:0] tap_im;

    assign config_hit = tap_write & (tap_index == k);
    assign update_hit = update_write & (write_tap == k);

    dsb_clock_gate u_gate_re (
      .clk     (clk),
      .enable  (config_hit | (update_hit & ~update_imag)),
      .scan_en (scan_en),
      .gclk    (gclk[1])
    );

    dsb_clock_gate u_gate_im (
      .clk     (clk),
      .enable  (config_hit | (update_hit & update_imag)),
      .scan_en (scan_en),
      .gclk    (gclk[0])
    );

    always_ff @(posedge gclk[1] or negedge rst_n) begin
      if (!rst_n) begin
        tap_re <= (k == 0) ? 16'h4000 : 16'h0000;
      end else begin
        tap_re <= config_hit ? tap_wdata[31:16] : tap_sum;
      end
    end

    always_ff @(posedge gclk[0] or negedge rst_n) begin
      if (!rst_n) begin
        tap_im <= '0;
      end else begin
        tap_im <= config_hit ? tap_wdata[15:0] : tap_sum;
      end
    end

    assign taps[k] = {tap_re, tap_im};
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) eq_valid |-> occupancy != 3'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(fir_busy && update_busy));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> !update_busy && !update_due);
  assert property (@(posedge clk) disable iff (!rst_n) (update_write || update_issue) |-> update_busy);
  assert property (@(posedge clk) disable iff (!rst_n) start_update |-> pipe_empty);

endmodule
