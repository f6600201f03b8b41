module dsb_writer_channel #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          chip_valid,
  input  logic [31:0]                   chip,
  input  logic                          chip_first,
  input  logic                          chip_live,
  input  dsb_pkg::interval_info_t       chip_info,
  input  logic                          chip_cut,

  output logic                          pending_valid,
  output logic                          pending_pair,
  output logic [8:0]                    pending_addr,
  output logic [31:0]                   pending_even,
  output logic [31:0]                   pending_odd,
  output logic [3:0]                    pending_last,
  input  logic                          pending_taken,

  output logic                          push_valid,
  output logic [2:0]                    push_slot,
  output logic                          push_skip,

  input  logic                          skip_popped,
  input  logic [2:0]                    popped_slot,
  input  logic                          slot_release,
  input  logic [1:0]                    release_slot,

  output dsb_pkg::interval_info_t [5:0] slot_info,

  output logic                          drop_event,
  output logic                          skip_event
);

  // entries 4 and 5 are spare markers, for an interval that found no free
  // slot and for one whose slot was taken over by the interval that cut it
  localparam logic [2:0] SPARE = 3'd4;

  logic       writing;
  logic [6:0] count;
  logic [1:0] current_slot;
  logic [1:0] next_slot;
  logic [3:0] busy;
  logic [1:0] spare_busy;
  logic       spare_owed;
  logic       owed_spare;
  logic [31:0] even_chip;
  logic [1:0] pending_slot;
  logic [5:0] pending_index;
  logic       pending_final;

  // chip classification
  logic       live_chip;
  logic       start;
  logic       slot_free;
  logic       take_over;
  logic       begin_interval;
  logic [1:0] begin_slot;
  logic       refuse;
  logic       cut;
  logic       store;
  logic [6:0] position;
  logic       pair_done;
  logic       complete;
  logic [1:0] spare_popped;
  logic [1:0] spare_free;
  logic       spare_available;
  logic       new_spare;
  logic       take_spare;

  assign live_chip       = chip_valid & chip_live;
  assign start           = live_chip & chip_first;
  assign slot_free       = ~busy[next_slot];
  assign cut             = writing & ((chip_valid & (chip_first | ~chip_live)) | chip_cut);
  assign spare_popped[0] = skip_popped & (popped_slot == SPARE);
  assign spare_popped[1] = skip_popped & (popped_slot == SPARE + 3'd1);
  assign spare_free      = ~spare_busy | spare_popped;
  assign spare_available = |spare_free;
  assign new_spare       = ~spare_free[0];

  // a cut interval holds no chips that will be read, so when its next slot
  // is busy, the fe_first that cut it takes over its slot and its marker
  // moves to a spare entry
  assign take_over       = start & writing & ~slot_free & spare_available;
  assign begin_interval  = start & (slot_free | take_over);
  assign begin_slot      = take_over ? current_slot : next_slot;
  assign refuse          = start & ~begin_interval;
  assign store           = begin_interval | (writing & live_chip & ~chip_first);
  assign position        = begin_interval ? 7'd0 : count;
  assign pair_done       = store & position[0];
  assign complete        = store & (position == 7'd127);
  assign take_spare      = refuse & spare_available;

  // interval in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing      <= 1'b0;
      count        <= '0;
      current_slot <= '0;
      next_slot    <= '0;
    end else if (begin_interval) begin
      writing      <= 1'b1;
      count        <= 7'd1;
      current_slot <= begin_slot;
      next_slot    <= begin_slot + 2'd1;
    end else if (complete || cut) begin
      writing <= 1'b0;
    end else if (store) begin
      count <= count + 7'd1;
    end
  end

  // slot occupancy
  logic [3:0] busy_set;
  logic [3:0] busy_clear;

  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    if (begin_interval) begin
      busy_set[begin_slot] = 1'b1;
    end
    if (slot_release) begin
      busy_clear[release_slot] = 1'b1;
    end
    if (skip_popped && !popped_slot[2]) begin
      busy_clear[popped_slot[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
    end
  end

  // the marker of a refused interval is pushed one cycle after the refusal,
  // because that cycle may already push the marker of the interval that the
  // same fe_first cut. A channel never pushes twice in one cycle.
  logic [1:0] spare_set;

  always_comb begin
    spare_set = '0;
    if (take_over || take_spare) begin
      spare_set[new_spare] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_busy <= '0;
      spare_owed <= 1'b0;
      owed_spare <= 1'b0;
    end else begin
      spare_busy <= (spare_busy & ~spare_popped) | spare_set;
      spare_owed <= take_spare;
      owed_spare <= new_spare;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_info <= '0;
    end else begin
      if (begin_interval) begin
        slot_info[begin_slot] <= chip_info;
      end
      if (take_over) begin
        slot_info[SPARE + 3'(new_spare)] <= slot_info[current_slot];
      end
      if (take_spare) begin
        slot_info[SPARE + 3'(new_spare)] <= chip_info;
      end
    end
  end

  // ready order
  assign push_valid = complete | cut | spare_owed;
  assign push_skip  = ~complete;

  always_comb begin
    if (spare_owed) begin
      push_slot = SPARE + 3'(owed_spare);
    end else if (take_over) begin
      push_slot = SPARE + 3'(new_spare);
    end else begin
      push_slot = {1'b0, current_slot};
    end
  end

  // pair joining
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_chip <= '0;
    end else if (store && !position[0]) begin
      even_chip <= chip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (pair_done) begin
      pending_valid <= 1'b1;
    end else if (pending_taken) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_slot  <= '0;
      pending_index <= '0;
      pending_final <= 1'b0;
      pending_even  <= '0;
      pending_odd   <= '0;
    end else if (pair_done) begin
      pending_slot  <= current_slot;
      pending_index <= position[6:1];
      pending_final <= complete;
      pending_even  <= even_chip;
      pending_odd   <= chip;
    end
  end

  assign pending_pair = pending_slot[0];
  assign pending_addr = {pending_slot[1], CHANNEL, pending_index};

  always_comb begin
    pending_last = '0;
    pending_last[pending_slot] = pending_valid & pending_final;
  end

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

  a_pending_free: assert property (@(posedge clk) disable iff (!rst_n)
    pair_done |-> !pending_valid || pending_taken);

  a_one_push: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({complete, cut, spare_owed}));

  a_release_busy: assert property (@(posedge clk) disable iff (!rst_n)
    slot_release |-> busy[release_slot]);

  a_spare_popped: assert property (@(posedge clk) disable iff (!rst_n)
    skip_popped && popped_slot[2] |-> spare_busy[popped_slot[0]]);

endmodule
