module dsb_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int INDEX_WIDTH = (N > 1) ? $clog2(N) : 1;

  logic [INDEX_WIDTH-1:0] last_winner;
  logic [INDEX_WIDTH-1:0] winner;
  logic [2*N-1:0]         doubled;
  logic [INDEX_WIDTH:0]   position;

  assign doubled = {request, request};

  // the nearest request after the last winner takes the grant
  always_comb begin
    grant    = '0;
    winner   = last_winner;
    position = '0;
    for (int offset = N; offset >= 1; offset--) begin
      position = (INDEX_WIDTH + 1)'(last_winner) + (INDEX_WIDTH + 1)'(offset);
      if (doubled[position]) begin
        grant = '0;
        if (position >= (INDEX_WIDTH + 1)'(N)) begin
          winner = INDEX_WIDTH'(position - (INDEX_WIDTH + 1)'(N));
        end else begin
          winner = INDEX_WIDTH'(position);
        end
        grant[winner] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_winner <= INDEX_WIDTH'(N - 1);
    end else if (advance && (request != '0)) begin
      last_winner <= winner;
    end
  end

  grant_onehot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  grant_requested: assert property (@(posedge clk) disable iff (!rst_n) (grant & ~request) == '0);
  grant_given: assert property (@(posedge clk) disable iff (!rst_n) (request != '0) |-> (grant != '0));

endmodule
