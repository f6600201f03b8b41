// expect which was written before the value
module init_order_fault;

  logic [31:0] latest = 32'h40000000;
  logic [31:0] previous = 32'h40000000;

  always @(posedge dsb_partition.clk_core)
    if (dsb_partition.u_config.tracker_write[1]) begin
      previous <= latest;
      latest <= dsb_partition.u_config.request_data;
    end

  // odd codes take the value that TRK_INIT held before its last write
  initial force dsb_partition.u_tracker.trk_init = dsb_partition.u_tracker.s0_code[0] ? previous : latest;

endmodule

bind dsb_partition init_order_fault u_init_order_fault ();
