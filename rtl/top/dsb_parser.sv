module dsb_parser (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             regs_rst_n,
  input  logic             scan_en,

  input  logic             rx_valid,
  output logic             rx_ready,
  input  logic [31:0]      rx_data,

  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [31:0]      tx_data,

  output logic [3:0]       cfg_req_valid,
  input  logic [3:0]       cfg_req_ready,
  output logic             cfg_req_write,
  output logic [11:0]      cfg_req_addr,
  output logic [31:0]      cfg_req_wdata,
  input  logic [3:0]       cfg_rsp_valid,
  input  logic [3:0][31:0] cfg_rsp_rdata,

  output logic             grant_valid,
  input  logic             grant_ready,
  output logic [8:0]       grant_modem,
  output logic [3:0]       grant_chan,
  output logic [7:0]       grant_frame,
  output logic [6:0]       grant_first,
  output logic [6:0]       grant_last,

  output logic [23:0]      hold_timeout,

  input  logic             grant_event,
  input  logic             grant_error_event,
  input  logic             hold_timeout_event,
  input  logic             symbol_event,
  input  logic             ungranted_event
);

  localparam logic [3:0] TYPE_GRANT     = 4'd1;
  localparam logic [3:0] TYPE_WRITE     = 4'd2;
  localparam logic [3:0] TYPE_READ      = 4'd3;
  localparam logic [3:0] TARGET_TOP     = 4'd4;
  localparam logic [7:0] READBACK_HEAD  = 8'h32;

  typedef enum logic [3:0] {
    HEADER,
    DISCARD,
    GRANT_WORD,
    GRANT,
    WRITE_WORD,
    READ,
    READ_WAIT,
    REPLY_HEADER,
    REPLY_DATA,
    REPLY_STATUS
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [23:0] fields;
  logic [3:0]  remaining;
  logic [31:0] read_data;
  logic        accept;
  logic [3:0]  header_type;
  logic [3:0]  header_length;
  logic        grant_header;
  logic        write_header;
  logic        read_header;
  logic        bad_packet;
  logic [3:0]  target;
  logic [1:0]  partition;
  logic        to_partition;
  logic        to_top;
  logic        partition_free;
  logic        request_load;
  logic        top_write;
  logic [31:0] top_rdata;

  logic        request_pending;
  logic [1:0]  request_partition;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_taken;
  logic [3:0]  outstanding;

  // header decode
  assign header_type   = rx_data[31:28];
  assign header_length = rx_data[27:24];
  assign grant_header  = header_type == TYPE_GRANT && header_length == 4'd1;
  assign write_header  = header_type == TYPE_WRITE && header_length == 4'd1;
  assign read_header   = header_type == TYPE_READ && header_length == 4'd0;
  assign bad_packet    = state == HEADER && rx_valid && !grant_header && !write_header && !read_header;

  // target of the address in fields
  assign target         = fields[15:12];
  assign partition      = fields[13:12];
  assign to_partition   = target[3:2] == 2'd0;
  assign to_top         = target == TARGET_TOP;
  assign partition_free = !request_pending && !outstanding[partition];

  always_comb begin
    case (state)
      HEADER, DISCARD, GRANT_WORD: rx_ready = 1'b1;
      WRITE_WORD:                  rx_ready = !to_partition || partition_free;
      default:                     rx_ready = 1'b0;
    endcase
  end

  assign accept       = rx_valid && rx_ready;
  assign request_load = (state == WRITE_WORD && accept && to_partition) || (state == READ && to_partition && partition_free);
  assign top_write    = state == WRITE_WORD && accept && to_top;

  // packet state
  always_comb begin
    state_next = state;
    case (state)
      HEADER: begin
        if (rx_valid) begin
          if (grant_header) begin
            state_next = GRANT_WORD;
          end else if (write_header) begin
            state_next = WRITE_WORD;
          end else if (read_header) begin
            state_next = READ;
          end else if (header_length != 4'd0) begin
            state_next = DISCARD;
          end
        end
      end
      DISCARD: begin
        if (rx_valid && remaining == 4'd1) begin
          state_next = HEADER;
        end
      end
      GRANT_WORD: begin
        if (rx_valid) begin
          state_next = GRANT;
        end
      end
      GRANT: begin
        if (grant_ready) begin
          state_next = HEADER;
        end
      end
      WRITE_WORD: begin
        if (accept) begin
          state_next = HEADER;
        end
      end
      READ: begin
        if (!to_partition) begin
          state_next = REPLY_HEADER;
        end else if (partition_free) begin
          state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (cfg_rsp_valid[partition]) begin
          state_next = REPLY_HEADER;
        end
      end
      REPLY_HEADER: begin
        if (tx_ready) begin
          state_next = REPLY_DATA;
        end
      end
      REPLY_DATA: begin
        if (tx_ready) begin
          state_next = REPLY_STATUS;
        end
      end
      REPLY_STATUS: begin
        if (tx_ready) begin
          state_next = HEADER;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
    end else begin
      state <= state_next;
    end
  end

  // header fields and discard count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields    <= '0;
      remaining <= '0;
    end else if (state == HEADER && rx_valid) begin
      fields    <= rx_data[23:0];
      remaining <= header_length;
    end else if (state == DISCARD && rx_valid) begin
      remaining <= remaining - 4'd1;
    end
  end

  // grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_first <= '0;
      grant_last  <= '0;
    end else if (state == GRANT_WORD && rx_valid) begin
      grant_first <= rx_data[6:0];
      grant_last  <= rx_data[14:8];
    end
  end

  assign grant_valid = state == GRANT;
  assign grant_modem = fields[8:0];
  assign grant_chan  = fields[15:12];
  assign grant_frame = fields[23:16];

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (state == READ && !to_partition) begin
      read_data <= to_top ? top_rdata : 32'd0;
    end else if (state == READ_WAIT && cfg_rsp_valid[partition]) begin
      read_data <= cfg_rsp_rdata[partition];
    end
  end

  // read-back
  assign tx_valid = state == REPLY_HEADER || state == REPLY_DATA || state == REPLY_STATUS;

  always_comb begin
    case (state)
      REPLY_HEADER: tx_data = {READBACK_HEAD, 8'd0, fields[15:0]};
      REPLY_DATA:   tx_data = read_data;
      default:      tx_data = 32'd0;
    endcase
  end

  // configuration master, kept over a link reset so that no request is withdrawn
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      request_pending   <= 1'b0;
      request_partition <= '0;
      request_write     <= 1'b0;
      request_addr      <= '0;
      request_wdata     <= '0;
    end else if (request_load) begin
      request_pending   <= 1'b1;
      request_partition <= partition;
      request_write     <= state == WRITE_WORD;
      request_addr      <= fields[11:0];
      request_wdata     <= rx_data;
    end else if (cfg_req_ready[request_partition]) begin
      request_pending   <= 1'b0;
    end
  end

  assign cfg_req_valid = {4{request_pending}} & (4'b0001 << request_partition);
  assign cfg_req_write = request_write;
  assign cfg_req_addr  = request_addr;
  assign cfg_req_wdata = request_wdata;
  assign request_taken = cfg_req_valid & cfg_req_ready;

  // wait out a response owed from before a link reset, to avoid taking it as the answer to a later read
  always_ff @(posedge clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding | request_taken) & ~cfg_rsp_valid;
    end
  end

  dsb_top_regs u_regs (
    .clk                (clk),
    .rst_n              (regs_rst_n),
    .scan_en            (scan_en),
    .write              (top_write),
    .addr               (fields[11:0]),
    .wdata              (rx_data[23:0]),
    .rdata              (top_rdata),
    .hold_timeout       (hold_timeout),
    .grant_event        (grant_event),
    .grant_error_event  (grant_error_event),
    .hold_timeout_event (hold_timeout_event),
    .bad_packet_event   (bad_packet),
    .symbol_event       (symbol_event),
    .ungranted_event    (ungranted_event)
  );

  // bus rules
  property one_request;
    @(posedge clk) disable iff (!regs_rst_n)
      $onehot0(cfg_req_valid);
  endproperty

  property request_held;
    @(posedge clk) disable iff (!regs_rst_n)
      request_pending && !cfg_req_ready[request_partition]
        |=> request_pending && $stable({request_partition, request_write, request_addr, request_wdata});
  endproperty

  property grant_held;
    @(posedge clk) disable iff (!rst_n)
      grant_valid && !grant_ready |=> grant_valid && $stable({grant_modem, grant_chan, grant_frame, grant_first, grant_last});
  endproperty

  property readback_held;
    @(posedge clk) disable iff (!rst_n)
      tx_valid && !tx_ready |=> tx_valid && $stable(tx_data);
  endproperty

  assert property (one_request);
  assert property (request_held);
  assert property (grant_held);
  assert property (readback_held);

  for (genvar p = 0; p < 4; p++) begin : gen_partition_checks
    property single_outstanding;
      @(posedge clk) disable iff (!regs_rst_n)
        cfg_req_valid[p] |-> !outstanding[p];
    endproperty

    property response_expected;
      @(posedge clk) disable iff (!regs_rst_n)
        cfg_rsp_valid[p] |-> outstanding[p] || request_taken[p];
    endproperty

    assert property (single_outstanding);
    assert property (response_expected);
  end

endmodule
