module dsb_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic enable;
  logic gclk;

  // keep the gate open in reset, because a reset held low from time zero gives a simulator no edge
  assign enable = clear | (increment & ~&count) | ~rst_n;

  dsb_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // an event in the cycle of a clear is kept
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, increment};
    end else begin
      count <= count + 16'd1;
    end
  end

  property saturates;
    @(posedge clk) disable iff (!rst_n)
      &count && !clear |=> &count;
  endproperty

  property counts_once;
    @(posedge clk) disable iff (!rst_n)
      !clear && increment && !(&count) |=> count == $past(count) + 16'd1;
  endproperty

  property holds;
    @(posedge clk) disable iff (!rst_n)
      !clear && !increment |=> $stable(count);
  endproperty

  assert property (saturates);
  assert property (counts_once);
  assert property (holds);

endmodule
