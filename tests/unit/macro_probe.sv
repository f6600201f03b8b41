module macro_probe (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [8:0]  addr,
  input logic [31:0] wdata,
  input logic [31:0] wmask,
  input logic [31:0] rdata
);

  int macro = -1;

  // the chip-buffer macros are told apart by their instance names u_cb0 to u_cb3
  initial begin
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 4 < path.len(); k++) begin
      if (path.substr(k, k + 3) == "u_cb" && path[k + 4] >= "0" && path[k + 4] <= "3")
        macro = path[k + 4] - "0";
    end
  end

  always @(posedge clk) begin
    macro_probe_pkg::access_t access;
    access.macro = macro;
    access.write = write;
    access.unknown = 1'b0;
    access.addr = addr;
    access.wdata = wdata;
    access.wmask = wmask;
    if (macro >= 0)
      macro_probe_pkg::rdata[macro] = rdata;
    if (enable !== 1'b0) begin
      if (enable !== 1'b1 || (write !== 1'b0 && write !== 1'b1))
        access.unknown = 1'b1;
      macro_probe_pkg::accesses.push_back(access);
    end
  end

endmodule
