// assertion a_release_busy
module release_other_fault;

  // channel 0 frees its slot whenever any channel of the partition releases that slot number
  initial force dsb_chip_writer.g_channel[0].u_channel.slot_release = dsb_chip_writer.slot_release;

endmodule

bind dsb_chip_writer release_other_fault u_release_other_fault ();
