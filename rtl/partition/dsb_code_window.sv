module dsb_code_window #(
  parameter int LANES = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             advance,
  input  logic             restart,
  input  logic             last,
  input  logic [6:0]       pass_code,

  output logic [LANES-1:0] same,
  output logic [LANES-1:0] negate
);

  // base sequence of x^7 + x + 1, six bits past its period of 127
  function automatic logic [132:0] base_sequence();
    logic [132:0] bits;
    bits[6:0] = '1;
    for (int n = 0; n < 126; n++) begin
      bits[n + 7] = bits[n + 1] ^ bits[n];
    end
    return bits;
  endfunction

  localparam logic [132:0] SEQUENCE = base_sequence();

  // bit i of the window is s[(2m + base + i) mod 127] at chip pair m. The
  // window holds only LANES + 1 bits of the ring and grows its two new bits
  // from the recurrence, so no 127-bit rotator is needed.
  logic [6:0]     base;
  logic [6:0]     seed;
  logic [LANES:0] start;
  logic [LANES:0] step;

  assign base = (pass_code == 7'd0) ? 7'd126 : pass_code - 7'd1;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      seed[i] = SEQUENCE[8'(base) + 8'(i)];
    end
  end

  function automatic logic [LANES:0] expand(input logic [6:0] state);
    logic [LANES:0] bits;
    bits[6:0] = state;
    for (int i = 7; i <= LANES; i++) begin
      bits[i] = bits[i - 6] ^ bits[i - 7];
    end
    return bits;
  endfunction

  assign start = expand(seed);

  logic [LANES:0] window;

  assign step = {window[LANES - 4] ^ window[LANES - 5],
                 window[LANES - 5] ^ window[LANES - 6],
                 window[LANES:2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (restart) begin
      window <= start;
    end else if (advance) begin
      window <= step;
    end
  end

  // lanes at or after physical code 0 in this pass
  logic [LANES-1:0] wrapped;
  logic [LANES-1:0] code_zero;
  logic [LANES-1:0] zero_next;
  logic [LANES-1:0] wrapped_next;
  logic [7:0]       physical [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      physical[j]     = 8'(pass_code) + 8'(j);
      zero_next[j]    = (physical[j][6:0] == 7'd0);
      wrapped_next[j] = (pass_code != 7'd0) && (physical[j] >= 8'd129);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapped   <= '0;
      code_zero <= '0;
    end else if (restart) begin
      wrapped   <= wrapped_next;
      code_zero <= zero_next;
    end
  end

  // the lanes get their two code bits already decoded into sum or
  // difference and sign, registered with the window, so that the lane loop
  // starts at a register and holds only the operand mux and the adder.
  logic [LANES:0]   bits;
  logic [LANES-1:0] lane_wrapped;
  logic [LANES-1:0] lane_zero;
  logic [LANES+1:0] lane_bits;
  logic [LANES-1:0] even_bit;
  logic [LANES-1:0] odd_bit;

  assign bits         = restart ? start : step;
  assign lane_wrapped = restart ? wrapped_next : wrapped;
  assign lane_zero    = restart ? zero_next : code_zero;
  assign lane_bits    = {bits, 1'b0};

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      even_bit[j] = lane_zero[j] | (lane_wrapped[j] ? lane_bits[j] : lane_bits[j + 1]);
      odd_bit[j]  = lane_zero[j] | last | (lane_wrapped[j] ? lane_bits[j + 1] : lane_bits[j + 2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same   <= '0;
      negate <= '0;
    end else begin
      same   <= ~(even_bit ^ odd_bit);
      negate <= ~even_bit;
    end
  end

endmodule
