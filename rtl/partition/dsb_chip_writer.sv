module dsb_chip_writer (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [3:0]                    eq_valid,
  input  logic [3:0][31:0]              eq_chip,
  input  logic [3:0]                    eq_first,
  input  logic [3:0]                    eq_live,
  input  dsb_pkg::interval_info_t [3:0] eq_info,
  input  logic [3:0]                    eq_cut,
  input  logic [3:0]                    align_taken,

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

  logic [3:0]                    pair_valid;
  logic [3:0]                    pair_bank;
  logic [3:0][8:0]               pair_addr;
  logic [3:0][31:0]              pair_even;
  logic [3:0][31:0]              pair_odd;
  logic [3:0]                    pair_taken;
  logic [3:0]                    push_valid;
  logic [3:0]                    push_spare;
  logic [3:0]                    popped;
  logic [3:0][1:0]               ready_slot;
  logic [3:0]                    ready_skip;
  dsb_pkg::interval_info_t [3:0] ready_info;
  dsb_pkg::interval_info_t [3:0] spare_info;

  logic       head_valid;
  logic [1:0] head_chan;
  logic       head_spare;
  logic       pop;

  // channels
  for (genvar c = 0; c < 4; c++) begin : g_channel
    dsb_writer_channel #(
      .CHANNEL (2'(c))
    ) u_channel (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .chip_valid   (eq_valid[c]),
      .chip         (eq_chip[c]),
      .chip_first   (eq_first[c]),
      .chip_live    (eq_live[c]),
      .chip_info    (eq_info[c]),
      .chip_cut     (eq_cut[c]),
      .align_taken  (align_taken[c]),
      .pair_valid   (pair_valid[c]),
      .pair_bank    (pair_bank[c]),
      .pair_addr    (pair_addr[c]),
      .pair_even    (pair_even[c]),
      .pair_odd     (pair_odd[c]),
      .pair_taken   (pair_taken[c]),
      .push_valid   (push_valid[c]),
      .push_spare   (push_spare[c]),
      .popped       (popped[c]),
      .popped_spare (head_spare),
      .slot_release (slot_release && (release_chan == 2'(c))),
      .release_slot (release_slot),
      .ready_slot   (ready_slot[c]),
      .ready_skip   (ready_skip[c]),
      .ready_info   (ready_info[c]),
      .spare_info   (spare_info[c]),
      .drop_event   (drop_event[c]),
      .skip_event   (skip_event[c])
    );
  end

  // one write a cycle, lowest channel first
  logic [3:0]  chosen;
  logic        write_valid;
  logic        write_bank;
  logic [8:0]  write_addr;
  logic [31:0] write_even;
  logic [31:0] write_odd;

  always_comb begin
    chosen      = '0;
    write_valid = 1'b0;
    write_bank  = 1'b0;
    write_addr  = '0;
    write_even  = '0;
    write_odd   = '0;
    for (int c = 0; c < 4; c++) begin
      if (pair_valid[c] && !write_valid) begin
        chosen[c]   = 1'b1;
        write_valid = 1'b1;
        write_bank  = pair_bank[c];
        write_addr  = pair_addr[c];
        write_even  = pair_even[c];
        write_odd   = pair_odd[c];
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign wr_request[p] = write_valid & (write_bank == 1'(p));
    assign wr_addr[p]    = write_addr;
    assign wr_even[p]    = write_even;
    assign wr_odd[p]     = write_odd;
  end

  assign pair_taken = chosen & {4{wr_grant[write_bank]}};

  // ready order, with room for the four slots and five spare entries of each channel
  dsb_descriptor_queue #(
    .DEPTH (36)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_spare (push_spare),
    .head_valid (head_valid),
    .head_chan  (head_chan),
    .head_spare (head_spare),
    .pop        (pop)
  );

  assign desc_valid = head_valid;
  assign desc_chan  = head_chan;
  assign desc_slot  = ready_slot[head_chan];
  assign desc_skip  = head_spare | ready_skip[head_chan];
  assign desc_info  = head_spare ? spare_info[head_chan] : ready_info[head_chan];
  assign pop        = desc_valid & desc_ready;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      popped[c] = pop & (head_chan == 2'(c));
    end
  end

endmodule
