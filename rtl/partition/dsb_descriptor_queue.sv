module dsb_descriptor_queue #(
  parameter int DEPTH = 36
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] push_valid,
  input  logic [3:0] push_spare,

  output logic       head_valid,
  output logic [1:0] head_chan,
  output logic       head_spare,
  input  logic       pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  typedef struct packed {
    logic [1:0] chan;
    logic       spare;
  } entry_t;

  entry_t [DEPTH-1:0]       entries;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;

  function automatic logic [POINTER_WIDTH-1:0] wrap(input logic [POINTER_WIDTH:0] index);
    if (index >= (POINTER_WIDTH + 1)'(DEPTH)) begin
      return POINTER_WIDTH'(index - (POINTER_WIDTH + 1)'(DEPTH));
    end
    return index[POINTER_WIDTH-1:0];
  endfunction

  // channels that push in one cycle take consecutive entries in channel
  // order, so the queue keeps the ready order across channels.
  logic [3:0][POINTER_WIDTH-1:0] place;
  logic [2:0]                    push_count;

  always_comb begin
    push_count = '0;
    for (int c = 0; c < 4; c++) begin
      place[c]   = wrap({1'b0, write_pointer} + (POINTER_WIDTH + 1)'(push_count));
      push_count = push_count + 3'(push_valid[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (push_valid[c]) begin
          entries[place[c]] <= '{chan: 2'(c), spare: push_spare[c]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= wrap({1'b0, write_pointer} + (POINTER_WIDTH + 1)'(push_count));
      read_pointer  <= wrap({1'b0, read_pointer} + (POINTER_WIDTH + 1)'(pop));
      count         <= count + (POINTER_WIDTH + 1)'(push_count) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_chan  = entries[read_pointer].chan;
  assign head_spare = entries[read_pointer].spare;

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    (count + (POINTER_WIDTH + 1)'(push_count) - (POINTER_WIDTH + 1)'(pop)) <= (POINTER_WIDTH + 1)'(DEPTH));

  a_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> head_valid);

endmodule
