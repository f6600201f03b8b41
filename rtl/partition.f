rtl/common/dsb_pkg.sv
rtl/common/dsb_async_fifo.sv
rtl/common/dsb_clock_gate.sv
rtl/common/dsb_reset_sync.sv
rtl/common/dsb_sram_512x32.sv
rtl/common/dsb_sync.sv
rtl/partition/dsb_fe_input.sv
rtl/partition/dsb_eq_channel.sv
rtl/partition/dsb_equalizer.sv
rtl/partition/dsb_part_config.sv
rtl/partition/dsb_writer_channel.sv
rtl/partition/dsb_descriptor_queue.sv
rtl/partition/dsb_chip_writer.sv
rtl/partition/dsb_read_sequencer.sv
rtl/partition/dsb_code_window.sv
rtl/partition/dsb_lane.sv
rtl/partition/dsb_lane_group.sv
rtl/partition/dsb_read_side.sv
rtl/partition/dsb_tracker.sv
rtl/partition/dsb_partition.sv
