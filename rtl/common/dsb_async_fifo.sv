module dsb_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 3
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_side_rst_n,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_side_rst_n
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // either reset clears both sides
  logic either_rst_n;

  assign either_rst_n = wr_rst_n & rd_rst_n;

  dsb_reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (wr_side_rst_n)
  );

  dsb_reset_sync u_rd_reset (
    .clk       (rd_clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rd_side_rst_n)
  );

  // pointers
  logic [ADDR_WIDTH:0]   rd_ptr_bin;
  logic [ADDR_WIDTH:0]   rd_ptr_gray;
  logic [ADDR_WIDTH:0]   wr_ptr_gray_rd;
  logic [ADDR_WIDTH:0]   rd_ptr_bin_next;

  // write side
  logic [ADDR_WIDTH:0]   wr_ptr_bin;
  logic [ADDR_WIDTH:0]   wr_ptr_gray;
  logic [ADDR_WIDTH:0]   rd_ptr_gray_wr;
  logic [ADDR_WIDTH:0]   wr_ptr_bin_next;
  logic                  rd_alive;
  logic                  rd_alive_wr;
  logic                  full;
  logic [WIDTH-1:0]      storage [DEPTH];

  assign full            = (wr_ptr_gray == {~rd_ptr_gray_wr[ADDR_WIDTH:ADDR_WIDTH-1], rd_ptr_gray_wr[ADDR_WIDTH-2:0]});
  assign wr_ready        = rd_alive_wr & ~full;
  assign wr_ptr_bin_next = wr_ptr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_ptr_bin  <= '0;
      wr_ptr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_ptr_bin  <= wr_ptr_bin_next;
      wr_ptr_gray <= wr_ptr_bin_next ^ (wr_ptr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      storage[wr_ptr_bin[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  dsb_sync #(.WIDTH(ADDR_WIDTH + 1)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .in    (rd_ptr_gray),
    .out   (rd_ptr_gray_wr)
  );

  dsb_sync #(.WIDTH(1)) u_rd_alive_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .in    (rd_alive),
    .out   (rd_alive_wr)
  );

  // read side

  assign rd_valid        = (rd_ptr_gray != wr_ptr_gray_rd);
  assign rd_data         = storage[rd_ptr_bin[ADDR_WIDTH-1:0]];
  assign rd_ptr_bin_next = rd_ptr_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_ptr_bin  <= '0;
      rd_ptr_gray <= '0;
      rd_alive    <= 1'b0;
    end else begin
      rd_alive <= 1'b1;
      if (rd_valid && rd_ready) begin
        rd_ptr_bin  <= rd_ptr_bin_next;
        rd_ptr_gray <= rd_ptr_bin_next ^ (rd_ptr_bin_next >> 1);
      end
    end
  end

  dsb_sync #(.WIDTH(ADDR_WIDTH + 1)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_side_rst_n),
    .in    (wr_ptr_gray),
    .out   (wr_ptr_gray_rd)
  );

endmodule
