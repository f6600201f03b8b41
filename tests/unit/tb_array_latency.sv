`timescale 1ns / 1ps

module tb_array_latency;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int cycles = 20000;
  int latency = 1;
  bit ignore_mask = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("model_latency=%d", latency));
    ignore_mask = $test$plusargs("model_ignore_mask");
    if (latency < 1 || latency > 8)
      $fatal(1, "model_latency must be 1 to 8");
  end

  bit done [3];
  int errors [3];
  int reads [3];
  int masked [3];
  int held [3];

  array_check #(.BANKS(2), .PATTERN(0), .NAME("chip buffer pair")) u_chip_pair (
    .clk, .cycles, .latency, .ignore_mask,
    .done(done[0]), .errors(errors[0]), .reads(reads[0]), .masked_writes(masked[0]), .held_checks(held[0])
  );

  array_check #(.BANKS(1), .PATTERN(1), .NAME("trk")) u_trk (
    .clk, .cycles, .latency, .ignore_mask,
    .done(done[1]), .errors(errors[1]), .reads(reads[1]), .masked_writes(masked[1]), .held_checks(held[1])
  );

  array_check #(.BANKS(2), .PATTERN(2), .NAME("code-state table")) u_code_table (
    .clk, .cycles, .latency, .ignore_mask,
    .done(done[2]), .errors(errors[2]), .reads(reads[2]), .masked_writes(masked[2]), .held_checks(held[2])
  );

  string names [3] = '{"chip buffer pair", "trk", "code-state table"};

  initial begin
    static int total = 0;
    wait (done[0] && done[1] && done[2]);
    for (int k = 0; k < 3; k++) begin
      $display("%s: %0d cycles, %0d reads, %0d cycles of held data, %0d masked writes, %0d mismatches",
               names[k], cycles, reads[k], held[k], masked[k], errors[k]);
      total += errors[k];
    end
    if (total != 0)
      $error("array latency: %0d mismatches against the model of latency %0d", total, latency);
    else
      $display("array latency: every read matched the model of latency %0d", latency);
    $finish;
  end

endmodule
