// the writer channel as it was before the fix, where a pop that meets a set in the
// same cycle clears the entry that the set has just written
module dsb_writer_channel #(
  parameter logic [1:0] CHANNEL = 2'd0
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
  logic [1:0] spare_busy;
  logic       spare_write;
  logic       spare_read;
  logic       spare_owed;

  // chip classification
  logic live_chip;
  logic start;
  logic slot_free;
  logic cut;
  logic spare_popped;
  logic spare_available;
  logic take_over;
  logic begin_interval;
  logic [1:0] begin_slot;
  logic refuse;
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
  assign spare_available = ~spare_busy[spare_write] | spare_popped;

  // a cut interval holds no chips that will be read, so when its next slot
  // is busy, the fe_first that cut it takes over its slot and its marker
  // moves to a spare entry
  assign take_over      = start & writing & ~slot_free & spare_available;
  assign begin_interval = start & (slot_free | take_over);
  assign begin_slot     = take_over ? current_slot : next_slot;
  assign refuse         = start & ~begin_interval;
  assign take_spare     = refuse & spare_available;
  assign store          = begin_interval | (writing & live_chip & ~chip_first);
  assign store_even     = store & (begin_interval | ~odd_next);
  assign store_odd      = store & ~begin_interval & odd_next;
  assign complete       = store_odd & (pair == 6'd63);
  assign last_written   = pair_taken & (pair == 6'd63);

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
  logic push_real;

  assign push_real = last_written | (cut & ~take_over);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_skip  <= '0;
      ready_slot <= '0;
    end else begin
      if (push_real) begin
        slot_skip[current_slot] <= ~last_written;
      end
      if (popped_real) begin
        ready_slot <= ready_slot + 2'd1;
      end
    end
  end

  // interval fields of each slot
  dsb_pkg::interval_info_t [3:0] slot_info;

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

    assign slot_info[s] = info;
  end

  assign ready_skip = slot_skip[ready_slot];
  assign ready_info = slot_info[ready_slot];

  // spare entries, used in order. The marker of a refused interval is pushed
  // one cycle after the refusal, because that cycle may already push the
  // marker of the interval that the same fe_first cut.
  dsb_pkg::interval_info_t cut_info;
  logic                    spare_set;
  logic [14:0]             marker_source;
  logic [1:0][14:0]        marker;

  assign cut_info      = slot_info[current_slot];
  assign spare_set     = take_over | take_spare;
  assign marker_source = take_over ? {cut_info.frame, cut_info.interval, cut_info.frame_last}
                                   : {chip_info.frame, chip_info.interval, chip_info.frame_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_busy  <= '0;
      spare_write <= 1'b0;
      spare_read  <= 1'b0;
      spare_owed  <= 1'b0;
    end else begin
      if (spare_set) begin
        spare_busy[spare_write] <= 1'b1;
        spare_write             <= ~spare_write;
      end
      if (spare_popped) begin
        spare_busy[spare_read] <= 1'b0;
        spare_read             <= ~spare_read;
      end
      spare_owed <= take_spare;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_spare
    logic        gclk;
    logic [14:0] fields;

    dsb_clock_gate u_gate (
      .clk     (clk),
      .enable  (spare_set && spare_write == 1'(e)),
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

    assign marker[e] = fields;
  end

  assign spare_info = '{hop: 7'd0,
                        frame: marker[spare_read][14:7],
                        interval: marker[spare_read][6:1],
                        frame_last: marker[spare_read][0]};

  // queue pushes
  assign push_valid = push_real | take_over | spare_owed;
  assign push_spare = take_over | spare_owed;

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
    $onehot0({last_written, cut, spare_owed}));

  a_push_busy: assert property (@(posedge clk) disable iff (!rst_n)
    push_real |-> busy[current_slot]);

  a_release_busy: assert property (@(posedge clk) disable iff (!rst_n)
    slot_release |-> busy[release_slot]);

  a_popped_busy: assert property (@(posedge clk) disable iff (!rst_n)
    popped_real |-> busy[ready_slot]);

  a_spare_popped: assert property (@(posedge clk) disable iff (!rst_n)
    spare_popped |-> spare_busy[spare_read]);

endmodule
