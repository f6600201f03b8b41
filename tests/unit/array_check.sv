module array_check #(
  parameter int    BANKS   = 1,
  parameter int    PATTERN = 0,
  parameter string NAME    = "array"
) (
  input  logic clk,
  input  int   cycles,
  input  int   latency,
  input  bit   ignore_mask,
  output bit   done,
  output int   errors,
  output int   reads,
  output int   masked_writes,
  output int   held_checks
);

  localparam int WIDTH = 32 * BANKS;

  logic             enable;
  logic             write;
  logic [8:0]       addr;
  logic [WIDTH-1:0] wdata;
  logic [WIDTH-1:0] wmask;
  logic [WIDTH-1:0] rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dsb_sram_512x32 u_macro (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (addr),
      .wdata  (wdata[32*bank +: 32]),
      .wmask  (wmask[32*bank +: 32]),
      .rdata  (rdata[32*bank +: 32])
    );
  end

  // cycle model
  logic [WIDTH-1:0] model_memory [512];
  logic [WIDTH-1:0] model_rdata;
  logic [WIDTH-1:0] pipe_data [8];
  bit               pipe_valid [8];

  function automatic void model_edge();
    bit               read_now;
    logic [WIDTH-1:0] read_word;
    read_now = enable && !write;
    read_word = model_memory[addr];
    if (enable && write) begin
      if (ignore_mask)
        model_memory[addr] = wdata;
      else
        model_memory[addr] = (model_memory[addr] & ~wmask) | (wdata & wmask);
    end

    for (int k = latency - 1; k > 0; k--) begin
      pipe_valid[k] = pipe_valid[k - 1];
      pipe_data[k] = pipe_data[k - 1];
    end
    pipe_valid[0] = read_now;
    pipe_data[0] = read_word;
    if (pipe_valid[latency - 1])
      model_rdata = pipe_data[latency - 1];
  endfunction

  // stimulus
  logic [8:0] hot [8];
  int         burst_left;
  int         burst_kind;
  logic [8:0] burst_addr;
  bit         burst_write_next;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int k = 0; k < BANKS; k++)
      word[32*k +: 32] = $urandom;
    return word;
  endfunction

  function automatic logic [8:0] pick_address();
    if ($urandom_range(1, 0))
      return hot[$urandom_range(7, 0)];
    return 9'($urandom_range(511, 0));
  endfunction

  function automatic logic [WIDTH-1:0] pick_mask();
    logic [WIDTH-1:0] mask;
    int               kind = $urandom_range(9, 0);
    mask = '0;
    if (kind < 4) begin
      mask = '1;
    end else if (kind < 7) begin
      mask = random_word();
    end else begin
      // field writes: a link (bits 12:3) or the valid bit of one half
      int half = $urandom_range(BANKS - 1, 0);
      if (kind == 9)
        mask[32*half + 31] = 1'b1;
      else
        mask[32*half + 3 +: 10] = '1;
    end
    return mask;
  endfunction

  task automatic drive_idle();
    enable = 1'b0;
    write = 1'($urandom);
    addr = 9'($urandom);
    wdata = random_word();
    wmask = random_word();
  endtask

  task automatic drive_read(logic [8:0] address);
    enable = 1'b1;
    write = 1'b0;
    addr = address;
    wdata = random_word();
    wmask = random_word();
  endtask

  task automatic drive_write(logic [8:0] address, logic [WIDTH-1:0] mask);
    enable = 1'b1;
    write = 1'b1;
    addr = address;
    wdata = random_word();
    wmask = mask;
    if (mask != '1)
      masked_writes++;
  endtask

  // own access pattern of each array, else random
  task automatic drive_next();
    if (burst_left == 0 && $urandom_range(15, 0) == 0) begin
      burst_kind = $urandom_range(3, 0);
      burst_left = burst_kind == 0 ? $urandom_range(30, 2) : $urandom_range(64, 8);
      burst_addr = pick_address();
      burst_write_next = 1'b0;
    end

    if (burst_left > 0) begin
      burst_left--;
      if (burst_kind == 0) begin
        drive_idle();
      end else if (PATTERN == 0) begin
        // chip buffer: a pass of sequential chip-pair reads, full-word writes between
        if ($urandom_range(11, 0) == 0) begin
          drive_write(pick_address(), '1);
        end else begin
          drive_read(burst_addr);
          burst_addr = {burst_addr[8:6], burst_addr[5:0] + 6'd1};
        end
      end else if (PATTERN == 1) begin
        // trk: read a coefficient, write it back in the next cycle
        if (burst_write_next) begin
          drive_write(burst_addr, '1);
          burst_addr = burst_addr + 9'd1;
        end else begin
          drive_read(burst_addr);
        end
        burst_write_next = !burst_write_next;
      end else begin
        // code-state table: append links through the bit mask, read the chain
        if (burst_write_next)
          drive_write(burst_addr, pick_mask());
        else
          drive_read(pick_address());
        burst_write_next = $urandom_range(2, 0) == 0;
      end
      return;
    end

    case ($urandom_range(9, 0))
      0, 1: drive_idle();
      2, 3, 4, 5: drive_read(pick_address());
      default: drive_write(pick_address(), pick_mask());
    endcase
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    reads = 0;
    masked_writes = 0;
    held_checks = 0;
    burst_left = 0;
    for (int k = 0; k < 512; k++)
      model_memory[k] = 'x;
    model_rdata = 'x;
    for (int k = 0; k < 8; k++) begin
      pipe_valid[k] = 1'b0;
      hot[k] = 9'($urandom);
    end
    drive_idle();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (enable && !write)
        reads++;
      else if (reads > 0)
        held_checks++;
      model_edge();

      @(negedge clk);
      if (rdata !== model_rdata) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH %s cycle %0d: rdata %h, model %h", NAME, cycle, rdata, model_rdata);
      end
      drive_next();
    end
    done = 1'b1;
  end

endmodule
