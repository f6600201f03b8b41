module no_settling (
  input logic clk
);

  // a release lets the cursors look their lists up at once, before the grants aside are tried
  always @(negedge clk)
    force dsb_code_table.list_settling = '0;

endmodule

bind dsb_code_table no_settling u_no_settling (
  .clk (clk)
);
