module dsb_lane_group #(
  parameter int LANES_IN_GROUP = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 valid,
  input  logic                                 first,
  input  logic                                 last,
  input  logic signed [16:0]                   sum_i,
  input  logic signed [16:0]                   diff_i,
  input  logic signed [16:0]                   sum_q,
  input  logic signed [16:0]                   diff_q,

  input  logic [LANES_IN_GROUP-1:0]            same,
  input  logic [LANES_IN_GROUP-1:0]            negate,

  output logic [LANES_IN_GROUP-1:0][22:0]      hold_i,
  output logic [LANES_IN_GROUP-1:0][22:0]      hold_q
);

  // stage 3, one copy per group to bound the fanout into the lanes
  logic               valid_3;
  logic               first_3;
  logic               hold_enable;
  logic signed [16:0] sum_i_3;
  logic signed [16:0] diff_i_3;
  logic signed [16:0] sum_q_3;
  logic signed [16:0] diff_q_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3     <= 1'b0;
      first_3     <= 1'b0;
      hold_enable <= 1'b0;
      sum_i_3     <= '0;
      diff_i_3    <= '0;
      sum_q_3     <= '0;
      diff_q_3    <= '0;
    end else begin
      valid_3     <= valid;
      first_3     <= first;
      hold_enable <= valid & last;
      sum_i_3     <= sum_i;
      diff_i_3    <= diff_i;
      sum_q_3     <= sum_q;
      diff_q_3    <= diff_q;
    end
  end

  // lane clocks run only for chip pairs and pass ends
  logic accumulate_clk;
  logic hold_clk;

  dsb_clock_gate u_accumulate_gate (
    .clk     (clk),
    .enable  (valid_3),
    .scan_en (scan_en),
    .gclk    (accumulate_clk)
  );

  dsb_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (hold_enable),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  for (genvar l = 0; l < LANES_IN_GROUP; l++) begin : g_lane
    dsb_lane u_lane (
      .accumulate_clk (accumulate_clk),
      .hold_clk       (hold_clk),
      .rst_n          (rst_n),
      .first          (first_3),
      .same           (same[l]),
      .negate         (negate[l]),
      .sum_i          (sum_i_3),
      .diff_i         (diff_i_3),
      .sum_q          (sum_q_3),
      .diff_q         (diff_q_3),
      .hold_i         (hold_i[l]),
      .hold_q         (hold_q[l])
    );
  end

endmodule
