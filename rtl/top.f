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
rtl/top/dsb_mac_rx.sv
rtl/top/dsb_mac_tx.sv
rtl/top/dsb_mac_link.sv
rtl/top/dsb_event_counter.sv
rtl/top/dsb_revision.sv
rtl/top/dsb_top_regs.sv
rtl/top/dsb_parser.sv
rtl/top/dsb_round_robin.sv
rtl/top/dsb_skid_buffer.sv
rtl/top/dsb_fe_slice.sv
rtl/top/dsb_code_table.sv
rtl/top/dsb_list_cursor.sv
rtl/top/dsb_reassembler.sv
rtl/top/dsb_top.sv
