module dsb_mac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [31:0] fifo_data,

  output logic        mac_out_valid,
  input  logic        mac_out_ready,
  output logic [31:0] mac_out_data
);

  logic       link_up;
  logic [3:0] remaining;
  logic       abort;
  logic       load;
  logic       pop;
  logic       fill;

  // crossing state seen from clk_mac
  dsb_sync u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (link_rst_n),
    .out   (link_up)
  );

  assign load       = ~mac_out_valid | mac_out_ready;
  assign fifo_ready = load & ~abort;
  assign pop        = fifo_valid & fifo_ready;

  // filler words wait until the crossing is out of reset again
  assign fill = load & abort & link_up;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_out_valid <= 1'b0;
      mac_out_data  <= '0;
    end else if (pop) begin
      mac_out_valid <= 1'b1;
      mac_out_data  <= fifo_data;
    end else if (fill) begin
      mac_out_valid <= 1'b1;
      mac_out_data  <= {31'd0, remaining == 4'd1};
    end else if (mac_out_ready) begin
      mac_out_valid <= 1'b0;
    end
  end

  // words of the packet not yet loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (pop) begin
      if (remaining == 4'd0) begin
        remaining <= fifo_data[27:24];
      end else begin
        remaining <= remaining - 4'd1;
      end
    end else if (fill) begin
      remaining <= remaining - 4'd1;
    end
  end

  // finish a packet cut after its header left with zeros and a status of 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else if (!link_up && remaining != 4'd0) begin
      abort <= 1'b1;
    end else if (fill && remaining == 4'd1) begin
      abort <= 1'b0;
    end
  end

  property output_held;
    @(posedge clk) disable iff (!rst_n)
      mac_out_valid && !mac_out_ready |=> mac_out_valid && $stable(mac_out_data);
  endproperty

  property no_pop_in_reset;
    @(posedge clk) disable iff (!rst_n)
      !link_up |-> !pop;
  endproperty

  property abort_only_mid_packet;
    @(posedge clk) disable iff (!rst_n)
      abort |-> remaining != 4'd0;
  endproperty

  assert property (output_held);
  assert property (no_pop_in_reset);
  assert property (abort_only_mid_packet);

endmodule
