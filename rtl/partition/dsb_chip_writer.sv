module dsb_chip_writer (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    eq_valid,
  input  logic [3:0][31:0]              eq_chip,
  input  logic [3:0]                    eq_first,
  input  logic [3:0]                    eq_live,
  input  dsb_pkg::interval_info_t [3:0] eq_info,
  input  logic [3:0]                    eq_cut,

  output logic [1:0]                    wr_request,
  input  logic [1:0]                    wr_grant,
  output logic [1:0][8:0]               wr_addr,
  output logic [1:0][31:0]              wr_even,
  output logic [1:0][31:0]              wr_odd,

  output logic                          desc_valid,
  input  logic                          desc_ready,
  output logic [1:0]                    desc_chan,
  output logic [1:0]                    desc_slot,
  output logic                          desc_skip,
  output dsb_pkg::interval_info_t       desc_info,

  input  logic                          slot_release,
  input  logic [1:0]                    release_chan,
  input  logic [1:0]                    release_slot,

  output logic [3:0]                    drop_event,
  output logic [3:0]                    skip_event
);

  logic [3:0]                          pending_valid;
  logic [3:0]                          pending_pair;
  logic [3:0][8:0]                     pending_addr;
  logic [3:0][31:0]                    pending_even;
  logic [3:0][31:0]                    pending_odd;
  logic [3:0][3:0]                     pending_last;
  logic [3:0]                          pending_taken;
  logic [3:0]                          push_valid;
  logic [3:0][2:0]                     push_slot;
  logic [3:0]                          push_skip;
  logic [3:0]                          skip_popped;
  dsb_pkg::interval_info_t [3:0][5:0]  slot_info;

  logic       head_valid;
  logic [1:0] head_chan;
  logic [2:0] head_slot;
  logic       head_skip;
  logic       pop;

  // channels
  for (genvar c = 0; c < 4; c++) begin : g_channel
    dsb_writer_channel #(
      .CHANNEL (2'(c))
    ) u_channel (
      .clk           (clk),
      .rst_n         (rst_n),
      .chip_valid    (eq_valid[c]),
      .chip          (eq_chip[c]),
      .chip_first    (eq_first[c]),
      .chip_live     (eq_live[c]),
      .chip_info     (eq_info[c]),
      .chip_cut      (eq_cut[c]),
      .pending_valid (pending_valid[c]),
      .pending_pair  (pending_pair[c]),
      .pending_addr  (pending_addr[c]),
      .pending_even  (pending_even[c]),
      .pending_odd   (pending_odd[c]),
      .pending_last  (pending_last[c]),
      .pending_taken (pending_taken[c]),
      .push_valid    (push_valid[c]),
      .push_slot     (push_slot[c]),
      .push_skip     (push_skip[c]),
      .skip_popped   (skip_popped[c]),
      .popped_slot   (head_slot),
      .slot_release  (slot_release && (release_chan == 2'(c))),
      .release_slot  (release_slot),
      .slot_info     (slot_info[c]),
      .drop_event    (drop_event[c]),
      .skip_event    (skip_event[c])
    );
  end

  // write queue, lowest channel first
  logic [1:0][3:0] chosen;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      chosen[p]     = '0;
      wr_request[p] = 1'b0;
      wr_addr[p]    = '0;
      wr_even[p]    = '0;
      wr_odd[p]     = '0;
      for (int c = 0; c < 4; c++) begin
        if (pending_valid[c] && (pending_pair[c] == 1'(p)) && !wr_request[p]) begin
          chosen[p][c]  = 1'b1;
          wr_request[p] = 1'b1;
          wr_addr[p]    = pending_addr[c];
          wr_even[p]    = pending_even[c];
          wr_odd[p]     = pending_odd[c];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pending_taken[c] = (chosen[0][c] & wr_grant[0]) | (chosen[1][c] & wr_grant[1]);
    end
  end

  // ready order, with room for the four slots and two spare markers of each channel
  dsb_descriptor_queue #(
    .DEPTH (24)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_slot  (push_slot),
    .push_skip  (push_skip),
    .head_valid (head_valid),
    .head_chan  (head_chan),
    .head_slot  (head_slot),
    .head_skip  (head_skip),
    .pop        (pop)
  );

  // a complete interval waits at the head until its last pair is in the
  // macros, so the read side never meets a write still in the queue.
  logic head_unwritten;

  assign head_unwritten = ~head_skip & pending_last[head_chan][head_slot[1:0]];
  assign desc_valid     = head_valid & ~head_unwritten;
  assign desc_chan      = head_chan;
  assign desc_slot      = head_slot[1:0];
  assign desc_skip      = head_skip;
  assign desc_info      = slot_info[head_chan][head_slot];
  assign pop            = desc_valid & desc_ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      skip_popped[c] = pop & head_skip & (head_chan == 2'(c));
    end
  end

endmodule
