module dsb_equalizer (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [3:0]                    chip_valid,
  input  logic [23:0]                   chip_data,
  input  logic                          chip_first,
  input  logic                          chip_live,
  input  dsb_pkg::interval_info_t [3:0] chip_info,
  input  logic [3:0]                    align_taken,
  input  logic                          fe_reset,

  input  logic [3:0]                    adapt,
  input  logic [3:0]                    pilot_mode,
  input  logic [3:0][6:0]               ref_code,
  input  logic [3:0][31:0]              pilot,
  input  logic [3:0][5:0]               step,
  input  logic [3:0][15:0]              amp,

  input  logic [3:0]                    tap_write,
  input  logic [2:0]                    tap_index,
  input  logic [31:0]                   tap_wdata,
  output logic [3:0][7:0][31:0]         taps,

  output logic [3:0]                    eq_valid,
  output logic [3:0][31:0]              eq_chip,
  output logic [3:0]                    eq_first,
  output logic [3:0]                    eq_live,
  output dsb_pkg::interval_info_t [3:0] eq_info,
  output logic [3:0]                    eq_cut,
  output logic [3:0]                    overflow
);

  // word widths
  localparam int CORR_WIDTH = 16;
  localparam int SUM_WIDTH  = 20;
  localparam int ACC_WIDTH  = 32;
  localparam int TERM_WIDTH = 36;
  localparam int COEF_WIDTH = (CORR_WIDTH > 16) ? CORR_WIDTH : 16;
  localparam int DATA_WIDTH = 13;
  localparam int PAIR_WIDTH = COEF_WIDTH + DATA_WIDTH + 1;
  localparam int PIECE      = DATA_WIDTH - 1;
  localparam int DEPTH      = 3;

  function automatic logic [15:0] sat16(input logic signed [TERM_WIDTH+1:0] value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // rounding by 4 bits, ties toward plus infinity
  function automatic logic signed [8:0] round_chip(input logic signed [11:0] value);
    logic signed [12:0] biased;
    biased = 13'(value) + 13'sd8;
    return biased[12:4];
  endfunction

  function automatic logic signed [12:0] round_output(input logic signed [15:0] value);
    logic signed [16:0] biased;
    biased = 17'(value) + 17'sd8;
    return biased[16:4];
  endfunction

  // clamping the shifted term to 18 bits leaves sat16 of the tap sum unchanged
  function automatic logic [17:0] sat18(input logic signed [TERM_WIDTH-1:0] value);
    if (value > 131071) begin
      return 18'h1ffff;
    end
    if (value < -131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // channel state
  logic [3:0]                              chip_ready;
  logic [3:0]                              update_ready;
  logic [3:0]                              start_chip;
  logic [3:0]                              start_update;
  logic [3:0]                              chip_done;
  logic [3:0]                              chip_out;
  logic [3:0][23:0]                        head_data;
  logic [3:0]                              head_first;
  logic [3:0]                              head_live;
  logic [3:0]                              head_taken;
  logic [3:0]                              head_code;
  logic [3:0]                              delay_turn;
  logic [1:0][23:0]                        delay_in;
  logic [3:0][1:0][23:0]                   delay_out;
  logic [3:0]                              corr_turn;
  logic [1:0][2*CORR_WIDTH-1:0]            corr_in;
  logic [3:0][1:0][2*CORR_WIDTH-1:0]       corr_out;
  logic [3:0]                              sum_write;
  logic [2*SUM_WIDTH-1:0]                  sum_in;
  logic [3:0][2*SUM_WIDTH-1:0]             sum;
  logic [3:0]                              update_write;
  logic [2:0]                              update_tap;
  logic [31:0]                             update_word;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    dsb_eq_channel #(
      .DEPTH      (DEPTH),
      .CORR_WIDTH (CORR_WIDTH),
      .SUM_WIDTH  (SUM_WIDTH)
    ) u_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .chip_valid   (chip_valid[c]),
      .chip_data    (chip_data),
      .chip_first   (chip_first),
      .chip_live    (chip_live),
      .chip_info    (chip_info[c]),
      .align_taken  (align_taken[c]),
      .fe_reset     (fe_reset),
      .overflow     (overflow[c]),
      .adapt        (adapt[c]),
      .ref_code     (ref_code[c]),
      .chip_ready   (chip_ready[c]),
      .update_ready (update_ready[c]),
      .start_chip   (start_chip[c]),
      .start_update (start_update[c]),
      .chip_done    (chip_done[c]),
      .chip_out     (chip_out[c]),
      .head_data    (head_data[c]),
      .head_first   (head_first[c]),
      .head_live    (head_live[c]),
      .head_taken   (head_taken[c]),
      .head_code    (head_code[c]),
      .out_info     (eq_info[c]),
      .cut          (eq_cut[c]),
      .delay_turn   (delay_turn[c]),
      .delay_in     (delay_in),
      .delay_out    (delay_out[c]),
      .corr_turn    (corr_turn[c]),
      .corr_in      (corr_in),
      .corr_out     (corr_out[c]),
      .sum_write    (sum_write[c]),
      .sum_in       (sum_in),
      .sum          (sum[c]),
      .tap_write    (tap_write[c]),
      .tap_index    (tap_index),
      .tap_wdata    (tap_wdata),
      .update_write (update_write[c]),
      .update_tap   (update_tap),
      .update_word  (update_word),
      .taps         (taps[c])
    );
  end

  // job sequencing: a chip takes steps 0 to 3; an update takes the error at
  // step 0, one tap a step from 1 to 8 and the last tap write at step 9
  logic       job_busy;
  logic       job_update;
  logic [1:0] job_chan;
  logic [3:0] job_step;
  logic       job_code;
  logic       job_first;
  logic       job_live;
  logic       job_taken;
  logic       job_last;
  logic [1:0] last_chan;
  logic [3:0] eligible;
  logic       pick_valid;
  logic [1:0] pick_chan;
  logic       start;
  logic       pick_update;

  assign job_last = job_busy & (job_step == (job_update ? 4'd9 : 4'd3));

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      eligible[c] = (chip_ready[c] | update_ready[c]) & ~(job_busy & (job_chan == c));
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_chan  = '0;
    for (int i = 1; i <= 4; i++) begin
      if (!pick_valid && eligible[2'(last_chan + i)]) begin
        pick_valid = 1'b1;
        pick_chan  = 2'(last_chan + i);
      end
    end
  end

  assign start       = pick_valid & (~job_busy | job_last);
  assign pick_update = update_ready[pick_chan];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      start_chip[c]   = start & ~pick_update & (pick_chan == c);
      start_update[c] = start & pick_update & (pick_chan == c);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy   <= 1'b0;
      job_update <= 1'b0;
      job_chan   <= '0;
      job_step   <= '0;
      job_code   <= 1'b0;
      job_first  <= 1'b0;
      job_live   <= 1'b0;
      job_taken  <= 1'b0;
      last_chan  <= '0;
    end else if (start) begin
      job_busy   <= 1'b1;
      job_update <= pick_update;
      job_chan   <= pick_chan;
      job_step   <= '0;
      job_code   <= head_code[pick_chan];
      job_first  <= head_first[pick_chan];
      job_live   <= head_live[pick_chan];
      job_taken  <= head_taken[pick_chan];
      last_chan  <= pick_chan;
    end else if (job_last) begin
      job_busy <= 1'b0;
    end else if (job_busy) begin
      job_step <= job_step + 4'd1;
    end
  end

  // tap pair and head select of the next step, decoded a cycle early for timing
  logic [3:0] next_step;
  logic       next_update;
  logic [1:0] pair;
  logic       head_step;

  assign next_step   = start ? 4'd0 : job_step + 4'd1;
  assign next_update = start ? pick_update : job_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair      <= '0;
      head_step <= 1'b0;
    end else if (start || (job_busy && !job_last)) begin
      pair      <= next_update ? 2'((next_step - 4'd2) >> 1) : next_step[1:0];
      head_step <= ~next_update & (next_step == 4'd3);
    end
  end

  logic filter_issue;
  logic update_issue;
  logic error_load;
  logic tap_update;
  logic last_step;

  assign filter_issue = job_busy & ~job_update;
  assign error_load   = job_busy & job_update & (job_step == 4'd0);
  assign update_issue = job_busy & job_update & (job_step >= 4'd1) & (job_step <= 4'd8);
  assign tap_update   = job_busy & job_update & (job_step >= 4'd2);
  assign last_step    = filter_issue & (job_step == 4'd3);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chip_done[c]  = last_step & (job_chan == c);
      delay_turn[c] = filter_issue & (job_chan == c);
      corr_turn[c]  = (filter_issue | (update_issue & ~job_step[0])) & (job_chan == c);
    end
  end

  // operands of the running channel, at fixed places of its rings
  logic [1:0][23:0]          line;
  logic [1:0][2*CORR_WIDTH-1:0] corr_head;
  logic [7:0][31:0]          job_taps;
  logic [31:0]               tap_odd;
  logic [31:0]               tap_even;
  logic [23:0]               x_odd;
  logic [23:0]               x_even;
  logic [2*CORR_WIDTH-1:0]   corr_sel;

  // one-hot channel select, so each operand is an and-or of four sources
  logic [3:0]       job_select;
  logic [23:0]      job_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_select <= '0;
    end else if (start) begin
      job_select <= 4'b0001 << pick_chan;
    end
  end

  always_comb begin
    line      = '0;
    corr_head = '0;
    job_taps  = '0;
    job_head  = '0;
    for (int c = 0; c < 4; c++) begin
      line      = line | (delay_out[c] & {$bits(line){job_select[c]}});
      corr_head = corr_head | (corr_out[c] & {$bits(corr_head){job_select[c]}});
      job_taps  = job_taps | (taps[c] & {$bits(job_taps){job_select[c]}});
      job_head  = job_head | (head_data[c] & {24{job_select[c]}});
    end
  end

  assign tap_odd   = job_taps[3'd7 - {pair, 1'b0}];
  assign tap_even  = job_taps[3'd6 - {pair, 1'b0}];

  // chips before a taken alignment load count as zero
  assign x_odd    = job_taken ? 24'd0 : line[0];
  assign x_even   = head_step ? job_head : (job_taken ? 24'd0 : line[1]);
  assign corr_sel = job_step[0] ? corr_head[0] : corr_head[1];

  // the error, split into pieces that fit the data port
  logic signed [SUM_WIDTH-1:0] error_re;
  logic signed [SUM_WIDTH-1:0] error_im;
  logic signed [DATA_WIDTH-1:0] error_re_low;
  logic signed [DATA_WIDTH-1:0] error_re_high;
  logic signed [DATA_WIDTH-1:0] error_im_low;
  logic signed [DATA_WIDTH-1:0] error_im_high;

  assign error_re_low  = signed'({1'b0, error_re[PIECE-1:0]});
  assign error_re_high = DATA_WIDTH'(error_re >>> PIECE);
  assign error_im_low  = signed'({1'b0, error_im[PIECE-1:0]});
  assign error_im_high = DATA_WIDTH'(error_im >>> PIECE);

  // coefficient and data operands of the eight multipliers
  logic signed [COEF_WIDTH-1:0] coef_odd_re;
  logic signed [COEF_WIDTH-1:0] coef_odd_im;
  logic signed [COEF_WIDTH-1:0] coef_even_re;
  logic signed [COEF_WIDTH-1:0] coef_even_im;
  logic signed [11:0]           xo_re;
  logic signed [11:0]           xo_im;
  logic signed [11:0]           xe_re;
  logic signed [11:0]           xe_im;
  logic signed [DATA_WIDTH-1:0] data [8];
  logic signed [COEF_WIDTH+DATA_WIDTH-1:0] product [8];

  assign xo_re = x_odd[23:12];
  assign xo_im = x_odd[11:0];
  assign xe_re = x_even[23:12];
  assign xe_im = x_even[11:0];

  always_comb begin
    if (job_update) begin
      coef_odd_re  = COEF_WIDTH'(signed'(corr_sel[2*CORR_WIDTH-1:CORR_WIDTH]));
      coef_even_re = COEF_WIDTH'(signed'(corr_sel[2*CORR_WIDTH-1:CORR_WIDTH]));
      coef_odd_im  = COEF_WIDTH'(signed'(corr_sel[CORR_WIDTH-1:0]));
      coef_even_im = COEF_WIDTH'(signed'(corr_sel[CORR_WIDTH-1:0]));
      data[0]      = error_re_low;
      data[1]      = error_im_low;
      data[2]      = error_re_high;
      data[3]      = error_im_high;
      data[4]      = error_im_low;
      data[5]      = -error_re_low;
      data[6]      = error_im_high;
      data[7]      = -error_re_high;
    end else begin
      coef_odd_re  = COEF_WIDTH'(signed'(tap_odd[31:16]));
      coef_even_re = COEF_WIDTH'(signed'(tap_even[31:16]));
      coef_odd_im  = COEF_WIDTH'(signed'(tap_odd[15:0]));
      coef_even_im = COEF_WIDTH'(signed'(tap_even[15:0]));
      data[0]      = DATA_WIDTH'(xo_re);
      data[1]      = -DATA_WIDTH'(xo_im);
      data[2]      = DATA_WIDTH'(xe_re);
      data[3]      = -DATA_WIDTH'(xe_im);
      data[4]      = DATA_WIDTH'(xo_im);
      data[5]      = DATA_WIDTH'(xo_re);
      data[6]      = DATA_WIDTH'(xe_im);
      data[7]      = DATA_WIDTH'(xe_re);
    end
  end

  assign product[0] = coef_odd_re * data[0];
  assign product[1] = coef_odd_im * data[1];
  assign product[2] = coef_even_re * data[2];
  assign product[3] = coef_even_im * data[3];
  assign product[4] = coef_odd_re * data[4];
  assign product[5] = coef_odd_im * data[5];
  assign product[6] = coef_even_re * data[6];
  assign product[7] = coef_even_im * data[7];

  // pair sums, registered for timing; an update shifts the high pieces up later
  logic                         term_gclk;
  logic signed [PAIR_WIDTH-1:0] term_low_re;
  logic signed [PAIR_WIDTH-1:0] term_high_re;
  logic signed [PAIR_WIDTH-1:0] term_low_im;
  logic signed [PAIR_WIDTH-1:0] term_high_im;
  logic                         term_filter;
  logic                         term_clear;
  logic                         term_last;
  logic [1:0]                   term_chan;
  logic                         term_code;
  logic                         term_first;
  logic                         term_live;

  dsb_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (filter_issue | update_issue),
    .scan_en (scan_en),
    .gclk    (term_gclk)
  );

  always_ff @(posedge term_gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_low_re  <= '0;
      term_high_re <= '0;
      term_low_im  <= '0;
      term_high_im <= '0;
    end else begin
      term_low_re  <= PAIR_WIDTH'(product[0]) + PAIR_WIDTH'(product[1]);
      term_high_re <= PAIR_WIDTH'(product[2]) + PAIR_WIDTH'(product[3]);
      term_low_im  <= PAIR_WIDTH'(product[4]) + PAIR_WIDTH'(product[5]);
      term_high_im <= PAIR_WIDTH'(product[6]) + PAIR_WIDTH'(product[7]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_filter <= 1'b0;
      term_clear  <= 1'b0;
      term_last   <= 1'b0;
      term_chan   <= '0;
      term_code   <= 1'b0;
      term_first  <= 1'b0;
      term_live   <= 1'b0;
    end else begin
      term_filter <= filter_issue;
      term_clear  <= (job_step == 4'd0);
      term_last   <= last_step;
      if (last_step) begin
        term_chan  <= job_chan;
        term_code  <= job_code;
        term_first <= job_first;
        term_live  <= job_live;
      end
    end
  end

  // tap correlations r[k] += c[n] * xr[n - k]; an update turns the ring unchanged
  logic signed [CORR_WIDTH-1:0] corr_base [4];
  logic signed [CORR_WIDTH-1:0] corr_term [4];
  logic signed [8:0]            corr_x [4];

  assign corr_x[0] = round_chip(xo_re);
  assign corr_x[1] = round_chip(xo_im);
  assign corr_x[2] = round_chip(xe_re);
  assign corr_x[3] = round_chip(xe_im);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      corr_base[i] = (filter_issue && job_first) ? '0 : signed'(corr_head[i / 2][(1 - i % 2) * CORR_WIDTH +: CORR_WIDTH]);
      if (job_update) begin
        corr_term[i] = '0;
      end else if (job_code) begin
        corr_term[i] = CORR_WIDTH'(corr_x[i]);
      end else begin
        corr_term[i] = -CORR_WIDTH'(corr_x[i]);
      end
    end
  end

  assign corr_in[0] = {corr_base[0] + corr_term[0], corr_base[1] + corr_term[1]};
  assign corr_in[1] = {corr_base[2] + corr_term[2], corr_base[3] + corr_term[3]};
  assign delay_in   = {x_even, x_odd};

  // filter accumulator over the four steps of a chip
  logic                        acc_gclk;
  logic signed [ACC_WIDTH-1:0] acc_re;
  logic signed [ACC_WIDTH-1:0] acc_im;

  dsb_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (term_filter),
    .scan_en (scan_en),
    .gclk    (acc_gclk)
  );

  always_ff @(posedge acc_gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= (term_clear ? '0 : acc_re) + ACC_WIDTH'(term_low_re) + ACC_WIDTH'(term_high_re);
      acc_im <= (term_clear ? '0 : acc_im) + ACC_WIDTH'(term_low_im) + ACC_WIDTH'(term_high_im);
    end
  end

  // filter output, shown for one cycle before the next chip overwrites the accumulator
  logic        out_valid;
  logic [1:0]  out_chan;
  logic        out_code;
  logic        out_first;
  logic        out_live;
  logic [31:0] y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_chan  <= '0;
      out_code  <= 1'b0;
      out_first <= 1'b0;
      out_live  <= 1'b0;
    end else begin
      out_valid <= term_last;
      if (term_last) begin
        out_chan  <= term_chan;
        out_code  <= term_code;
        out_first <= term_first;
        out_live  <= term_live;
      end
    end
  end

  assign y = {sat16((TERM_WIDTH+2)'(acc_re >>> 10)), sat16((TERM_WIDTH+2)'(acc_im >>> 10))};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chip_out[c] = out_valid & (out_chan == c);
      eq_valid[c] = chip_out[c];
      eq_chip[c]  = y;
      eq_first[c] = chip_out[c] & out_first;
      eq_live[c]  = chip_out[c] & out_live;
    end
  end

  // despread sum z += c[n] * yr[n] of the leaving chip
  logic [2*SUM_WIDTH-1:0]      out_sum;
  logic signed [SUM_WIDTH-1:0] out_sum_re;
  logic signed [SUM_WIDTH-1:0] out_sum_im;
  logic signed [SUM_WIDTH-1:0] y_re;
  logic signed [SUM_WIDTH-1:0] y_im;

  assign out_sum    = sum[out_chan];
  assign out_sum_re = out_first ? '0 : signed'(out_sum[2*SUM_WIDTH-1:SUM_WIDTH]);
  assign out_sum_im = out_first ? '0 : signed'(out_sum[SUM_WIDTH-1:0]);
  assign y_re       = SUM_WIDTH'(round_output(y[31:16]));
  assign y_im       = SUM_WIDTH'(round_output(y[15:0]));
  assign sum_in     = {out_sum_re + (out_code ? y_re : -y_re), out_sum_im + (out_code ? y_im : -y_im)};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sum_write[c] = chip_out[c];
    end
  end

  // decision d and error e = d - z of the updating channel
  logic                        error_gclk;
  logic [2*SUM_WIDTH-1:0]      job_sum;
  logic signed [SUM_WIDTH-1:0] z_re;
  logic signed [SUM_WIDTH-1:0] z_im;
  logic signed [SUM_WIDTH-1:0] amp_scaled;
  logic signed [SUM_WIDTH-1:0] decision_re;
  logic signed [SUM_WIDTH-1:0] decision_im;
  logic [31:0]                 job_pilot;

  assign job_sum    = sum[job_chan];
  assign z_re       = job_sum[2*SUM_WIDTH-1:SUM_WIDTH];
  assign z_im       = job_sum[SUM_WIDTH-1:0];
  assign amp_scaled = SUM_WIDTH'({amp[job_chan], 3'd0});
  assign job_pilot  = pilot[job_chan];

  always_comb begin
    if (pilot_mode[job_chan]) begin
      decision_re = SUM_WIDTH'(signed'(job_pilot[31:16])) <<< 3;
      decision_im = SUM_WIDTH'(signed'(job_pilot[15:0])) <<< 3;
    end else begin
      decision_re = z_re[SUM_WIDTH-1] ? -amp_scaled : amp_scaled;
      decision_im = z_im[SUM_WIDTH-1] ? -amp_scaled : amp_scaled;
    end
  end

  dsb_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (error_load),
    .scan_en (scan_en),
    .gclk    (error_gclk)
  );

  always_ff @(posedge error_gclk or negedge rst_n) begin
    if (!rst_n) begin
      error_re <= '0;
      error_im <= '0;
    end else begin
      error_re <= decision_re - z_re;
      error_im <= decision_im - z_im;
    end
  end

  // tap update w[k] = sat16(w[k] + (e * conj(r[k]) >>> (step - 8))), both parts of one tap a cycle
  logic [3:0]  write_index;
  logic [31:0] tap_old;
  logic [5:0]  job_shift;
  logic signed [TERM_WIDTH-1:0] term_re;
  logic signed [TERM_WIDTH-1:0] term_im;
  logic [17:0] shifted_re;
  logic [17:0] shifted_im;

  assign write_index = 4'd9 - job_step;
  assign tap_old     = write_index[0] ? tap_odd : tap_even;
  assign job_shift   = (step[job_chan] < 6'd8) ? 6'd0 : step[job_chan] - 6'd8;
  assign term_re     = TERM_WIDTH'(term_low_re) + (TERM_WIDTH'(term_high_re) <<< PIECE);
  assign term_im     = TERM_WIDTH'(term_low_im) + (TERM_WIDTH'(term_high_im) <<< PIECE);
  assign shifted_re  = sat18(term_re >>> job_shift);
  assign shifted_im  = sat18(term_im >>> job_shift);
  assign update_tap  = write_index[2:0];
  assign update_word = {sat16((TERM_WIDTH+2)'(signed'(tap_old[31:16])) + (TERM_WIDTH+2)'(signed'(shifted_re))),
                        sat16((TERM_WIDTH+2)'(signed'(tap_old[15:0])) + (TERM_WIDTH+2)'(signed'(shifted_im)))};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      update_write[c] = tap_update & (job_chan == c);
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(start_chip | start_update));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(chip_out));
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !job_busy || job_last);
  assert property (@(posedge clk) disable iff (!rst_n) (filter_issue || job_update) |-> job_step <= (job_update ? 4'd9 : 4'd3));

endmodule
