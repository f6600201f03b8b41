module clear_on_accept (
  input logic clk,
  input logic push_first,
  input logic align_taken
);

  // the delay line is cleared when an fe_first that took a load is accepted, so a 128th chip
  // still queued in front of it is filtered against zeros
  always @(posedge clk)
    if (push_first && align_taken) begin
      force dsb_eq_channel.delay = '0;
      @(negedge clk);
      release dsb_eq_channel.delay;
    end

endmodule

bind dsb_eq_channel clear_on_accept u_clear (
  .clk         (clk),
  .push_first  (push_first),
  .align_taken (align_taken)
);
