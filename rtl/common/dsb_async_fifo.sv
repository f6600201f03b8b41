module dsb_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int ADDR_WIDTH = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // read side
  logic [ADDR_WIDTH:0]   rd_ptr_bin;
  logic [ADDR_WIDTH:0]   rd_ptr_gray;
  logic [ADDR_WIDTH:0]   wr_ptr_gray_rd;
  logic [ADDR_WIDTH:0]   rd_ptr_bin_next;
  logic                  rd_alive;

  // write side
  logic [ADDR_WIDTH:0]   wr_ptr_bin;
  logic [ADDR_WIDTH:0]   wr_ptr_gray;
  logic [ADDR_WIDTH:0]   rd_ptr_gray_wr;
  logic [ADDR_WIDTH:0]   wr_ptr_bin_next;
  logic                  wr_alive;
  logic                  rd_alive_wr;
  logic                  full;
  logic [WIDTH-1:0]      storage [DEPTH];

  assign full            = (wr_ptr_gray == {~rd_ptr_gray_wr[ADDR_WIDTH:ADDR_WIDTH-1], rd_ptr_gray_wr[ADDR_WIDTH-2:0]});
  assign wr_ready        = wr_alive & rd_alive_wr & ~full;
  assign wr_ptr_bin_next = wr_ptr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
    end else begin
      wr_alive <= 1'b1;
    end
  end

  // The write pointer is cleared only while the read side is seen in reset, so it never
  // moves under a running read side. Each side's reset puts the other side in reset too.
  always_ff @(posedge wr_clk) begin
    if (!rd_alive_wr) begin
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
    .rst_n (wr_rst_n),
    .in    (rd_ptr_gray),
    .out   (rd_ptr_gray_wr)
  );

  // the write side's reset must not clear this one, since the pointer clear waits on it
  dsb_sync #(.WIDTH(1)) u_rd_alive_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .in    (rd_alive),
    .out   (rd_alive_wr)
  );

  // read side

  assign rd_valid        = rd_alive & (rd_ptr_gray != wr_ptr_gray_rd);
  assign rd_data         = storage[rd_ptr_bin[ADDR_WIDTH-1:0]];
  assign rd_ptr_bin_next = rd_ptr_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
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
    .rst_n (rd_rst_n),
    .in    (wr_ptr_gray),
    .out   (wr_ptr_gray_rd)
  );

endmodule
