module dsb_list_cursor #(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,

  // results of the partition
  input  logic             res_valid,
  output logic             res_ready,
  input  logic [50:0]      res_data,

  // lists of the partition's channels, index {local channel, parity}
  input  logic [7:0]       list_in_use,
  input  logic [7:0][7:0]  list_frame,
  input  logic [7:0][8:0]  list_head,
  output logic [7:0]       list_release,
  input  logic [7:0]       list_settling,
  output logic [3:0]       channel_active,

  // slot reads
  output logic             read_request,
  output logic             read_parity,
  output logic [8:0]       read_modem,
  input  logic             read_grant,
  input  logic             read_done,
  input  logic [1:0][31:0] read_slot,

  // symbol words and ungranted results
  output logic             word_valid,
  input  logic             word_ready,
  output logic [47:0]      word_data,
  input  logic             ungranted_room,
  output logic             ungranted
);

  // half-rate input register, as a partition sends at most every other cycle
  logic        alive;
  logic        in_valid;
  logic [50:0] in_data;
  logic        consume;

  assign res_ready = alive & ~in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive    <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (res_valid && res_ready) begin
        in_valid <= 1'b1;
      end else if (consume) begin
        in_valid <= 1'b0;
      end
    end
  end

  // the data loads while the register is empty, which keeps res_valid off its enables
  always_ff @(posedge clk) begin
    if (!in_valid) begin
      in_data <= res_data;
    end
  end

  logic        marker;
  logic        frame_end;
  logic [1:0]  local_channel;
  logic [6:0]  code;
  logic [5:0]  interval;
  logic [7:0]  frame;
  logic [2:0]  local_list;
  logic        list_match;
  logic        list_waits;

  assign marker        = in_data[50];
  assign local_channel = in_data[48:47];
  assign code          = in_data[46:40];
  assign frame_end     = in_data[40];
  assign interval      = in_data[39:34];
  assign frame         = in_data[33:26];
  assign local_list    = {local_channel, frame[0]};
  assign list_match    = list_in_use[local_list] & (list_frame[local_list] == frame);

  // cursor state
  logic       active;
  logic       list_used;
  logic [1:0] walk_channel;
  logic       walk_parity;
  logic       read_busy;
  logic       read_into_next;

  logic       current_valid;
  logic [8:0] current_modem;
  logic [6:0] current_first;
  logic [6:0] current_last;
  logic       current_linked;

  logic       next_valid;
  logic [8:0] next_modem;
  logic [6:0] next_first;
  logic [6:0] next_last;
  logic       next_linked;
  logic [8:0] next_link;

  // returned slot
  logic [31:3] slot;
  logic        slot_head_ok;
  logic        slot_next_ok;

  assign slot         = read_slot[walk_parity][31:3];
  assign slot_head_ok = slot[31] & (slot[30:27] == {PARTITION, walk_channel});
  // a link that does not move up in code can only come from a list that the time-out freed
  // and a later grant rewrote, so the walk stops there rather than loop
  assign slot_next_ok = slot_head_ok & (slot[26:20] > current_last);

  // where the code lies against the current modem
  logic is_result;
  logic walking;
  logic in_current;
  logic below_current;
  logic above_current;
  logic step;
  logic symbol;
  logic miss;
  logic marker_done;
  logic start;

  assign is_result     = in_valid & ~marker;
  assign start         = is_result & ~active & ~list_waits;
  assign walking       = is_result & active & list_used & current_valid;
  assign in_current    = (code >= current_first) & (code <= current_last);
  assign below_current = code < current_first;
  assign above_current = code > current_last;
  assign step          = walking & above_current & current_linked & next_valid;
  assign symbol        = walking & in_current;
  assign miss          = is_result & active & (~list_used | (walking & (below_current | (above_current & ~current_linked))));
  assign marker_done   = in_valid & marker & ~read_busy;

  // the word register loads only when empty, which keeps the merge grant off the cursor
  // paths at no cost in rate
  logic word_free;

  assign word_free = ~word_valid;
  assign ungranted = miss & ungranted_room;
  assign consume   = (symbol & word_free) | ungranted | marker_done;


  // word register towards the merge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_free) begin
      word_valid <= symbol;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol && word_free) begin
      word_data <= {current_modem, interval, code - current_first, in_data[25:13], in_data[12:0]};
    end
  end

  // a word of a later frame of the channel releases both of its lists, since their frames can
  // no longer end, and the release is registered to keep the frame subtractions off its path
  logic [1:0]       later_frame;
  logic [7:0]       stale_release;
  logic [1:0][7:0]  frame_ahead;

  for (genvar p = 0; p < 2; p++) begin : g_later
    assign frame_ahead[p] = frame - list_frame[{local_channel, 1'(p)}];
    assign later_frame[p] = list_in_use[{local_channel, 1'(p)}] & (frame_ahead[p] != 8'd0) & ~frame_ahead[p][7];
  end

  // an interval's first result looks its list up only once a list of an earlier frame has been
  // released and the grants that stood aside for the channel have been tried, because a grant of
  // this frame may wait for exactly that release
  assign list_waits = later_frame[frame[0]] | list_settling[local_list];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_release <= '0;
    end else begin
      stale_release                        <= '0;
      stale_release[{local_channel, 1'b0}] <= in_valid & later_frame[0];
      stale_release[{local_channel, 1'b1}] <= in_valid & later_frame[1];
    end
  end

  always_comb begin
    list_release             = stale_release;
    list_release[local_list] = stale_release[local_list] | (marker_done & frame_end & list_match);
  end

  // activity of each channel for the hold time-out, where a word held back by the merge or the
  // ungranted count stands for every channel of the partition
  logic stalled;

  assign stalled = (symbol & ~word_free) | (miss & ~ungranted_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_active <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        channel_active[c] <= (in_valid & (local_channel == 2'(c))) | stalled;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      list_used      <= 1'b0;
      walk_channel   <= '0;
      walk_parity    <= 1'b0;
      read_request   <= 1'b0;
      read_modem     <= '0;
      read_busy      <= 1'b0;
      read_into_next <= 1'b0;
      current_valid  <= 1'b0;
      current_modem  <= '0;
      current_first  <= '0;
      current_last   <= '0;
      current_linked <= 1'b0;
      next_valid     <= 1'b0;
      next_modem     <= '0;
      next_first     <= '0;
      next_last      <= '0;
      next_linked    <= 1'b0;
      next_link      <= '0;
    end else begin
      if (read_grant) begin
        read_request <= 1'b0;
      end

      // first result of an interval looks up its list and reads the head
      if (start) begin
        active       <= 1'b1;
        walk_channel <= local_channel;
        walk_parity  <= frame[0];
        list_used    <= list_match;
        if (list_match) begin
          read_request   <= 1'b1;
          read_modem     <= list_head[local_list];
          read_busy      <= 1'b1;
          read_into_next <= 1'b0;
        end
      end

      // the head becomes the current modem and its successor is read at once, and the fields
      // load on every return so that the slot checks stay off the register enables
      if (read_done && !read_into_next) begin
        current_valid  <= slot_head_ok;
        list_used      <= slot_head_ok;
        current_modem  <= read_modem;
        current_first  <= slot[26:20];
        current_last   <= slot[19:13];
        current_linked <= slot[12];
        read_modem     <= slot[11:3];
        read_request   <= slot_head_ok & slot[12];
        read_busy      <= slot_head_ok & slot[12];
        read_into_next <= 1'b1;
      end

      if (read_done && read_into_next) begin
        read_busy      <= 1'b0;
        next_valid     <= slot_next_ok;
        current_linked <= slot_next_ok;
        next_modem     <= read_modem;
        next_first     <= slot[26:20];
        next_last      <= slot[19:13];
        next_linked    <= slot[12];
        next_link      <= slot[11:3];
      end

      // a result past the current modem moves the cursor on and prefetches again
      if (step) begin
        current_modem  <= next_modem;
        current_first  <= next_first;
        current_last   <= next_last;
        current_linked <= next_linked;
        next_valid     <= 1'b0;
        if (next_linked) begin
          read_request   <= 1'b1;
          read_modem     <= next_link;
          read_busy      <= 1'b1;
          read_into_next <= 1'b1;
        end
      end

      if (marker_done) begin
        active        <= 1'b0;
        list_used     <= 1'b0;
        current_valid <= 1'b0;
        next_valid    <= 1'b0;
      end
    end
  end

  assign read_parity = walk_parity;

  one_read: assert property (@(posedge clk) disable iff (!rst_n) (start && list_match) || step |-> !read_busy);
  done_expected: assert property (@(posedge clk) disable iff (!rst_n) read_done |-> read_busy && !read_request);
  no_overwrite: assert property (@(posedge clk) disable iff (!rst_n) res_valid && res_ready |-> !in_valid);
  word_held: assert property (@(posedge clk) disable iff (!rst_n) word_valid && !word_ready |=> word_valid && $stable(word_data));

endmodule
