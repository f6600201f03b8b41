module dsb_lane (
  input  logic               accumulate_clk,
  input  logic               hold_clk,
  input  logic               rst_n,

  input  logic               first,
  input  logic               same,
  input  logic               negate,

  input  logic signed [16:0] sum_i,
  input  logic signed [16:0] diff_i,
  input  logic signed [16:0] sum_q,
  input  logic signed [16:0] diff_q,

  output logic [22:0]        hold_i,
  output logic [22:0]        hold_q
);

  // accumulate, negation as inversion plus carry in
  logic signed [16:0] operand_i;
  logic signed [16:0] operand_q;
  logic [22:0]        addend_i;
  logic [22:0]        addend_q;
  logic [22:0]        accumulator_i;
  logic [22:0]        accumulator_q;
  logic [22:0]        total_i;
  logic [22:0]        total_q;

  assign operand_i = same ? sum_i : diff_i;
  assign operand_q = same ? sum_q : diff_q;
  assign addend_i  = 23'(operand_i) ^ {23{negate}};
  assign addend_q  = 23'(operand_q) ^ {23{negate}};
  assign total_i   = (first ? 23'd0 : accumulator_i) + addend_i + 23'(negate);
  assign total_q   = (first ? 23'd0 : accumulator_q) + addend_q + 23'(negate);

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= total_i;
      accumulator_q <= total_q;
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_q <= '0;
    end else begin
      hold_i <= total_i;
      hold_q <= total_q;
    end
  end

endmodule
