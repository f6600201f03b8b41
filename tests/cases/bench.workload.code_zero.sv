// expect expected I
module code_zero_fault;

  // the equalizer takes the code-0 flag of the other interval slot between first chips
  initial force dsb_eq_channel.code_zero = (dsb_eq_channel.physical_code == 7'd0);

endmodule

bind dsb_eq_channel code_zero_fault u_code_zero_fault ();
