module dsb_mac_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  input  logic        mac_in_valid,
  output logic        mac_in_ready,
  input  logic [3:0]  mac_in_length,

  output logic        fifo_valid,
  input  logic        fifo_ready
);

  logic       link_up;
  logic [3:0] remaining;
  logic       discard;
  logic       accept;

  // the crossing's clk_mac side reset changes only at clk's edges, so it is read directly
  assign link_up = link_rst_n;

  // ready follows the crossing while a cut packet is dropped, since the fifo is then empty
  assign mac_in_ready = fifo_ready;
  assign fifo_valid   = mac_in_valid & ~discard;
  assign accept       = mac_in_valid & fifo_ready;

  // words left in the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (accept) begin
      if (remaining == 4'd0) begin
        remaining <= mac_in_length;
      end else begin
        remaining <= remaining - 4'd1;
      end
    end
  end

  // drop the tail of a packet that a crossing reset cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (!link_up && remaining != 4'd0) begin
      discard <= 1'b1;
    end else if (accept && remaining == 4'd1) begin
      discard <= 1'b0;
    end
  end

  property no_accept_in_reset;
    @(posedge clk) disable iff (!rst_n)
      !link_up |-> !mac_in_ready;
  endproperty

  property discard_only_mid_packet;
    @(posedge clk) disable iff (!rst_n)
      discard |-> remaining != 4'd0;
  endproperty

  assert property (no_accept_in_reset);
  assert property (discard_only_mid_packet);

endmodule
