module parser_hold (
  input logic clk,
  input logic parser_behind
);

  // a grant of a channel with grants aside stays in the parser, as with one waiting register
  // a channel
  always @(negedge clk)
    force dsb_code_table.aside_full = parser_behind | (&dsb_code_table.aside_used);

endmodule

bind dsb_code_table parser_hold u_parser_hold (
  .clk           (clk),
  .parser_behind (parser_behind)
);
