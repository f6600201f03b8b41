module dsb_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [11:0] addr,
  input  logic [23:0] wdata,
  output logic [31:0] rdata,

  output logic [23:0] hold_timeout,

  input  logic        grant_event,
  input  logic        grant_error_event,
  input  logic        hold_timeout_event,
  input  logic        bad_packet_event,
  input  logic        symbol_event,
  input  logic        ungranted_event
);

  // ID: the block's code in bits 31:4 and the revision field, set in metal, in bits 3:0
  localparam logic [27:0] BLOCK_CODE         = 28'h0D5_B010;
  localparam logic [3:0]  REVISION           = 4'h2;
  localparam logic [23:0] HOLD_TIMEOUT_RESET = 24'h02_0000;
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_HOLD_TIMEOUT  = 12'h001;
  localparam logic [11:0] ADDR_COUNTERS      = 12'h010;
  localparam int          COUNTERS           = 6;

  logic                      hold_timeout_write;
  logic                      hold_timeout_load;
  logic                      hold_timeout_gclk;
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][15:0] counter_value;
  logic [3:0]                revision;

  dsb_revision #(.VALUE(REVISION)) u_revision (
    .value (revision)
  );

  // hold time-out, its gate open in reset as in the counters
  assign hold_timeout_write = write && addr == ADDR_HOLD_TIMEOUT;
  assign hold_timeout_load  = hold_timeout_write || !rst_n;

  dsb_clock_gate u_hold_timeout_gate (
    .clk     (clk),
    .enable  (hold_timeout_load),
    .scan_en (scan_en),
    .gclk    (hold_timeout_gclk)
  );

  always_ff @(posedge hold_timeout_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_timeout <= HOLD_TIMEOUT_RESET;
    end else begin
      hold_timeout <= wdata;
    end
  end

  // counters in address order from 0x010
  assign counter_event = {ungranted_event, symbol_event, bad_packet_event, hold_timeout_event, grant_error_event, grant_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    assign counter_clear[i] = write && addr == ADDR_COUNTERS + 12'(i);

    dsb_event_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .increment (counter_event[i]),
      .clear     (counter_clear[i]),
      .count     (counter_value[i])
    );
  end

  // read mux
  always_comb begin
    rdata = '0;
    case (addr)
      ADDR_ID:                rdata = {BLOCK_CODE, revision};
      ADDR_HOLD_TIMEOUT:      rdata = {8'd0, hold_timeout};
      ADDR_COUNTERS + 12'd0:  rdata = {16'd0, counter_value[0]};
      ADDR_COUNTERS + 12'd1:  rdata = {16'd0, counter_value[1]};
      ADDR_COUNTERS + 12'd2:  rdata = {16'd0, counter_value[2]};
      ADDR_COUNTERS + 12'd3:  rdata = {16'd0, counter_value[3]};
      ADDR_COUNTERS + 12'd4:  rdata = {16'd0, counter_value[4]};
      ADDR_COUNTERS + 12'd5:  rdata = {16'd0, counter_value[5]};
      default:                rdata = '0;
    endcase
  end

endmodule
