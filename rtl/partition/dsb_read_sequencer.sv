module dsb_read_sequencer #(
  parameter int LANES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [1:0]              desc_chan,
  input  logic [1:0]              desc_slot,
  input  logic                    desc_skip,
  input  dsb_pkg::interval_info_t desc_info,

  input  logic [1:0]              wr_request,

  output logic                    read_issue,
  output logic                    read_pair,
  output logic [8:0]              read_addr,
  output logic                    read_first,
  output logic                    read_last,
  output logic [6:0]              pass_code,

  output logic                    slot_release,
  output logic [1:0]              release_chan,
  output logic [1:0]              release_slot,

  input  logic                    hold_load,
  output logic                    hold_valid,
  input  logic                    hold_release,
  output logic [1:0]              hold_chan,
  output logic [6:0]              hold_code_base,
  output logic [5:0]              hold_code_count,
  output logic                    hold_skip,
  output logic                    hold_interval_end,
  output dsb_pkg::interval_info_t hold_info
);

  logic                    reading;
  logic                    skipping;
  logic [1:0]              chan;
  logic [1:0]              slot;
  dsb_pkg::interval_info_t info;
  logic [6:0]              code_base;
  logic [5:0]              pair_index;
  logic                    hold_reserved;

  // pass extent
  logic [7:0] code_end;
  logic       last_pass;
  logic [5:0] code_count;

  assign code_end   = {1'b0, code_base} + 8'(LANES);
  assign last_pass  = (code_end >= 8'd128);
  assign code_count = last_pass ? 6'(8'd128 - {1'b0, code_base}) : 6'(LANES);

  // issue
  logic hold_free;
  logic finish;
  logic skip_done;
  logic take;

  assign hold_free  = ~hold_reserved & (~hold_valid | hold_release);
  assign read_pair  = slot[0];
  assign read_addr  = {slot[1], chan, pair_index};
  assign read_first = (pair_index == 6'd0);
  assign read_last  = (pair_index == 6'd63);
  assign read_issue = reading & ~wr_request[read_pair] & (~read_last | hold_free);
  assign finish     = read_issue & read_last & last_pass;
  assign skip_done  = skipping & hold_free;
  assign desc_ready = (~reading & ~skipping) | finish | skip_done;
  assign take       = desc_valid & desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      skipping <= 1'b0;
    end else if (take) begin
      reading  <= ~desc_skip;
      skipping <= desc_skip;
    end else begin
      if (finish) begin
        reading <= 1'b0;
      end
      if (skip_done) begin
        skipping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan       <= '0;
      slot       <= '0;
      info       <= '0;
      code_base  <= '0;
      pair_index <= '0;
    end else if (take) begin
      chan       <= desc_chan;
      slot       <= desc_slot;
      info       <= desc_info;
      code_base  <= '0;
      pair_index <= '0;
    end else if (read_issue) begin
      pair_index <= pair_index + 6'd1;
      if (read_last) begin
        code_base <= code_end[6:0];
      end
    end
  end

  // physical code of lane 0, for the code window of this pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_code <= '0;
    end else if (read_issue && read_first) begin
      pass_code <= code_base + info.hop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
      release_chan <= '0;
      release_slot <= '0;
    end else begin
      slot_release <= finish;
      if (finish) begin
        release_chan <= chan;
        release_slot <= slot;
      end
    end
  end

  // hold registers
  logic reserve;

  assign reserve = read_issue & read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_reserved <= 1'b0;
      hold_valid    <= 1'b0;
    end else begin
      if (reserve) begin
        hold_reserved <= 1'b1;
      end else if (hold_load) begin
        hold_reserved <= 1'b0;
      end
      if (hold_load || skip_done) begin
        hold_valid <= 1'b1;
      end else if (hold_release) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_chan         <= '0;
      hold_code_base    <= '0;
      hold_code_count   <= '0;
      hold_skip         <= 1'b0;
      hold_interval_end <= 1'b0;
      hold_info         <= '0;
    end else if (reserve) begin
      hold_chan         <= chan;
      hold_code_base    <= code_base;
      hold_code_count   <= code_count;
      hold_skip         <= 1'b0;
      hold_interval_end <= last_pass;
      hold_info         <= info;
    end else if (skip_done) begin
      hold_chan         <= chan;
      hold_code_base    <= '0;
      hold_code_count   <= '0;
      hold_skip         <= 1'b1;
      hold_interval_end <= 1'b1;
      hold_info         <= info;
    end
  end

  a_load_reserved: assert property (@(posedge clk) disable iff (!rst_n)
    hold_load |-> hold_reserved);

  a_no_hold_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    hold_load |-> !hold_valid);

  a_release_valid: assert property (@(posedge clk) disable iff (!rst_n)
    hold_release |-> hold_valid);

endmodule
