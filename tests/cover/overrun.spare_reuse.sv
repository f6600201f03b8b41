module spare_reuse_cover;

  // both spare entries busy, and a spare-taking fe_first in the cycle that the older marker leaves
  always @(posedge dsb_writer_channel.clk) begin
    if (dsb_writer_channel.rst_n && dsb_writer_channel.spare_set && dsb_writer_channel.spare_popped
        && dsb_writer_channel.spare_busy == 2'b11) begin
      $display("COVER spare_reuse %m at %0t, take-over %0b", $time, dsb_writer_channel.take_over);
    end
  end

endmodule

bind dsb_writer_channel spare_reuse_cover u_spare_reuse_cover ();
