{
  "top": "dsb_top",
  "files": [
    "rtl/common/dsb_pkg.sv",
    "rtl/common/dsb_async_fifo.sv",
    "rtl/common/dsb_clock_gate.sv",
    "rtl/common/dsb_reset_sync.sv",
    "rtl/common/dsb_sram_512x32.sv",
    "rtl/common/dsb_sync.sv",
    "rtl/partition/dsb_fe_input.sv",
    "rtl/partition/dsb_eq_channel.sv",
    "rtl/partition/dsb_equalizer.sv",
    "rtl/partition/dsb_part_config.sv",
    "rtl/partition/dsb_writer_channel.sv",
    "rtl/partition/dsb_descriptor_queue.sv",
    "rtl/partition/dsb_chip_writer.sv",
    "rtl/partition/dsb_read_sequencer.sv",
    "rtl/partition/dsb_code_window.sv",
    "rtl/partition/dsb_lane.sv",
    "rtl/partition/dsb_lane_group.sv",
    "rtl/partition/dsb_read_side.sv",
    "rtl/partition/dsb_tracker.sv",
    "rtl/partition/dsb_partition.sv",
    "rtl/top/dsb_mac_rx.sv",
    "rtl/top/dsb_mac_tx.sv",
    "rtl/top/dsb_mac_link.sv",
    "rtl/top/dsb_event_counter.sv",
    "rtl/top/dsb_revision.sv",
    "rtl/top/dsb_top_regs.sv",
    "rtl/top/dsb_parser.sv",
    "rtl/top/dsb_round_robin.sv",
    "rtl/top/dsb_skid_buffer.sv",
    "rtl/top/dsb_fe_slice.sv",
    "rtl/top/dsb_code_table.sv",
    "rtl/top/dsb_list_cursor.sv",
    "rtl/top/dsb_reassembler.sv",
    "rtl/top/dsb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_fe",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_mac",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low"
    },
    {
      "port": "rst_mac_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "dsb_tb",
    "files": [
      "tb/dsb_model_pkg.sv",
      "tb/dsb_bench_pkg.sv",
      "tb/dsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=small_grants +seed=1",
      "+test=phases +seed=1",
      "+test=equalizer +seed=1",
      "+test=grant_window +seed=1",
      "+test=mac_cuts +seed=1",
      "+test=overrun +seed=1",
      "+test=drops +seed=1",
      "+test=resets +seed=1",
      "+test=reset_all +seed=1",
      "+test=holds +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dsb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "dsb_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/dsb_top.tcl",
    "sdc": [
      "constraints/dsb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
