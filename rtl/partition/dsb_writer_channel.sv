module dsb_writer_channel #(
  parameter logic [1:0] CHANNEL = 2'd0,
  parameter int         SPARES  = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    chip_valid,
  input  logic [31:0]             chip,
  input  logic                    chip_first,
  input  logic                    chip_live,
  input  dsb_pkg::interval_info_t chip_info,
  input  logic                    chip_cut,
  input  logic                    align_taken,

  output logic                    pair_valid,
  output logic                    pair_bank,
  output logic [8:0]              pair_addr,
  output logic [31:0]             pair_even,
  output logic [31:0]             pair_odd,
  input  logic                    pair_taken,

  output logic                    push_valid,
  output logic                    push_spare,

  input  logic                    popped,
  input  logic                    popped_spare,
  input  logic                    slot_release,
  input  logic [1:0]              release_slot,

  output logic [1:0]              ready_slot,
  output logic                    ready_skip,
  output dsb_pkg::interval_info_t ready_info,
  output dsb_pkg::interval_info_t spare_info,

  output logic                    drop_event,
  output logic                    skip_event
);

  logic       writing;
  logic [5:0] pair;
  logic       odd_next;
  logic [1:0] current_slot;
  logic [1:0] next_slot;
  logic [3:0] busy;
  logic [3:0] slot_skip;
  logic [SPARES-1:0] spare_busy;
  logic [2:0]        spare_write;
  logic [2:0]        spare_read;
  logic              spare_owed;
  logic [SPARES-1:0] spare_clear;
  logic              last_refused;
  logic              abandon_spare;

  // chip classification
  logic live_chip;
  logic start;
  logic slot_free;
  logic cut;
  logic spare_popped;
  logic spare_vacant;
  logic spare_kept;
  logic spare_available;
  logic take_over;
  logic begin_interval;
  logic [1:0] begin_slot;
  logic refuse;
  logic run_first;
  logic take_spare;
  logic store;
  logic store_even;
  logic store_odd;
  logic complete;
  logic last_written;

  assign next_slot       = current_slot + 2'd1;
  assign live_chip       = chip_valid & chip_live;
  assign start           = live_chip & chip_first;
  assign slot_free       = ~busy[next_slot];
  assign cut             = writing & ((chip_valid & (chip_first | ~chip_live)) | chip_cut);
  assign spare_popped    = popped & popped_spare;
  assign spare_kept      = (spare_busy & ~spare_clear) != '0;
  assign spare_vacant    = ~spare_kept;

  // a cut interval holds no chips that will be read, so when its next slot
  // is busy, the fe_first that cut it takes over its slot and its marker
  // moves to a spare entry. Only the first refusal of a run must keep its
  // marker, and a take-over only into empty spare entries keeps the markers
  // that can wait at once within SPARES.
  assign take_over       = start & writing & ~slot_free & spare_vacant;
  assign begin_interval  = start & (slot_free | take_over);
  assign begin_slot      = take_over ? current_slot : next_slot;
  assign refuse          = start & ~begin_interval;
  assign run_first       = ~last_refused;
  assign spare_available = run_first | (spare_vacant & ~abandon_spare);
  assign take_spare      = refuse & spare_available;
  assign store           = begin_interval | (writing & live_chip & ~chip_first);
  assign store_even      = store & (begin_interval | ~odd_next);
  assign store_odd       = store & ~begin_interval & odd_next;
  assign complete        = store_odd & (pair == 6'd63);
  assign last_written    = pair_taken & (pair == 6'd63);

  // interval in progress; current_slot starts at 3 so that the first interval takes slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing      <= 1'b0;
      pair         <= '0;
      odd_next     <= 1'b0;
      current_slot <= 2'd3;
    end else if (begin_interval) begin
      writing      <= 1'b1;
      pair         <= '0;
      odd_next     <= 1'b1;
      current_slot <= begin_slot;
    end else if (complete || cut) begin
      writing <= 1'b0;
    end else if (store_odd) begin
      odd_next <= 1'b0;
    end else if (store) begin
      pair     <= pair + 6'd1;
      odd_next <= 1'b1;
    end
  end

  // pair joining
  logic even_gclk;
  logic odd_gclk;

  dsb_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (store_even),
    .scan_en (scan_en),
    .gclk    (even_gclk)
  );

  dsb_clock_gate u_odd_gate (
    .clk     (clk),
    .enable  (store_odd),
    .scan_en (scan_en),
    .gclk    (odd_gclk)
  );

  always_ff @(posedge even_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_even <= '0;
    end else begin
      pair_even <= chip;
    end
  end

  always_ff @(posedge odd_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_odd <= '0;
    end else begin
      pair_odd <= chip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (store_odd) begin
      pair_valid <= 1'b1;
    end else if (pair_taken) begin
      pair_valid <= 1'b0;
    end
  end

  // the pair index and slot hold until the next chip, which comes after the write
  assign pair_bank = current_slot[0];
  assign pair_addr = {current_slot[1], CHANNEL, pair};

  // slot occupancy
  logic       popped_real;
  logic [3:0] busy_set;
  logic [3:0] busy_clear;

  assign popped_real = popped & ~popped_spare;

  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    if (begin_interval) begin
      busy_set[begin_slot] = 1'b1;
    end
    if (slot_release) begin
      busy_clear[release_slot] = 1'b1;
    end
    if (popped_real && slot_skip[ready_slot]) begin
      busy_clear[ready_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
    end
  end

  // ready order of the slots, which are pushed and popped in slot order
  logic       push_real;
  logic [2:0] queued_slots;
  logic       push_due;

  assign push_real = last_written | (cut & ~take_over);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_skip    <= '0;
      ready_slot   <= '0;
      queued_slots <= '0;
      push_due     <= 1'b0;
    end else begin
      if (push_real) begin
        slot_skip[current_slot] <= ~last_written;
      end
      if (popped_real) begin
        ready_slot <= ready_slot + 2'd1;
      end
      queued_slots <= queued_slots + 3'(push_real) - 3'(popped_real);
      if (complete) begin
        push_due <= 1'b1;
      end else if (last_written) begin
        push_due <= 1'b0;
      end
    end
  end

  // frame of the last fe_first, open until its last interval
  logic       frame_open;
  logic       frame_passed;
  logic [7:0] open_frame;
  logic [5:0] open_interval;
  logic       last_kept;
  logic       take_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      open_frame    <= '0;
      open_interval <= '0;
      last_refused  <= 1'b0;
      last_kept     <= 1'b0;
      take_pending  <= 1'b0;
    end else begin
      if (start) begin
        frame_open    <= ~chip_info.frame_last;
        open_frame    <= chip_info.frame;
        open_interval <= chip_info.interval;
        last_refused  <= refuse;
        last_kept     <= take_spare;
      end else if (chip_cut || frame_passed) begin
        frame_open <= 1'b0;
      end
      if (align_taken) begin
        take_pending <= 1'b1;
      end else if (start) begin
        take_pending <= 1'b0;
      end
    end
  end

  // abandoned frame. The crossing raises align_taken before the load's fe_first
  // reaches the writer, so a take waits here for the channel's next fe_first.
  // A frame also ends when the fe_first of its last interval, or of a later frame,
  // passes while the channel is disabled.
  // The last-interval bit goes to the marker of the cut interval, or of the last
  // interval or refusal still queued, and only otherwise to a marker of its own.
  logic abandon;
  logic abandon_slot;
  logic abandon_marker;
  logic slot_waiting;

  assign frame_passed   = frame_open & chip_valid & chip_first & ~chip_live &
                          (chip_info.frame_last | (chip_info.frame != open_frame));
  assign abandon        = frame_open & ((start & take_pending) | chip_cut | frame_passed);
  assign slot_waiting   = ((queued_slots - 3'(popped_real)) != 3'd0) | push_due;
  assign abandon_slot   = abandon & (cut | (~last_refused & slot_waiting));
  assign abandon_marker = abandon & ~cut & last_refused & last_kept & spare_kept;
  assign abandon_spare  = abandon & ~abandon_slot & ~abandon_marker & spare_vacant;

  // interval fields of each slot
  dsb_pkg::interval_info_t [3:0] slot_info;
  logic [3:0]                    slot_ends;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                    gclk;
    dsb_pkg::interval_info_t info;

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (begin_interval && begin_slot == 2'(s)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        info <= '0;
      end else begin
        info <= chip_info;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_ends[s] <= 1'b0;
      end else if (abandon_slot && !take_over && current_slot == 2'(s)) begin
        slot_ends[s] <= 1'b1;
      end else if (begin_interval && begin_slot == 2'(s)) begin
        slot_ends[s] <= 1'b0;
      end
    end

    assign slot_info[s] = '{hop: info.hop,
                            frame: info.frame,
                            interval: info.interval,
                            frame_last: info.frame_last | slot_ends[s]};
  end

  assign ready_skip = slot_skip[ready_slot];
  assign ready_info = slot_info[ready_slot];

  // spare entries, used in order. The marker of a refused interval is pushed
  // one cycle after the refusal, because that cycle may already push the
  // marker of the interval that the same fe_first cut.
  dsb_pkg::interval_info_t cut_info;
  logic                    spare_set;
  logic [13:0]             marker_source;
  logic                    marker_last;
  logic [2:0]              write_next;
  logic [2:0]              read_next;
  logic [2:0]              newest;
  logic [SPARES-1:0][13:0] marker;
  logic [SPARES-1:0]       marker_ends;

  assign cut_info   = slot_info[current_slot];
  assign spare_set  = take_over | take_spare | abandon_spare;
  assign write_next = (spare_write == 3'(SPARES - 1)) ? 3'd0 : spare_write + 3'd1;
  assign read_next  = (spare_read == 3'(SPARES - 1)) ? 3'd0 : spare_read + 3'd1;
  assign newest     = (spare_write == 3'd0) ? 3'(SPARES - 1) : spare_write - 3'd1;

  always_comb begin
    if (take_over) begin
      marker_source = {cut_info.frame, cut_info.interval};
      marker_last   = cut_info.frame_last | abandon;
    end else if (abandon_spare) begin
      marker_source = {open_frame, open_interval + 6'd1};
      marker_last   = 1'b1;
    end else begin
      marker_source = {chip_info.frame, chip_info.interval};
      marker_last   = chip_info.frame_last;
    end
  end

  always_comb begin
    spare_clear = '0;
    if (spare_popped) begin
      spare_clear[spare_read] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_busy  <= '0;
      spare_write <= '0;
      spare_read  <= '0;
      spare_owed  <= 1'b0;
    end else begin
      // with every entry busy the pointers meet, and a marker written as the oldest
      // one leaves must keep its entry busy, so the set comes last
      if (spare_popped) begin
        spare_busy[spare_read] <= 1'b0;
        spare_read             <= read_next;
      end
      if (spare_set) begin
        spare_busy[spare_write] <= 1'b1;
        spare_write             <= write_next;
      end
      spare_owed <= take_spare;
    end
  end

  for (genvar e = 0; e < SPARES; e++) begin : g_spare
    logic        gclk;
    logic [13:0] fields;

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (spare_set && spare_write == 3'(e)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= marker_source;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marker_ends[e] <= 1'b0;
      end else if (spare_set && spare_write == 3'(e)) begin
        marker_ends[e] <= marker_last;
      end else if (abandon_marker && newest == 3'(e)) begin
        marker_ends[e] <= 1'b1;
      end
    end

    assign marker[e] = fields;
  end

  assign spare_info = '{hop: 7'd0,
                        frame: marker[spare_read][13:6],
                        interval: marker[spare_read][5:0],
                        frame_last: marker_ends[spare_read]};

  // queue pushes
  logic spare_push;

  assign spare_push = take_over | abandon_spare | spare_owed;
  assign push_valid = push_real | spare_push;
  assign push_spare = spare_push;

  // counter events
  logic refused;

  // a refusal is counted one cycle late, because the fe_first that is
  // refused may also cut the interval in progress, and both are skipped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused    <= 1'b0;
      drop_event <= 1'b0;
      skip_event <= 1'b0;
    end else begin
      refused    <= refuse;
      drop_event <= live_chip & ~store;
      skip_event <= cut | refused;
    end
  end

  a_pair_written: assert property (@(posedge clk) disable iff (!rst_n)
    store |-> !pair_valid || pair_taken);

  a_one_push: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({last_written, cut, abandon_spare, spare_owed}));

  a_push_busy: assert property (@(posedge clk) disable iff (!rst_n)
    push_real |-> busy[current_slot]);

  a_release_busy: assert property (@(posedge clk) disable iff (!rst_n)
    slot_release |-> busy[release_slot]);

  a_popped_busy: assert property (@(posedge clk) disable iff (!rst_n)
    popped_real |-> busy[ready_slot]);

  a_spare_popped: assert property (@(posedge clk) disable iff (!rst_n)
    spare_popped |-> spare_busy[spare_read]);

  a_spare_room: assert property (@(posedge clk) disable iff (!rst_n)
    spare_set |-> !spare_busy[spare_write] || spare_popped && spare_read == spare_write);

  a_one_spare_set: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({take_over, take_spare, abandon_spare}));

  a_first_refusal_kept: assert property (@(posedge clk) disable iff (!rst_n)
    refuse && run_first |-> take_spare);

  a_abandon_kept: assert property (@(posedge clk) disable iff (!rst_n)
    abandon && !(last_refused && !last_kept) |-> abandon_slot || abandon_marker || abandon_spare);

endmodule
