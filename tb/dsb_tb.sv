`timescale 1ns/1ps

module dsb_tb;

  import dsb_bench_pkg::*;

  logic clk_core;
  logic clk_fe;
  logic clk_mac;
  logic rst_core_n;
  logic rst_fe_n;
  logic rst_mac_n;
  logic [19:0] scan_out;

  logic fe_valid [4];
  logic fe_ready [4];
  logic [23:0] fe_data [4];
  logic [1:0] fe_chan [4];
  logic fe_first [4];

  logic dm_valid;
  logic dm_ready;
  logic [47:0] dm_data;

  logic mac_in_valid;
  logic mac_in_ready;
  logic [31:0] mac_in_data;
  logic mac_out_valid;
  logic mac_out_ready;
  logic [31:0] mac_out_data;

  dsb_top dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .clk_mac       (clk_mac),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .rst_mac_n     (rst_mac_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .fe0_valid     (fe_valid[0]),
    .fe1_valid     (fe_valid[1]),
    .fe2_valid     (fe_valid[2]),
    .fe3_valid     (fe_valid[3]),
    .fe0_ready     (fe_ready[0]),
    .fe1_ready     (fe_ready[1]),
    .fe2_ready     (fe_ready[2]),
    .fe3_ready     (fe_ready[3]),
    .fe0_data      (fe_data[0]),
    .fe1_data      (fe_data[1]),
    .fe2_data      (fe_data[2]),
    .fe3_data      (fe_data[3]),
    .fe0_chan      (fe_chan[0]),
    .fe1_chan      (fe_chan[1]),
    .fe2_chan      (fe_chan[2]),
    .fe3_chan      (fe_chan[3]),
    .fe0_first     (fe_first[0]),
    .fe1_first     (fe_first[1]),
    .fe2_first     (fe_first[2]),
    .fe3_first     (fe_first[3]),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_data       (dm_data),
    .mac_in_valid  (mac_in_valid),
    .mac_in_ready  (mac_in_ready),
    .mac_in_data   (mac_in_data),
    .mac_out_valid (mac_out_valid),
    .mac_out_ready (mac_out_ready),
    .mac_out_data  (mac_out_data)
  );

  dsb_bench bench;
  real period;
  int seed;
  string name;

  initial begin
    clk_core = 1'b0;
    clk_fe = 1'b0;
    clk_mac = 1'b0;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_mac_n = 1'b1;
    for (int g = 0; g < 4; g++) begin
      fe_valid[g] = 1'b0;
      fe_data[g] = '0;
      fe_chan[g] = '0;
      fe_first[g] = 1'b0;
    end
    dm_ready = 1'b0;
    mac_in_valid = 1'b0;
    mac_in_data = '0;
    mac_out_ready = 1'b0;
    period = 7.8125;
    void'($value$plusargs("period_ns=%f", period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name = "workload";
    void'($value$plusargs("test=%s", name));
    bench = new(period, seed, name);
    void'($value$plusargs("errors=%d", bench.model.report_limit));
    fork
      core_clock();
      fe_clock();
      mac_clock();
      resets();
    join_none
    bench.run();
  end

  task automatic core_clock();
    #(0.37 * bench.core_period);
    forever #(bench.core_period / 2.0) clk_core = ~clk_core;
  endtask

  task automatic fe_clock();
    #(bench.fe_phase);
    forever #(bench.fe_period / 2.0) clk_fe = ~clk_fe;
  endtask

  task automatic mac_clock();
    #(bench.mac_phase);
    forever #(bench.mac_period / 2.0) clk_mac = ~clk_mac;
  endtask

  task automatic resets();
    forever begin
      @(bench.pins_changed);
      rst_core_n = bench.rst_core_value;
      rst_fe_n = bench.rst_fe_value;
      rst_mac_n = bench.rst_mac_value;
    end
  endtask

  // every output is sampled before the edge takes effect, so these stay always blocks
  always @(posedge clk_core) begin
    bench.pin_dm_valid = dm_valid;
    bench.pin_dm_data = dm_data;
    bench.core_reset_check();
    bench.demodulator();
    dm_ready <= bench.drive_dm_ready;
    -> bench.core_edge;
  end

  always @(posedge clk_fe) begin
    for (int g = 0; g < 4; g++)
      bench.pin_fe_ready[g] = fe_ready[g];
    bench.front_end();
    bench.fe_reset_check();
    for (int g = 0; g < 4; g++) begin
      fe_valid[g] <= bench.drive_fe_valid[g];
      fe_data[g] <= bench.drive_fe_data[g];
      fe_chan[g] <= bench.drive_fe_chan[g];
      fe_first[g] <= bench.drive_fe_first[g];
    end
    -> bench.fe_edge;
  end

  always @(posedge clk_mac) begin
    bench.pin_mac_in_ready = (bench.mac_sample_lead > 0.0) ? bench.early_mac_in_ready : mac_in_ready;
    bench.edge_mac_in_ready = mac_in_ready;
    bench.pin_mac_out_valid = mac_out_valid;
    bench.pin_mac_out_data = mac_out_data;
    bench.mac_reset_check();
    bench.link_in();
    bench.link_out();
    mac_in_valid <= bench.drive_mac_in_valid;
    mac_in_data <= bench.drive_mac_in_data;
    mac_out_ready <= bench.drive_mac_out_ready;
    -> bench.mac_edge;
  end

  // the scheduler's own flop sees mac_in_ready through the link's external delay
  always @(posedge clk_mac) begin
    if (bench.mac_sample_lead > 0.0) begin
      #(bench.mac_period - bench.mac_sample_lead);
      bench.early_mac_in_ready = mac_in_ready;
    end
  end

endmodule
