module dsb_read_side #(
  parameter int LANES = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [1:0]                   wr_request,
  output logic [1:0]                   wr_grant,
  input  logic [1:0][8:0]              wr_addr,
  input  logic [1:0][31:0]             wr_even,
  input  logic [1:0][31:0]             wr_odd,

  input  logic                         desc_valid,
  output logic                         desc_ready,
  input  logic [1:0]                   desc_chan,
  input  logic [1:0]                   desc_slot,
  input  logic                         desc_skip,
  input  dsb_pkg::interval_info_t      desc_info,

  output logic                         slot_release,
  output logic [1:0]                   release_chan,
  output logic [1:0]                   release_slot,

  output logic                         hold_valid,
  input  logic                         hold_release,
  output logic [1:0]                   hold_chan,
  output logic [6:0]                   hold_code_base,
  output logic [5:0]                   hold_code_count,
  output logic                         hold_skip,
  output logic                         hold_interval_end,
  output dsb_pkg::interval_info_t      hold_info,
  output logic [LANES-1:0][22:0]       hold_i,
  output logic [LANES-1:0][22:0]       hold_q
);

  localparam int GROUP_LANES = 16;
  localparam int GROUPS      = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  // sequencer
  logic       read_issue;
  logic       read_pair;
  logic [8:0] read_addr;
  logic       read_first;
  logic       read_last;
  logic [6:0] pass_code;
  logic       hold_load;

  dsb_read_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_chan         (desc_chan),
    .desc_slot         (desc_slot),
    .desc_skip         (desc_skip),
    .desc_info         (desc_info),
    .wr_request        (wr_request),
    .read_issue        (read_issue),
    .read_pair         (read_pair),
    .read_addr         (read_addr),
    .read_first        (read_first),
    .read_last         (read_last),
    .pass_code         (pass_code),
    .slot_release      (slot_release),
    .release_chan      (release_chan),
    .release_slot      (release_slot),
    .hold_load         (hold_load),
    .hold_valid        (hold_valid),
    .hold_release      (hold_release),
    .hold_chan         (hold_chan),
    .hold_code_base    (hold_code_base),
    .hold_code_count   (hold_code_count),
    .hold_skip         (hold_skip),
    .hold_interval_end (hold_interval_end),
    .hold_info         (hold_info)
  );

  // a waiting write always takes its pair's port. The sequencer sees the
  // same request and holds its read for that cycle.
  assign wr_grant = wr_request;

  // edge 0, port registers beside each pair's pins
  logic [1:0]       read_now;
  logic [1:0]       port_enable;
  logic [1:0]       port_write;
  logic [1:0][8:0]  port_addr;
  logic [1:0][31:0] port_even;
  logic [1:0][31:0] port_odd;

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign read_now[p] = read_issue & (read_pair == 1'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_enable[p] <= 1'b0;
        port_write[p]  <= 1'b0;
        port_addr[p]   <= '0;
      end else begin
        port_enable[p] <= wr_request[p] | read_now[p];
        port_write[p]  <= wr_request[p];
        if (wr_request[p]) begin
          port_addr[p] <= wr_addr[p];
        end else if (read_now[p]) begin
          port_addr[p] <= read_addr;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_even[p] <= '0;
        port_odd[p]  <= '0;
      end else if (wr_request[p]) begin
        port_even[p] <= wr_even[p];
        port_odd[p]  <= wr_odd[p];
      end
    end

    a_port_single: assert property (@(posedge clk) disable iff (!rst_n)
      !(read_now[p] && wr_grant[p]));
  end

  // edge 1, the macros
  logic [1:0][31:0] macro_even;
  logic [1:0][31:0] macro_odd;

  dsb_sram_512x32 u_cb0 (
    .clk   (clk),
    .enable(port_enable[0]),
    .write (port_write[0]),
    .addr  (port_addr[0]),
    .wdata (port_even[0]),
    .wmask ('1),
    .rdata (macro_even[0])
  );

  dsb_sram_512x32 u_cb1 (
    .clk   (clk),
    .enable(port_enable[0]),
    .write (port_write[0]),
    .addr  (port_addr[0]),
    .wdata (port_odd[0]),
    .wmask ('1),
    .rdata (macro_odd[0])
  );

  dsb_sram_512x32 u_cb2 (
    .clk   (clk),
    .enable(port_enable[1]),
    .write (port_write[1]),
    .addr  (port_addr[1]),
    .wdata (port_even[1]),
    .wmask ('1),
    .rdata (macro_even[1])
  );

  dsb_sram_512x32 u_cb3 (
    .clk   (clk),
    .enable(port_enable[1]),
    .write (port_write[1]),
    .addr  (port_addr[1]),
    .wdata (port_odd[1]),
    .wmask ('1),
    .rdata (macro_odd[1])
  );

  // read valid bits, one read in flight per cycle
  logic valid_0;
  logic pair_0;
  logic first_0;
  logic last_0;
  logic valid_1;
  logic pair_1;
  logic first_1;
  logic last_1;
  logic valid_2;
  logic pair_2;
  logic first_2;
  logic last_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0   <= 1'b0;
      pair_0    <= 1'b0;
      first_0   <= 1'b0;
      last_0    <= 1'b0;
      valid_1   <= 1'b0;
      pair_1    <= 1'b0;
      first_1   <= 1'b0;
      last_1    <= 1'b0;
      valid_2   <= 1'b0;
      pair_2    <= 1'b0;
      first_2   <= 1'b0;
      last_2    <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      valid_0   <= read_issue;
      pair_0    <= read_pair;
      first_0   <= read_first;
      last_0    <= read_last;
      valid_1   <= valid_0;
      pair_1    <= pair_0;
      first_1   <= first_0;
      last_1    <= last_0;
      valid_2   <= valid_1;
      pair_2    <= pair_1;
      first_2   <= first_1;
      last_2    <= last_1;
      hold_load <= valid_2 & last_2;
    end
  end

  // edge 2, read data registers beside each pair's data pins. They load
  // every cycle because a macro holds its output until its next read.
  logic [1:0][31:0] data_even;
  logic [1:0][31:0] data_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_even <= '0;
      data_odd  <= '0;
    end else begin
      data_even <= macro_even;
      data_odd  <= macro_odd;
    end
  end

  // into stage 3, pair select with sum and difference per rail
  logic [31:0]        even_chip;
  logic [31:0]        odd_chip;
  logic signed [16:0] sum_i;
  logic signed [16:0] diff_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] diff_q;

  assign even_chip = pair_2 ? data_even[1] : data_even[0];
  assign odd_chip  = pair_2 ? data_odd[1] : data_odd[0];
  assign sum_i     = 17'(signed'(even_chip[31:16])) + 17'(signed'(odd_chip[31:16]));
  assign diff_i    = 17'(signed'(even_chip[31:16])) - 17'(signed'(odd_chip[31:16]));
  assign sum_q     = 17'(signed'(even_chip[15:0])) + 17'(signed'(odd_chip[15:0]));
  assign diff_q    = 17'(signed'(even_chip[15:0])) - 17'(signed'(odd_chip[15:0]));

  // code-bit window, stage 3
  logic [LANES-1:0] same;
  logic [LANES-1:0] negate;

  dsb_code_window #(
    .LANES (LANES)
  ) u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (valid_2),
    .restart   (valid_2 & first_2),
    .last      (last_2),
    .pass_code (pass_code),
    .same      (same),
    .negate    (negate)
  );

  // stage 4, lanes
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_LANES;
    localparam int COUNT = (LANES - FIRST < GROUP_LANES) ? LANES - FIRST : GROUP_LANES;

    dsb_lane_group #(
      .LANES_IN_GROUP (COUNT)
    ) u_group (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .valid     (valid_2),
      .first     (first_2),
      .last      (last_2),
      .sum_i     (sum_i),
      .diff_i    (diff_i),
      .sum_q     (sum_q),
      .diff_q    (diff_q),
      .same      (same[FIRST+COUNT-1:FIRST]),
      .negate    (negate[FIRST+COUNT-1:FIRST]),
      .hold_i    (hold_i[FIRST+COUNT-1:FIRST]),
      .hold_q    (hold_q[FIRST+COUNT-1:FIRST])
    );

    // the accumulate clock of every group runs exactly 4 edges after the read
    a_read_to_lanes: assert property (@(posedge clk) disable iff (!rst_n)
      u_group.valid_3 == $past(valid_0, 3));
  end

  a_one_pair_read: assert property (@(posedge clk) disable iff (!rst_n)
    valid_0 |-> (port_enable[pair_0] && !port_write[pair_0]));

endmodule
