module dsb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic far_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // the far reset is another domain's and is sampled like data, so it asserts and releases
  // only at clk's edges; only the own reset clears the stages
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= far_rst_n;
      stage2 <= stage1;
    end
  end

  // scan drives the own raw reset directly, so no other domain's reset passes the bypass
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
