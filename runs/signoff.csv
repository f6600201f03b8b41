name,figure,value
dsb_partition,bench_interval_cycles,2777
dsb_partition,cell_area_um2,971181
dsb_partition,core_area_um2,1.86362e+06
dsb_partition,die_area_um2,1.88918e+06
dsb_partition,excepted_endpoints,2027
dsb_partition,exceptions,14
dsb_partition,hold_slack_ns,0.108513
dsb_partition,max_delays_ns,7.8125
dsb_partition,period_ns,7.8125
dsb_partition,power_mw,36.3039
dsb_partition,setup_slack_ns,0.366843
dsb_partition,synth_cells,45528
dsb_partition,timed_endpoints,39896
dsb_partition,wire_length_um,3.01383e+06
dsb_top,bench_interval_cycles,2777
dsb_top,cell_area_um2,328229
dsb_top,core_area_um2,9.10179e+06
dsb_top,die_area_um2,9.1543e+06
dsb_top,excepted_endpoints,561
dsb_top,exceptions,16
dsb_top,hold_slack_ns,0.120764
dsb_top,max_delays_ns,7.8125
dsb_top,period_ns,7.8125
dsb_top,power_mw,161.919
dsb_top,setup_slack_ns,0.899306
dsb_top,synth_cells,11574
dsb_top,timed_endpoints,15635
dsb_top,wire_length_um,1.9917e+06
