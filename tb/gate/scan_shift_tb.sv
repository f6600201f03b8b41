`timescale 1ns/10ps

module scan_shift_tb;

  `include "level_ports.svh"

  localparam real PERIOD = 40.0;
  localparam int PREFIX = 32;
  localparam int STREAM = 96;
  localparam int MAX_LENGTH = 8192;
  localparam logic [PREFIX-1:0] MARK = 32'hB38F_0E5D;

  int length [CHAINS];
  logic pattern [CHAINS][PREFIX + STREAM];
  logic seen [CHAINS][MAX_LENGTH + PREFIX + STREAM];
  int cycles;
  int failures;

  // expected lengths, one "chain length" line a chain
  initial begin
    string file_name;
    int file;
    int chain;
    int value;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $fatal(1, "no +lengths= file");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", file_name);
    end
    while ($fscanf(file, "%d %d\n", chain, value) == 2) begin
      if (chain < 0 || chain >= CHAINS || value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "bad line in %s: chain %0d length %0d", file_name, chain, value);
      end
      length[chain] = value;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 0) begin
        $fatal(1, "no length for chain %0d in %s", k, file_name);
      end
    end
  end

  // each chain gets a prefix of its own, so that crossed chains show, then a random stream
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < PREFIX; i++) begin
        pattern[k][i] = MARK[PREFIX - 1 - i] ^ k[i % 5];
      end
      for (int i = PREFIX; i < PREFIX + STREAM; i++) begin
        pattern[k][i] = $urandom_range(1);
      end
    end
  end

  // every clock in phase, as the tester drives them in shift
  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;
  assign clk_core = clk;
  assign clk_fe = clk;
`ifdef DSB_TOP
  assign clk_mac = clk;
  assign rst_mac_n = 1'b1;
`endif
  assign rst_core_n = 1'b1;
  assign rst_fe_n = 1'b1;
  assign scan_en = 1'b1;
  assign test_mode = 1'b1;

  // scan_in changes and scan_out is sampled on the falling edge, half a period from
  // either rising edge
  initial begin
    int longest;
    scan_in = '0;
    longest = 0;
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      longest = longest > length[k] ? longest : length[k];
    end
    cycles = longest + PREFIX + STREAM;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][c] = scan_out[k];
        scan_in[k] = c < PREFIX + STREAM ? pattern[k][c] : 1'b0;
      end
    end
    judge();
    $finish;
  end

  // a bit driven at sample c must come out at sample c + length
  task automatic judge();
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int found;
      int wrong;
      found = -1;
      for (int c = 0; c + PREFIX <= cycles && found < 0; c++) begin
        bit match;
        match = 1'b1;
        for (int i = 0; i < PREFIX; i++) begin
          match &= seen[k][c + i] === pattern[k][i];
        end
        if (match) begin
          found = c;
        end
      end
      wrong = 0;
      for (int i = 0; i < PREFIX + STREAM; i++) begin
        if (seen[k][i + length[k]] !== pattern[k][i]) begin
          wrong++;
        end
      end
      if (wrong == 0 && found == length[k]) begin
        $display("PASS chain %0d: %0d bits back after %0d cycles", k, PREFIX + STREAM, length[k]);
      end else begin
        failures++;
        if (found < 0) begin
          $display("FAIL chain %0d: prefix never seen at scan_out[%0d], expected after %0d cycles, %0d of %0d bits wrong",
                   k, k, length[k], wrong, PREFIX + STREAM);
        end else begin
          $display("FAIL chain %0d: prefix seen after %0d cycles, expected after %0d, %0d of %0d bits wrong",
                   k, found, length[k], wrong, PREFIX + STREAM);
        end
      end
    end
    $display("RESULT scan shift: %0d of %0d chains failed", failures, CHAINS);
    if (failures != 0) begin
      $error("scan shift failed");
    end
  endtask

endmodule
