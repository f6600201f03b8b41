module dsb_fe_input (
  input  logic                          clk_fe,
  input  logic                          rst_fe_n,
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          test_mode,

  input  logic                          fe_valid,
  output logic                          fe_ready,
  input  logic [23:0]                   fe_data,
  input  logic [1:0]                    fe_chan,
  input  logic                          fe_first,

  input  logic [3:0]                    chan_enable,
  input  logic [3:0][6:0]               frame_len,
  input  logic [3:0][6:0]               hop_step,
  input  logic [3:0]                    align_load,
  input  logic [3:0][6:0]               align_hop,
  input  logic [3:0][7:0]               align_frame,
  input  logic [3:0][5:0]               align_interval,
  output logic [3:0]                    aligned,
  output logic [3:0]                    align_pending,
  output dsb_pkg::interval_info_t [3:0] current_info,

  output logic [3:0]                    chip_valid,
  output logic [23:0]                   chip_data,
  output logic                          chip_first,
  output logic                          chip_live,
  output dsb_pkg::interval_info_t [3:0] chip_info,
  output logic [3:0]                    align_taken,
  output logic                          crossing_rst_n
);

  // crossing
  logic        fe_side_rst_n;
  logic        rst_n;
  logic        word_valid;
  logic [26:0] word;
  logic        word_first;
  logic [1:0]  word_chan;
  logic [23:0] word_data;

  // each side's reset, from its own reset and the other side's
  dsb_reset_sync u_fe_reset (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .far_rst_n (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (fe_side_rst_n)
  );

  dsb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .far_rst_n (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  dsb_async_fifo #(
    .WIDTH      (27),
    .ADDR_WIDTH (3)
  ) u_fifo (
    .wr_clk   (clk_fe),
    .wr_rst_n (fe_side_rst_n),
    .wr_valid (fe_valid),
    .wr_ready (fe_ready),
    .wr_data  ({fe_first, fe_chan, fe_data}),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_n),
    .rd_valid (word_valid),
    .rd_ready (1'b1),
    .rd_data  (word)
  );

  assign crossing_rst_n = rst_n;

  assign word_first = word[26];
  assign word_chan  = word[25:24];
  assign word_data  = word[23:0];

  // the chip goes straight from the crossing into its channel queue
  logic [3:0] take;

  assign chip_data  = word_data;
  assign chip_first = word_first;
  assign chip_live  = chan_enable[word_chan] & (aligned[word_chan] | take[word_chan]);

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic       hit_first;
    logic [6:0] interval_next;
    logic       wrap;
    logic       wrap_next;
    logic [5:0] advanced_interval;
    logic [7:0] advanced_frame;
    logic [6:0] advanced_hop;
    logic [5:0] new_interval;

    assign hit_first = word_valid & word_first & (word_chan == c);
    // a load written in the cycle of a first waits for the next one, whose fields it has
    assign take[c]   = hit_first & align_pending[c] & ~align_load[c];

    // interval count of the running frame
    assign interval_next     = {1'b0, current_info[c].interval} + 7'd1;
    assign wrap              = (interval_next >= frame_len[c]) | (current_info[c].interval == 6'd63);
    assign advanced_interval = wrap ? 6'd0 : interval_next[5:0];
    assign advanced_frame    = current_info[c].frame + {7'd0, wrap};
    assign advanced_hop      = current_info[c].hop + hop_step[c];
    assign new_interval      = take[c] ? align_interval[c] : advanced_interval;
    assign wrap_next         = ({1'b0, new_interval} + 7'd1 >= frame_len[c]) | (new_interval == 6'd63);

    // info of the interval that this cycle's chip belongs to
    always_comb begin
      chip_info[c] = current_info[c];
      if (take[c]) begin
        chip_info[c].hop        = align_hop[c];
        chip_info[c].frame      = align_frame[c];
        chip_info[c].interval   = align_interval[c];
        chip_info[c].frame_last = wrap_next;
      end else if (hit_first && aligned[c]) begin
        chip_info[c].hop        = advanced_hop;
        chip_info[c].frame      = advanced_frame;
        chip_info[c].interval   = advanced_interval;
        chip_info[c].frame_last = wrap_next;
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        aligned[c]       <= 1'b0;
        align_pending[c] <= 1'b0;
        current_info[c]  <= '0;
      end else begin
        current_info[c] <= chip_info[c];
        if (take[c]) begin
          aligned[c]       <= 1'b1;
          align_pending[c] <= 1'b0;
        end
        if (align_load[c]) begin
          align_pending[c] <= 1'b1;
        end
      end
    end

    assign chip_valid[c]  = word_valid & (word_chan == c);
    assign align_taken[c] = take[c];
  end

  // invariants
  assert property (@(posedge clk_core) disable iff (!rst_n) $onehot0(chip_valid));
  assert property (@(posedge clk_core) disable iff (!rst_n) (align_taken & ~(chip_valid & {4{chip_first}})) == 4'b0);

endmodule
