// ports of the level, functional inputs idle

  logic clk_core;
  logic clk_fe;
  logic rst_core_n;
  logic rst_fe_n;
  logic scan_en;
  logic test_mode;

`ifdef DSB_TOP
  localparam int CHAINS = 20;

  logic        clk_mac;
  logic        rst_mac_n;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  logic        fe0_valid = 1'b0;
  logic        fe1_valid = 1'b0;
  logic        fe2_valid = 1'b0;
  logic        fe3_valid = 1'b0;
  wire         fe0_ready;
  wire         fe1_ready;
  wire         fe2_ready;
  wire         fe3_ready;
  logic [23:0] fe0_data = '0;
  logic [23:0] fe1_data = '0;
  logic [23:0] fe2_data = '0;
  logic [23:0] fe3_data = '0;
  logic [1:0]  fe0_chan = '0;
  logic [1:0]  fe1_chan = '0;
  logic [1:0]  fe2_chan = '0;
  logic [1:0]  fe3_chan = '0;
  logic        fe0_first = 1'b0;
  logic        fe1_first = 1'b0;
  logic        fe2_first = 1'b0;
  logic        fe3_first = 1'b0;
  wire         dm_valid;
  logic        dm_ready = 1'b1;
  wire  [47:0] dm_data;
  logic        mac_in_valid = 1'b0;
  wire         mac_in_ready;
  logic [31:0] mac_in_data = '0;
  wire         mac_out_valid;
  logic        mac_out_ready = 1'b1;
  wire  [31:0] mac_out_data;

  dsb_top dut (.*);
`else
  localparam int CHAINS = 4;

  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  logic        fe_valid = 1'b0;
  wire         fe_ready;
  logic [23:0] fe_data = '0;
  logic [1:0]  fe_chan = '0;
  logic        fe_first = 1'b0;
  logic        cfg_req_valid = 1'b0;
  wire         cfg_req_ready;
  logic        cfg_req_write = 1'b0;
  logic [11:0] cfg_req_addr = '0;
  logic [31:0] cfg_req_wdata = '0;
  wire         cfg_rsp_valid;
  wire  [31:0] cfg_rsp_rdata;
  wire         res_valid;
  logic        res_ready = 1'b1;
  wire  [50:0] res_data;
  wire  [3:0]  chip_arrived;

  dsb_partition dut (.*);
`endif
