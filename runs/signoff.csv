name,figure,value
dsb_partition,bench_aside_frame_cycles,196
dsb_partition,bench_aside_grant_cycles,18
dsb_partition,bench_aside_read_cycles,52
dsb_partition,bench_disabled_grant_lead_cycles,2946
dsb_partition,bench_enable_read_cycles,52
dsb_partition,bench_grant_lead_cycles,12796
dsb_partition,bench_hold_read_cycles,48
dsb_partition,bench_interval_cycles,2776
dsb_partition,bench_quiet_start_aside_sent_cycles,100
dsb_partition,bench_quiet_start_both_written_cycles,7973
dsb_partition,bench_quiet_start_first_written_cycles,7310
dsb_partition,bench_quiet_start_moved_sent_cycles,2601
dsb_partition,bench_quiet_start_silence_cycles,20550
dsb_partition,bench_quiet_start_timeouts,0
dsb_partition,cell_area_um2,1.0393e+06
dsb_partition,core_area_um2,1.9615e+06
dsb_partition,die_area_um2,1.98801e+06
dsb_partition,excepted_endpoints,2055
dsb_partition,exceptions,14
dsb_partition,hold_slack_ns,0.08659
dsb_partition,max_delays_ns,7.8125
dsb_partition,period_ns,7.8125
dsb_partition,power_mw,38.6295
dsb_partition,setup_slack_ns,0.394888
dsb_partition,synth_cells,47860
dsb_partition,timed_endpoints,41698
dsb_partition,wire_length_um,3.19627e+06
dsb_partition_rehearsal,bench_interval_cycles,2777
dsb_partition_rehearsal,cell_area_um2,996389
dsb_partition_rehearsal,core_area_um2,1.88244e+06
dsb_partition_rehearsal,die_area_um2,1.90819e+06
dsb_partition_rehearsal,excepted_endpoints,2027
dsb_partition_rehearsal,exceptions,14
dsb_partition_rehearsal,hold_slack_ns,0.075579
dsb_partition_rehearsal,max_delays_ns,7.8125
dsb_partition_rehearsal,period_ns,7.8125
dsb_partition_rehearsal,power_mw,38.3114
dsb_partition_rehearsal,setup_slack_ns,0.350285
dsb_partition_rehearsal,synth_cells,45541
dsb_partition_rehearsal,timed_endpoints,39898
dsb_partition_rehearsal,wire_length_um,3.06266e+06
dsb_top,bench_aside_frame_cycles,196
dsb_top,bench_aside_grant_cycles,18
dsb_top,bench_aside_read_cycles,52
dsb_top,bench_disabled_grant_lead_cycles,2946
dsb_top,bench_enable_read_cycles,52
dsb_top,bench_grant_lead_cycles,12796
dsb_top,bench_hold_read_cycles,48
dsb_top,bench_interval_cycles,2776
dsb_top,bench_quiet_start_aside_sent_cycles,100
dsb_top,bench_quiet_start_both_written_cycles,7973
dsb_top,bench_quiet_start_first_written_cycles,7310
dsb_top,bench_quiet_start_moved_sent_cycles,2601
dsb_top,bench_quiet_start_silence_cycles,20550
dsb_top,bench_quiet_start_timeouts,0
dsb_top,cell_area_um2,510888
dsb_top,core_area_um2,9.5098e+06
dsb_top,die_area_um2,9.56325e+06
dsb_top,excepted_endpoints,561
dsb_top,exceptions,16
dsb_top,hold_slack_ns,0.103471
dsb_top,max_delays_ns,7.8125
dsb_top,period_ns,7.8125
dsb_top,power_mw,175.153
dsb_top,setup_slack_ns,0.84905
dsb_top,synth_cells,18489
dsb_top,timed_endpoints,22729
dsb_top,wire_length_um,2.6394e+06
dsb_top_rehearsal,bench_interval_cycles,2777
dsb_top_rehearsal,cell_area_um2,333093
dsb_top_rehearsal,core_area_um2,9.18026e+06
dsb_top_rehearsal,die_area_um2,9.23294e+06
dsb_top_rehearsal,excepted_endpoints,561
dsb_top_rehearsal,exceptions,16
dsb_top_rehearsal,hold_slack_ns,0.119461
dsb_top_rehearsal,max_delays_ns,7.8125
dsb_top_rehearsal,period_ns,7.8125
dsb_top_rehearsal,power_mw,168.851
dsb_top_rehearsal,setup_slack_ns,0.800095
dsb_top_rehearsal,synth_cells,11942
dsb_top_rehearsal,timed_endpoints,15635
dsb_top_rehearsal,wire_length_um,2.06579e+06
