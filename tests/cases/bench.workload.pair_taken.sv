// expect unexpected word
module pair_taken_fault;

  // channel 3 of every partition takes the grant of each chip-pair write as its own
  initial force dsb_chip_writer.g_channel[3].u_channel.pair_taken = dsb_chip_writer.wr_grant[dsb_chip_writer.write_bank];

endmodule

bind dsb_chip_writer pair_taken_fault u_pair_taken_fault ();
