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
  output logic [31:0]       list_settling,
  input  logic [15:0]       channel_active,
  input  logic [15:0]       channel_chips,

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
    DECIDE,
    WALK,
    WALK_WAIT,
    WALK_CHECK,
    WALK_STEP,
    HOLD,
    APPEND,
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

  // grant under test, from the parser or from a waiting register
  logic             from_parser;
  logic [8:0]       candidate_modem;
  logic [3:0]       candidate_chan;
  logic [7:0]       candidate_frame;
  logic [6:0]       candidate_first;
  logic [6:0]       candidate_last;
  logic             parity;
  logic             lost;
  logic             range_bad;

  assign parity    = candidate_frame[0];
  assign lost      = from_parser & ~grant_valid;
  assign range_bad = grant_first > grant_last;

  // grants that stand aside, in one store shared by the channels, where each channel's
  // entries form a queue in the order sent
  localparam int ASIDE = 32;
  localparam int ENTRY = $clog2(ASIDE);

  logic [15:0]             waiting_valid;
  logic [15:0]             waiting_retry;
  logic [15:0]             waiting_ready;
  logic [15:0]             waiting_pick;
  logic [15:0]             waiting_turn;
  logic [15:0]             waiting_fresh;
  logic [15:0]             channel_settled;
  logic [15:0][ENTRY-1:0]  waiting_head;
  logic [15:0][ENTRY-1:0]  waiting_tail;
  logic [15:0]             candidate_chan_select;
  logic                    waiting_pending;
  logic                    parser_behind;
  logic                    parser_blocked;
  logic                    in_flight;
  logic                    aside_load;
  logic                    aside_pop;
  logic                    aside_full;
  logic [ASIDE-1:0]        aside_used;
  logic [ASIDE-1:0]        aside_write;
  logic [ENTRY-1:0]        aside_free;
  logic [ASIDE-1:0][30:0]  aside_grant;
  logic [ASIDE-1:0][ENTRY-1:0] aside_next;
  logic [ENTRY-1:0]        picked_entry;
  logic [30:0]             picked_grant;
  logic [3:0]              picked_chan;
  logic [ENTRY-1:0]        popped_entry;
  logic                    popped_last;
  logic                    retry_all;

  assign waiting_ready   = waiting_valid & waiting_retry;
  assign waiting_pending = |waiting_ready;
  assign waiting_pick    = {16{state == IDLE}} & waiting_turn;
  assign aside_full      = &aside_used;
  assign parser_behind   = |(waiting_valid & (16'd1 << grant_chan));

  // the channels with grants aside take turns, so that each is tried within one round
  dsb_round_robin #(
    .N (16)
  ) u_retry_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting_ready),
    .advance (state == IDLE),
    .grant   (waiting_turn)
  );

  // a list settles from its release until a grant aside of its channel has been tried from a
  // pick made after the release and has had to wait again, or until the channel has none left
  // and no grant of it is in flight. A later release does not prolong the settling, so the
  // cursor that waits for it waits at most one round of the channels
  assign in_flight       = (state != IDLE) & (state != SWEEP);
  assign channel_settled = (~waiting_valid & ~({16{in_flight}} & candidate_chan_select)) |
                           ({16{(state == HOLD) & ~from_parser}} & candidate_chan_select & waiting_fresh);

  always_comb begin
    aside_free = '0;
    for (int e = ASIDE - 1; e >= 0; e--) begin
      if (!aside_used[e]) begin
        aside_free = ENTRY'(e);
      end
    end
  end

  always_comb begin
    picked_entry = '0;
    picked_chan  = '0;
    for (int c = 0; c < 16; c++) begin
      picked_entry = picked_entry | ({ENTRY{waiting_pick[c]}} & waiting_head[c]);
      picked_chan  = picked_chan | ({4{waiting_pick[c]}} & 4'(c));
    end
  end

  assign picked_grant = aside_grant[picked_entry];
  assign popped_entry = waiting_head[candidate_chan];
  assign popped_last  = popped_entry == waiting_tail[candidate_chan];
  assign aside_write  = {ASIDE{aside_load}} & (ASIDE'(1) << aside_free);

  for (genvar e = 0; e < ASIDE; e++) begin : g_aside
    logic        aside_clk;
    logic [30:0] grant_q;

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (aside_write[e]),
      .scan_en (scan_en),
      .gclk    (aside_clk)
    );

    always_ff @(posedge aside_clk) begin
      grant_q <= {candidate_modem, candidate_frame, candidate_first, candidate_last};
    end

    assign aside_grant[e] = grant_q;
  end

  // queue links, written into the channel's tail entry as an entry joins behind it
  logic             candidate_waiting;
  logic [ENTRY-1:0] tail_entry;

  assign candidate_waiting = |(waiting_valid & candidate_chan_select);
  assign tail_entry        = waiting_tail[candidate_chan];

  always_ff @(posedge clk) begin
    if (aside_load && candidate_waiting) begin
      aside_next[tail_entry] <= aside_free;
    end
  end

  // the candidate's own list and the list that its slot names are selected into registers,
  // which keeps the wide list muxes off the decision paths
  logic [4:0]       list_index;
  logic [31:0]      list_select;
  logic             selected_in_use;
  logic [7:0]       selected_frame;
  logic [6:0]       selected_last;
  logic [8:0]       selected_tail;
  logic [31:0][8:0] list_tail;
  logic [31:0][6:0] list_last;
  logic [31:27]     slot;
  logic             slot_valid_q;
  logic [3:0]       slot_channel_q;
  logic [4:0]       slot_index;
  logic [4:0]       other_index;
  logic [31:0]      other_select;
  logic             other_match;
  logic [8:0]       other_head;
  logic [8:0]       other_tail;
  logic             other_live;
  logic             other_suspect;
  logic             frame_busy;
  logic             order_bad;

  assign list_index  = {candidate_chan, parity};
  assign other_index = {slot_channel_q, parity};
  assign slot_index  = {slot[30:27], parity};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_select    <= '0;
      selected_frame <= '0;
      selected_last  <= '0;
      selected_tail  <= '0;
      other_select   <= '0;
      other_match    <= 1'b0;
      other_head     <= '0;
      other_tail     <= '0;
    end else begin
      list_select    <= 32'd1 << list_index;
      selected_frame <= list_frame[list_index];
      selected_last  <= list_last[list_index];
      selected_tail  <= list_tail[list_index];
      if (state == CHECK) begin
        other_select <= 32'd1 << slot_index;
        other_match  <= list_frame[slot_index][3:1] == read_slot[parity][2:0];
        other_head   <= list_head[slot_index];
        other_tail   <= list_tail[slot_index];
      end
    end
  end

  assign selected_in_use = |(list_in_use & list_select);
  assign other_live      = |(list_in_use & other_select);
  assign slot            = read_slot[parity][31:27];

  // hold conditions and code order
  logic walk_clear;

  assign frame_busy    = selected_in_use & (selected_frame != candidate_frame);
  assign other_suspect = slot_valid_q & (slot_channel_q != candidate_chan) & other_live & other_match & ~walk_clear;
  assign order_bad     = selected_in_use & (candidate_first <= selected_last);

  // walk of the other channel's list
  logic [8:0] walk_addr;
  logic       walk_start;
  logic [6:0] walk_floor;
  logic       walk_valid_q;
  logic [3:0] walk_channel_q;
  logic [6:0] walk_first_q;
  logic [6:0] walk_last_q;
  logic       walk_linked_q;
  logic [8:0] walk_link_q;
  logic       walk_member;
  logic       walk_more;
  logic       walk_found;

  assign walk_found  = walk_addr == candidate_modem;
  assign walk_member = walk_valid_q & (walk_channel_q == slot_channel_q) & (walk_start | (walk_first_q > walk_floor));
  assign walk_more   = walk_member & walk_linked_q & (walk_addr != other_tail);

  // table accesses of the grant path
  logic [8:0] sweep_addr;

  always_comb begin
    table_request = '0;
    table_write   = 1'b0;
    table_addr    = candidate_modem;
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
        table_request[grant_frame[0]] = grant_valid & ~range_bad & ~parser_behind & ~parser_blocked & ~waiting_pending;
        table_addr                    = grant_modem;
      end
      READ: begin
        table_request[parity] = ~lost;
      end
      WALK: begin
        table_request[parity] = ~lost & other_live & ~walk_found;
        table_addr            = walk_addr;
      end
      WRITE_SLOT: begin
        table_request[parity] = ~lost;
        table_write           = 1'b1;
        table_wdata           = {1'b1, candidate_chan, candidate_first, candidate_last, 1'b0, 9'd0, candidate_frame[3:1]};
      end
      WRITE_LINK: begin
        table_request[parity] = ~lost;
        table_write           = 1'b1;
        table_addr            = selected_tail;
        table_wdata           = {19'd0, 1'b1, candidate_modem, 3'd0};
        table_wmask           = LINK_MASK;
      end
      default: begin
      end
    endcase
  end

  // quiet channels, over whole periods of the free-running counter
  logic [23:0] period_count;
  logic        period_end;
  logic [15:0] channel_heard;
  logic [15:0] channel_quiet;
  logic [15:0] channel_running;
  logic        quiet_rise;

  // a chip of a running frame counts as much as a word at the reassembler, so a channel whose
  // frame has begun is never quiet, however long it was silent before
  assign channel_running = channel_active | channel_chips;

  // the period ends on a compare rather than a reload, so a shorter HOLD_TIMEOUT takes effect at once
  assign period_end = period_count >= hold_timeout;
  assign quiet_rise = period_end & (|(~(channel_heard | channel_running) & ~channel_quiet));

  // heard starts set so that no channel is quiet before a whole period has passed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count  <= '0;
      channel_heard <= '1;
      channel_quiet <= '0;
    end else begin
      if (period_end) begin
        period_count  <= '0;
        channel_heard <= '0;
        channel_quiet <= ~(channel_heard | channel_running);
      end else begin
        period_count  <= period_count + 24'd1;
        channel_heard <= channel_heard | channel_running;
        channel_quiet <= channel_quiet & ~channel_running;
      end
    end
  end

  logic        granted;
  logic        commit;
  logic        commit_start;
  logic [4:0]  hold_index;
  logic        hold_quiet;
  logic        hold_live;
  logic        timed_out;
  logic [31:0] timeout_release;
  logic [31:0] timeout_release_q;

  assign granted      = table_grant[parity];
  assign commit       = ~lost & granted & (((state == WRITE_SLOT) & ~selected_in_use) | (state == WRITE_LINK));
  assign commit_start = commit & ~selected_in_use;
  assign grant_ready  = from_parser & ((state == ACK) | (state == DROP));
  assign hold_quiet   = |(channel_quiet & (16'd1 << hold_index[4:1]));
  assign hold_live    = |(list_in_use & (32'd1 << hold_index));
  assign timed_out    = (state == HOLD) & ~lost & hold_quiet & hold_live;

  always_comb begin
    timeout_release = '0;
    if (timed_out) begin
      timeout_release[hold_index] = 1'b1;
    end
  end

  // grants that wait are tried again after every release, and whenever a channel falls quiet
  // in case the list that holds them is its own
  assign candidate_chan_select = 16'd1 << candidate_chan;
  assign retry_all             = (|list_release) | (|timeout_release_q) | quiet_rise;
  assign aside_load            = (((state == HOLD) & ~aside_full) | (state == APPEND)) & from_parser & grant_valid;
  assign aside_pop             = ~from_parser & ((state == ACK) | (state == DROP));

  always_comb begin
    state_next = state;
    case (state)
      SWEEP: begin
        if ((&table_grant) && (sweep_addr == 9'd511)) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (waiting_pending) begin
          state_next = READ;
        end else if (grant_valid && range_bad) begin
          state_next = DROP;
        end else if (grant_valid && parser_behind && !aside_full) begin
          state_next = APPEND;
        end else if (grant_valid && !parser_behind && !parser_blocked && table_grant[grant_frame[0]]) begin
          state_next = WAIT;
        end else if (grant_valid && !parser_behind && !parser_blocked) begin
          state_next = READ;
        end
      end
      READ: begin
        if (lost) begin
          state_next = IDLE;
        end else if (granted) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        state_next = lost ? IDLE : CHECK;
      end
      CHECK: begin
        state_next = lost ? IDLE : DECIDE;
      end
      DECIDE: begin
        if (lost) begin
          state_next = IDLE;
        end else if (frame_busy || other_suspect) begin
          state_next = frame_busy ? HOLD : WALK;
        end else if (order_bad) begin
          state_next = DROP;
        end else begin
          state_next = WRITE_SLOT;
        end
      end
      WALK: begin
        if (lost) begin
          state_next = IDLE;
        end else if (!other_live) begin
          state_next = DECIDE;
        end else if (walk_found) begin
          state_next = HOLD;
        end else if (granted) begin
          state_next = WALK_WAIT;
        end
      end
      WALK_WAIT: begin
        state_next = lost ? IDLE : WALK_CHECK;
      end
      WALK_CHECK: begin
        state_next = lost ? IDLE : WALK_STEP;
      end
      WALK_STEP: begin
        if (lost) begin
          state_next = IDLE;
        end else if (walk_more && other_live) begin
          state_next = WALK;
        end else begin
          state_next = DECIDE;
        end
      end
      HOLD: begin
        if (lost || !from_parser || aside_full) begin
          state_next = IDLE;
        end else begin
          state_next = ACK;
        end
      end
      APPEND: begin
        state_next = lost ? IDLE : ACK;
      end
      WRITE_SLOT: begin
        if (lost) begin
          state_next = IDLE;
        end else if (granted && selected_in_use) begin
          state_next = WRITE_LINK;
        end else if (granted) begin
          state_next = ACK;
        end
      end
      WRITE_LINK: begin
        if (lost) begin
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
      from_parser        <= 1'b0;
      candidate_modem    <= '0;
      candidate_chan     <= '0;
      candidate_frame    <= '0;
      candidate_first    <= '0;
      candidate_last     <= '0;
      waiting_valid      <= '0;
      waiting_retry      <= '0;
      waiting_head       <= '0;
      waiting_tail       <= '0;
      aside_used         <= '0;
      parser_blocked     <= 1'b0;
      list_settling      <= '0;
      waiting_fresh      <= '0;
      slot_valid_q       <= 1'b0;
      slot_channel_q     <= '0;
      walk_clear         <= 1'b0;
      walk_addr          <= '0;
      walk_start         <= 1'b0;
      walk_floor         <= '0;
      walk_valid_q       <= 1'b0;
      walk_channel_q     <= '0;
      walk_first_q       <= '0;
      walk_last_q        <= '0;
      walk_linked_q      <= 1'b0;
      walk_link_q        <= '0;
      hold_index         <= '0;
      timeout_release_q  <= '0;
      grant_event        <= 1'b0;
      grant_error_event  <= 1'b0;
      hold_timeout_event <= 1'b0;
    end else begin
      state <= state_next;
      if ((state == SWEEP) && (&table_grant)) begin
        sweep_addr <= sweep_addr + 9'd1;
      end

      // a waiting grant goes ahead of the parser's
      if (state == IDLE) begin
        if (waiting_pending) begin
          from_parser     <= 1'b0;
          candidate_chan  <= picked_chan;
          candidate_modem <= picked_grant[30:22];
          candidate_frame <= picked_grant[21:14];
          candidate_first <= picked_grant[13:7];
          candidate_last  <= picked_grant[6:0];
        end else begin
          from_parser     <= 1'b1;
          candidate_chan  <= grant_chan;
          candidate_modem <= grant_modem;
          candidate_frame <= grant_frame;
          candidate_first <= grant_first;
          candidate_last  <= grant_last;
        end
      end

      // a grant of the parser that must wait while every entry is in use stays in the parser,
      // and is tried again once an entry frees or a list is released
      if ((state == HOLD) && from_parser && grant_valid && aside_full) begin
        parser_blocked <= 1'b1;
      end
      if (aside_pop || retry_all || !grant_valid) begin
        parser_blocked <= 1'b0;
      end

      // a written grant lets the next one of its channel be tried at once
      waiting_retry <= (waiting_retry | {16{retry_all}}) & ~waiting_pick;
      if (aside_load) begin
        aside_used[aside_free]         <= 1'b1;
        waiting_valid[candidate_chan] <= 1'b1;
        waiting_tail[candidate_chan]  <= aside_free;
        if (!candidate_waiting) begin
          waiting_head[candidate_chan] <= aside_free;
        end
      end
      if (aside_pop) begin
        aside_used[popped_entry] <= 1'b0;
        if (popped_last) begin
          waiting_valid[candidate_chan] <= 1'b0;
        end else begin
          waiting_head[candidate_chan]  <= aside_next[popped_entry];
          waiting_retry[candidate_chan] <= 1'b1;
        end
      end

      for (int c = 0; c < 16; c++) begin
        if (list_release[2 * c +: 2] != 2'b00 || timeout_release_q[2 * c +: 2] != 2'b00) begin
          waiting_fresh[c] <= 1'b0;
        end
        if (waiting_pick[c]) begin
          waiting_fresh[c] <= 1'b1;
        end
      end
      for (int i = 0; i < 32; i++) begin
        list_settling[i] <= (list_release[i] | timeout_release_q[i]) | (list_settling[i] & ~channel_settled[i / 2]);
      end

      if (state == CHECK) begin
        slot_valid_q   <= slot[31];
        slot_channel_q <= slot[30:27];
        walk_clear     <= 1'b0;
      end

      // the walk stops at the tail, at a slot of another channel, or at a link that does not
      // rise in code, and the last of these bounds it to 128 reads
      if (state == DECIDE) begin
        walk_addr  <= other_head;
        walk_start <= 1'b1;
      end
      if ((state == WALK) && !other_live) begin
        walk_clear <= 1'b1;
      end
      if (state == WALK_CHECK) begin
        walk_valid_q   <= read_slot[parity][31];
        walk_channel_q <= read_slot[parity][30:27];
        walk_first_q   <= read_slot[parity][26:20];
        walk_last_q    <= read_slot[parity][19:13];
        walk_linked_q  <= read_slot[parity][12];
        walk_link_q    <= read_slot[parity][11:3];
      end
      if (state == WALK_STEP) begin
        if (walk_more && other_live) begin
          walk_addr  <= walk_link_q;
          walk_floor <= walk_last_q;
          walk_start <= 1'b0;
        end else begin
          walk_clear <= 1'b1;
        end
      end

      if ((state == DECIDE) && frame_busy) begin
        hold_index <= list_index;
      end else if ((state == WALK) && walk_found) begin
        hold_index <= other_index;
      end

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
        frame_q <= candidate_frame;
        tail_q  <= candidate_modem;
        last_q  <= candidate_last;
      end
    end

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
      end else begin
        head_q <= candidate_modem;
      end
    end

    assign list_frame[i] = frame_q;
    assign list_tail[i]  = tail_q;
    assign list_last[i]  = last_q;
    assign list_head[i]  = head_q;
  end

  read_latency: assert property (@(posedge clk) disable iff (!rst_n) read_done == $past(read_grant, 2));
  sweep_alone: assert property (@(posedge clk) disable iff (!rst_n) (state == SWEEP) |-> (cursor_any == 2'b00));
  codes_ordered: assert property (@(posedge clk) disable iff (!rst_n) commit |-> (candidate_first <= candidate_last));
  list_ordered: assert property (@(posedge clk) disable iff (!rst_n) commit && selected_in_use |-> (candidate_first > selected_last) && (selected_frame == candidate_frame));
  sent_order: assert property (@(posedge clk) disable iff (!rst_n) commit && from_parser |-> !candidate_waiting);
  aside_room: assert property (@(posedge clk) disable iff (!rst_n) aside_load |-> !aside_full);
  aside_popped: assert property (@(posedge clk) disable iff (!rst_n) aside_pop |-> candidate_waiting && aside_used[popped_entry]);
  walk_rises: assert property (@(posedge clk) disable iff (!rst_n) (state == WALK_STEP) && walk_more |-> walk_start || (walk_last_q > walk_floor));

endmodule
