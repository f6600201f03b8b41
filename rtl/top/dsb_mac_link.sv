module dsb_mac_link (
  input  logic        clk_mac,
  input  logic        rst_mac_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        mac_in_valid,
  output logic        mac_in_ready,
  input  logic [31:0] mac_in_data,

  output logic        mac_out_valid,
  input  logic        mac_out_ready,
  output logic [31:0] mac_out_data,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,

  output logic        core_link_rst_n
);

  logic        mac_rst_sync_n;
  logic        mac_side_rst_n;
  logic        core_side_rst_n;
  logic        rx_fifo_valid;
  logic        rx_fifo_ready;
  logic        tx_fifo_valid;
  logic        tx_fifo_ready;
  logic [31:0] tx_fifo_data;

  // framing on clk_mac takes rst_mac_n alone because it must outlast a core reset
  dsb_reset_sync u_mac_reset (
    .clk       (clk_mac),
    .rst_in_n  (rst_mac_n),
    .far_rst_n (1'b1),
    .test_mode (test_mode),
    .rst_out_n (mac_rst_sync_n)
  );

  // One reset a side for both crossings and the parser, so that they enter and leave
  // reset together. Each side takes the other side's reset only at its own clock's edges.
  dsb_reset_sync u_mac_side_reset (
    .clk       (clk_mac),
    .rst_in_n  (rst_mac_n),
    .far_rst_n (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (mac_side_rst_n)
  );

  dsb_reset_sync u_core_side_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .far_rst_n (rst_mac_n),
    .test_mode (test_mode),
    .rst_out_n (core_side_rst_n)
  );

  // receive
  dsb_mac_rx u_rx (
    .clk           (clk_mac),
    .rst_n         (mac_rst_sync_n),
    .link_rst_n    (mac_side_rst_n),
    .mac_in_valid  (mac_in_valid),
    .mac_in_ready  (mac_in_ready),
    .mac_in_length (mac_in_data[27:24]),
    .fifo_valid    (rx_fifo_valid),
    .fifo_ready    (rx_fifo_ready)
  );

  dsb_async_fifo #(
    .WIDTH      (32),
    .ADDR_WIDTH (3)
  ) u_rx_fifo (
    .wr_clk   (clk_mac),
    .wr_rst_n (mac_side_rst_n),
    .wr_valid (rx_fifo_valid),
    .wr_ready (rx_fifo_ready),
    .wr_data  (mac_in_data),
    .rd_clk   (clk_core),
    .rd_rst_n (core_side_rst_n),
    .rd_valid (rx_valid),
    .rd_ready (rx_ready),
    .rd_data  (rx_data)
  );

  // transmit
  dsb_async_fifo #(
    .WIDTH      (32),
    .ADDR_WIDTH (2)
  ) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_side_rst_n),
    .wr_valid (tx_valid),
    .wr_ready (tx_ready),
    .wr_data  (tx_data),
    .rd_clk   (clk_mac),
    .rd_rst_n (mac_side_rst_n),
    .rd_valid (tx_fifo_valid),
    .rd_ready (tx_fifo_ready),
    .rd_data  (tx_fifo_data)
  );

  dsb_mac_tx u_tx (
    .clk           (clk_mac),
    .rst_n         (mac_rst_sync_n),
    .link_rst_n    (mac_side_rst_n),
    .fifo_valid    (tx_fifo_valid),
    .fifo_ready    (tx_fifo_ready),
    .fifo_data     (tx_fifo_data),
    .mac_out_valid (mac_out_valid),
    .mac_out_ready (mac_out_ready),
    .mac_out_data  (mac_out_data)
  );

  assign core_link_rst_n = core_side_rst_n;

endmodule
