// the revision field of ID, set in metal: each bit has its own pair of tie cells, one
// high and one low, and only the one that VALUE chooses is connected, so that
// a change of wiring alone sets any bit either way. The layout keeps both cells of each
// pair, places them side by side near the read mux and holds them (Floorplan, Spare cells).
module dsb_revision #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] value
);

  for (genvar i = 0; i < 4; i++) begin : gen_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (.L_HI(high));
    sg13g2_tielo u_low  (.L_LO(low));

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
