module update_cancelled (
  input logic clk,
  input logic adapt,
  input logic update_due
);

  // clearing CTRL bit 1 drops an update that the 128th chip has already decided
  always @(negedge clk)
    if (!adapt && update_due)
      force dsb_eq_channel.update_due = 1'b0;

endmodule

bind dsb_eq_channel update_cancelled u_cancelled (
  .clk        (clk),
  .adapt      (adapt),
  .update_due (update_due)
);
