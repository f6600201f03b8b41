// assertion a_spare_popped
module set_before_pop_fault;

  // the writer's spare entries as they were before the fix, where a pop clears the entry that a set
  // in the same cycle has just written
  logic [1:0] busy;

  always_ff @(posedge dsb_writer_channel.clk or negedge dsb_writer_channel.rst_n) begin
    if (!dsb_writer_channel.rst_n) begin
      busy <= '0;
    end else begin
      if (dsb_writer_channel.spare_set) begin
        busy[dsb_writer_channel.spare_write] <= 1'b1;
      end
      if (dsb_writer_channel.spare_popped) begin
        busy[dsb_writer_channel.spare_read] <= 1'b0;
      end
    end
  end

  initial force dsb_writer_channel.spare_busy = busy;

endmodule

bind dsb_writer_channel set_before_pop_fault u_set_before_pop_fault ();
