`timescale 1ns/10ps

module reset_state_tb;

  `include "level_ports.svh"

  localparam real CORE_PERIOD = 7.8125;
  localparam real FE_PERIOD = 9.765625;
  localparam real MAC_PERIOD = 20.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real RELEASE = RESET_LENGTH + 0.3;

  // long enough for the top's clear of cs0 and cs1, 512 core cycles after the release
  localparam real RUN_AFTER = 6000.0;

  // written by scripts/reset_state.sh: OUTPUTS, output_value, output_clock and output_name()
  `include "control_outputs.svh"

  logic core = 1'b0;
  logic fe = 1'b0;
  logic mac = 1'b0;
  always #(CORE_PERIOD / 2) core = ~core;
  always #(FE_PERIOD / 2) fe = ~fe;
  always #(MAC_PERIOD / 2) mac = ~mac;
  assign clk_core = core;
  assign clk_fe = fe;
`ifdef DSB_TOP
  assign clk_mac = mac;
`endif

  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  logic resets_n = 1'b0;
  assign rst_core_n = resets_n;
  assign rst_fe_n = resets_n;
`ifdef DSB_TOP
  assign rst_mac_n = resets_n;
`endif

  logic checking = 1'b0;
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  // each output sampled on the falling edge of its own clock
  for (genvar i = 0; i < OUTPUTS; i++) begin : g_output
    always @(negedge output_clock[i]) begin
      if (checking) begin
        samples[i]++;
        if ($isunknown(output_value[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown[i]++;
        end
      end
    end
  end

  // all resets together at their minimum length, from an unknown state, released
  // between clock edges
  initial begin
    int failures;
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
    #(RELEASE);
    resets_n = 1'b1;
    checking = 1'b1;
    #(RUN_AFTER);
    checking = 1'b0;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        failures++;
        $display("FAIL output %s: never sampled", output_name(i));
      end else if (unknown[i] != 0) begin
        failures++;
        $display("FAIL output %s: unknown in %0d of %0d samples, first at %0.3f ns, %0.3f ns after release",
                 output_name(i), unknown[i], samples[i], first_unknown[i],
                 first_unknown[i] - RELEASE);
      end else begin
        $display("PASS output %s: known in all %0d samples after release", output_name(i), samples[i]);
      end
    end
    $display("RESULT reset state: %0d of %0d outputs failed", failures, OUTPUTS);
    if (failures != 0) begin
      $error("reset state failed");
    end
    $finish;
  end

endmodule
