module dsb_code_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // grants from the parser
  input  logic              grant_valid,
  output logic              grant_ready,
  input  logic [8:0]        grant_modem,
  input  logic [3:0]        grant_chan,
  input  logic [7:0]        grant_frame,
  input  logic [6:0]        grant_first,
  input  logic [6:0]        grant_last,
  input  logic [23:0]       hold_timeout,
  output logic              grant_event,
  output logic              grant_error_event,
  output logic              hold_timeout_event,

  // list registers, index {channel, parity}
  output logic [31:0]       list_in_use,
  output logic [31:0][7:0]  list_frame,
  output logic [31:0][8:0]  list_head,
  input  logic [31:0]       list_release,

  // slot reads of the cursors
  input  logic [3:0]        read_request,
  input  logic [3:0]        read_parity,
  input  logic [3:0][8:0]   read_modem,
  output logic [3:0]        read_grant,
  output logic [3:0]        read_done,
  output logic [1:0][31:0]  read_slot
);

  localparam logic [31:0] VALID_MASK = 32'h8000_0000;
  localparam logic [31:0] LINK_MASK  = 32'h0000_1ff8;

  typedef enum logic [3:0] {
    SWEEP,
    IDLE,
    READ,
    WAIT,
    CHECK,
    HOLD,
    WRITE_SLOT,
    WRITE_LINK,
    ACK,
    DROP
  } state_t;

  state_t state;
  state_t state_next;

  // macro ports
  logic [1:0][3:0]  cursor_request;
  logic [1:0][3:0]  cursor_grant;
  logic [1:0][8:0]  cursor_addr;
  logic [1:0]       cursor_any;
  logic [1:0]       table_request;
  logic [1:0]       table_grant;
  logic             table_write;
  logic [8:0]       table_addr;
  logic [31:0]      table_wdata;
  logic [31:0]      table_wmask;
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][8:0]  macro_addr;
  logic [1:0][31:0] macro_rdata;
  logic [3:0]       grant_stage;

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign cursor_request[m] = read_request & ((m == 1) ? read_parity : ~read_parity);
    assign cursor_any[m]     = |cursor_request[m];

    dsb_round_robin #(
      .N (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (cursor_request[m]),
      .advance (cursor_any[m]),
      .grant   (cursor_grant[m])
    );

    always_comb begin
      cursor_addr[m] = '0;
      for (int n = 0; n < 4; n++) begin
        cursor_addr[m] = cursor_addr[m] | ({9{cursor_grant[m][n]}} & read_modem[n]);
      end
    end

    // reassembly reads take the port first
    assign table_grant[m]  = table_request[m] & ~cursor_any[m];
    assign macro_enable[m] = cursor_any[m] | table_grant[m];
    assign macro_write[m]  = table_grant[m] & table_write;
    assign macro_addr[m]   = cursor_any[m] ? cursor_addr[m] : table_addr;

    cursor_first: assert property (@(posedge clk) disable iff (!rst_n) !(table_grant[m] && cursor_any[m]));
  end

  dsb_sram_512x32 u_cs0 (
    .clk    (clk),
    .enable (macro_enable[0]),
    .write  (macro_write[0]),
    .addr   (macro_addr[0]),
    .wdata  (table_wdata),
    .wmask  (table_wmask),
    .rdata  (macro_rdata[0])
  );

  dsb_sram_512x32 u_cs1 (
    .clk    (clk),
    .enable (macro_enable[1]),
    .write  (macro_write[1]),
    .addr   (macro_addr[1]),
    .wdata  (table_wdata),
    .wmask  (table_wmask),
    .rdata  (macro_rdata[1])
  );

  // read data registers beside the macros
  always_ff @(posedge clk) begin
    read_slot <= macro_rdata;
  end

  assign read_grant = cursor_grant[0] | cursor_grant[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_stage <= '0;
      read_done   <= '0;
    end else begin
      grant_stage <= read_grant;
      read_done   <= grant_stage;
    end
  end

  // the grant stays for several cycles, so its list is selected into registers once and
  // the wide list muxes stay off the decision paths
  logic [4:0]       list_index;
  logic             parity;
  logic             access_parity;
  logic [31:0]      list_select;
  logic             selected_parity;
  logic             selected_in_use;
  logic [7:0]       selected_frame;
  logic [6:0]       selected_last;
  logic [8:0]       selected_tail;
  logic [31:0][8:0] list_tail;
  logic [31:0][6:0] list_last;
  logic [31:27]     slot;
  logic             slot_valid_q;
  logic [3:0]       slot_channel_q;
  logic [2:0]       slot_frame_q;
  logic             slot_valid;
  logic [3:0]       slot_channel;
  logic [2:0]       slot_frame;
  logic [2:0]       other_frame;
  logic [4:0]       other_index;
  logic             frame_busy;
  logic             other_busy;
  logic             holding;
  logic             range_bad;
  logic             order_bad;

  assign parity     = grant_frame[0];
  assign list_index = {grant_chan, parity};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_select     <= '0;
      selected_parity <= 1'b0;
      selected_frame  <= '0;
      selected_last   <= '0;
      selected_tail   <= '0;
    end else begin
      list_select     <= 32'd1 << list_index;
      selected_parity <= parity;
      selected_frame  <= list_frame[list_index];
      selected_last   <= list_last[list_index];
      selected_tail   <= list_tail[list_index];
    end
  end

  assign selected_in_use = |(list_in_use & list_select);
  assign access_parity   = (state == IDLE) ? parity : selected_parity;

  assign slot         = read_slot[selected_parity][31:27];
  assign slot_valid   = (state == CHECK) ? slot[31] : slot_valid_q;
  assign slot_channel = (state == CHECK) ? slot[30:27] : slot_channel_q;
  assign slot_frame   = (state == CHECK) ? read_slot[selected_parity][2:0] : slot_frame_q;
  assign other_index  = {slot_channel, selected_parity};
  assign other_frame  = list_frame[other_index][3:1];

  // hold conditions and code order
  assign frame_busy = selected_in_use & (selected_frame != grant_frame);
  // a slot keeps frame bits 3:1 of its grant, so a modem is held only while it still stands
  // in the other channel's live list and not once that list has restarted for a later frame
  assign other_busy = slot_valid & (slot_channel != grant_chan) & list_in_use[other_index] & (slot_frame == other_frame);
  assign holding    = frame_busy | other_busy;
  assign range_bad  = grant_first > grant_last;
  assign order_bad  = selected_in_use & (grant_first <= selected_last);

  // table accesses of the grant path
  logic [8:0] sweep_addr;

  always_comb begin
    table_request = '0;
    table_write   = 1'b0;
    table_addr    = grant_modem;
    table_wdata   = '0;
    table_wmask   = '1;
    case (state)
      SWEEP: begin
        table_request = 2'b11;
        table_write   = 1'b1;
        table_addr    = sweep_addr;
        table_wmask   = VALID_MASK;
      end
      IDLE: begin
        table_request[access_parity] = grant_valid & ~range_bad;
      end
      READ: begin
        table_request[access_parity] = grant_valid;
      end
      WRITE_SLOT: begin
        table_request[access_parity] = grant_valid;
        table_write                  = 1'b1;
        table_wdata                  = {1'b1, grant_chan, grant_first, grant_last, 1'b0, 9'd0, grant_frame[3:1]};
      end
      WRITE_LINK: begin
        table_request[access_parity] = grant_valid;
        table_write                  = 1'b1;
        table_addr                   = selected_tail;
        table_wdata                  = {19'd0, 1'b1, grant_modem, 3'd0};
        table_wmask                  = LINK_MASK;
      end
      default: begin
      end
    endcase
  end

  logic        granted;
  logic        commit;
  logic        commit_start;
  logic [23:0] hold_count;
  logic        hold_expired;
  logic        timed_out;
  logic        timed_out_q;
  logic [31:0] timeout_release;
  logic [31:0] timeout_release_q;

  assign granted      = table_grant[access_parity];
  assign commit       = grant_valid & granted & (((state == WRITE_SLOT) & ~selected_in_use) | (state == WRITE_LINK));
  assign commit_start = commit & ~selected_in_use;
  assign grant_ready  = (state == ACK) | (state == DROP);
  assign hold_expired = hold_count >= hold_timeout;
  assign timed_out    = (state == HOLD) & grant_valid & holding & hold_expired & ~timed_out_q;

  // the time-out release lands a cycle late, so timed_out_q blocks a second time-out in between
  always_comb begin
    timeout_release = '0;
    if (timed_out && frame_busy) begin
      timeout_release = list_select;
    end else if (timed_out) begin
      timeout_release[other_index] = 1'b1;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      SWEEP: begin
        if ((&table_grant) && (sweep_addr == 9'd511)) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (grant_valid && range_bad) begin
          state_next = DROP;
        end else if (grant_valid && granted) begin
          state_next = WAIT;
        end else if (grant_valid) begin
          state_next = READ;
        end
      end
      READ: begin
        if (!grant_valid) begin
          state_next = IDLE;
        end else if (granted) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!grant_valid) begin
          state_next = IDLE;
        end else begin
          state_next = CHECK;
        end
      end
      CHECK,
      HOLD: begin
        if (!grant_valid) begin
          state_next = IDLE;
        end else if (holding) begin
          state_next = HOLD;
        end else if (order_bad) begin
          state_next = DROP;
        end else begin
          state_next = WRITE_SLOT;
        end
      end
      WRITE_SLOT: begin
        if (!grant_valid) begin
          state_next = IDLE;
        end else if (granted && selected_in_use) begin
          state_next = WRITE_LINK;
        end else if (granted) begin
          state_next = ACK;
        end
      end
      WRITE_LINK: begin
        if (!grant_valid) begin
          state_next = IDLE;
        end else if (granted) begin
          state_next = ACK;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= SWEEP;
      sweep_addr         <= '0;
      slot_valid_q       <= 1'b0;
      slot_channel_q     <= '0;
      slot_frame_q       <= '0;
      hold_count         <= '0;
      timed_out_q        <= 1'b0;
      timeout_release_q  <= '0;
      grant_event        <= 1'b0;
      grant_error_event  <= 1'b0;
      hold_timeout_event <= 1'b0;
    end else begin
      state <= state_next;
      if ((state == SWEEP) && (&table_grant)) begin
        sweep_addr <= sweep_addr + 9'd1;
      end
      if (state == CHECK) begin
        slot_valid_q   <= slot[31];
        slot_channel_q <= slot[30:27];
        slot_frame_q   <= read_slot[selected_parity][2:0];
      end
      if (timed_out_q || (state != HOLD)) begin
        hold_count <= '0;
      end else begin
        hold_count <= hold_count + 24'd1;
      end
      timed_out_q        <= timed_out;
      timeout_release_q  <= timeout_release;
      grant_event        <= commit;
      grant_error_event  <= state == DROP;
      hold_timeout_event <= timed_out;
    end
  end

  // list registers
  logic [31:0] commit_mask;

  assign commit_mask = {32{commit}} & list_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_in_use <= '0;
    end else begin
      list_in_use <= (list_in_use | commit_mask) & ~(list_release | timeout_release_q);
    end
  end

  // frame, tail and last code load on every grant of the list, the head only on its first
  for (genvar i = 0; i < 32; i++) begin : g_list
    logic       tail_clk;
    logic       head_clk;
    logic [7:0] frame_q;
    logic [8:0] tail_q;
    logic [6:0] last_q;
    logic [8:0] head_q;

    dsb_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (commit_mask[i]),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    dsb_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (commit_mask[i] & commit_start),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_q <= '0;
        tail_q  <= '0;
        last_q  <= '0;
      end else begin
        frame_q <= grant_frame;
        tail_q  <= grant_modem;
        last_q  <= grant_last;
      end
    end

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
      end else begin
        head_q <= grant_modem;
      end
    end

    assign list_frame[i] = frame_q;
    assign list_tail[i]  = tail_q;
    assign list_last[i]  = last_q;
    assign list_head[i]  = head_q;
  end

  read_latency: assert property (@(posedge clk) disable iff (!rst_n) read_done == $past(read_grant, 2));
  sweep_alone: assert property (@(posedge clk) disable iff (!rst_n) (state == SWEEP) |-> (cursor_any == 2'b00));
  codes_ordered: assert property (@(posedge clk) disable iff (!rst_n) commit |-> (grant_first <= grant_last));
  list_ordered: assert property (@(posedge clk) disable iff (!rst_n) commit && selected_in_use |-> (grant_first > selected_last) && (selected_frame == grant_frame));

endmodule
