module dsb_reassembler (
  input  logic              clk,
  input  logic              rst_n,

  // results of the four partitions
  input  logic [3:0]        res_valid,
  output logic [3:0]        res_ready,
  input  logic [3:0][50:0]  res_data,

  // list registers and slot reads of the code table
  input  logic [31:0]       list_in_use,
  input  logic [31:0][7:0]  list_frame,
  input  logic [31:0][8:0]  list_head,
  output logic [31:0]       list_release,
  input  logic [31:0]       list_settling,
  output logic [15:0]       channel_active,
  output logic [3:0]        read_request,
  output logic [3:0]        read_parity,
  output logic [3:0][8:0]   read_modem,
  input  logic [3:0]        read_grant,
  input  logic [3:0]        read_done,
  input  logic [1:0][31:0]  read_slot,

  // burst demodulator
  output logic              dm_valid,
  input  logic              dm_ready,
  output logic [47:0]       dm_data,

  output logic              symbol_event,
  output logic              ungranted_event
);

  logic [3:0]       word_valid;
  logic [3:0]       word_ready;
  logic [3:0][47:0] word_data;
  logic [3:0]       ungranted;
  logic             ungranted_room;

  for (genvar n = 0; n < 4; n++) begin : g_cursor
    dsb_list_cursor #(
      .PARTITION (2'(n))
    ) u_cursor (
      .clk            (clk),
      .rst_n          (rst_n),
      .res_valid      (res_valid[n]),
      .res_ready      (res_ready[n]),
      .res_data       (res_data[n]),
      .list_in_use    (list_in_use[8*n +: 8]),
      .list_frame     (list_frame[8*n +: 8]),
      .list_head      (list_head[8*n +: 8]),
      .list_release   (list_release[8*n +: 8]),
      .list_settling  (list_settling[8*n +: 8]),
      .channel_active (channel_active[4*n +: 4]),
      .read_request   (read_request[n]),
      .read_parity    (read_parity[n]),
      .read_modem     (read_modem[n]),
      .read_grant     (read_grant[n]),
      .read_done      (read_done[n]),
      .read_slot      (read_slot),
      .word_valid     (word_valid[n]),
      .word_ready     (word_ready[n]),
      .word_data      (word_data[n]),
      .ungranted_room (ungranted_room),
      .ungranted      (ungranted[n])
    );
  end

  // merge, one word per cycle, each partition in its own order
  logic [3:0]  merge_grant;
  logic        merge_valid;
  logic        merge_ready;
  logic [47:0] merge_data;

  dsb_round_robin #(
    .N (4)
  ) u_merge_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (word_valid),
    .advance (merge_ready),
    .grant   (merge_grant)
  );

  assign merge_valid = |word_valid;
  assign word_ready  = merge_grant & {4{merge_ready}};

  always_comb begin
    merge_data = '0;
    for (int n = 0; n < 4; n++) begin
      merge_data = merge_data | ({48{merge_grant[n]}} & word_data[n]);
    end
  end

  dsb_skid_buffer #(
    .WIDTH (48)
  ) u_dm_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_data),
    .out_valid (dm_valid),
    .out_ready (dm_ready),
    .out_data  (dm_data)
  );

  // the cursors stall before the pending count could overflow, so every ungranted result
  // reaches the one-bit counter input
  logic [3:0] ungranted_pending;
  logic [2:0] ungranted_added;

  assign ungranted_room  = ungranted_pending < 4'd12;
  assign ungranted_added = 3'(ungranted[0]) + 3'(ungranted[1]) + 3'(ungranted[2]) + 3'(ungranted[3]);
  assign ungranted_event = ungranted_pending != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ungranted_pending <= '0;
      symbol_event      <= 1'b0;
    end else begin
      ungranted_pending <= ungranted_pending + 4'(ungranted_added) - 4'(ungranted_event);
      symbol_event      <= dm_valid & dm_ready;
    end
  end

  pending_bounded: assert property (@(posedge clk) disable iff (!rst_n) ungranted_pending <= 4'd14);

endmodule
