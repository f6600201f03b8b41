// expect is left to timing
module open_fate_case;

  // the last chip of channel 1's first interval comes at the usual chip period, so the one before it may still
  // be queued when the second one-chip interval arrives, and the model must report that chip's fate as open
  initial begin
    while (dsb_tb.bench == null || !dsb_tb.bench.plan_last_gap[1].exists(0))
      #100;
    dsb_tb.bench.plan_last_gap[1].delete(0);
  end

endmodule

bind dsb_tb open_fate_case u_open_fate_case ();
