module late_accumulate (
  input logic clk,
  input logic valid
);

  logic valid_2;
  logic valid_late;

  always @(posedge clk) begin
    valid_2 <= valid;
    valid_late <= valid_2;
  end

  // the group's accumulate clock follows its valid_3, one edge later than the read side allows
  initial force dsb_lane_group.valid_3 = valid_late;

endmodule

bind dsb_lane_group late_accumulate u_late (
  .clk   (clk),
  .valid (valid)
);
