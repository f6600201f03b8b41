module dsb_fe_slice (
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [23:0] in_data,
  input  logic [1:0]  in_chan,
  input  logic        in_first,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_data,
  output logic [1:0]  out_chan,
  output logic        out_first
);

  // the crossing behind the slice is held by either reset, so the slice is too
  logic slice_rst_n;

  dsb_reset_sync u_reset (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .far_rst_n (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (slice_rst_n)
  );

  logic [26:0] pin_word;
  logic [26:0] slice_word;

  assign pin_word = {in_first, in_chan, in_data};

  dsb_skid_buffer #(
    .WIDTH (27)
  ) u_skid (
    .clk       (clk_fe),
    .rst_n     (slice_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (pin_word),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (slice_word)
  );

  assign out_first = slice_word[26];
  assign out_chan  = slice_word[25:24];
  assign out_data  = slice_word[23:0];

endmodule
