create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_fe -period 40 [get_ports clk_fe]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the tester drives every reset directly in test mode, past the synchronizers, and
# holds them inactive while shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_core_n rst_fe_n}]

# every flop and clock gate takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# the scan flops' data inputs and the clock gates' enables keep their hold checks whatever
# scan_en holds, and data that crosses between the functional clocks reaches them only in
# functional operation, where the crossing has no hold relation; the paths start at the
# edge-triggered registers, so the lockup latches that carry scan data keep their checks
set_false_path -hold -from [all_registers -clock clk_fe -edge_triggered] -to [get_clocks clk_core]
# and the same on the way back
set_false_path -hold -from [all_registers -clock clk_core -edge_triggered] -to [get_clocks clk_fe]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# front end
set outside [at_mean_arrival clk_fe]
set fe_inputs [get_ports {fe_valid fe_data[*] fe_chan[*] fe_first}]
set_input_delay {*}$outside -max 5.0 $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max 5.0 [get_ports fe_ready]
set_output_delay {*}$outside -min 0.0 [get_ports fe_ready]

# configuration and results
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*] res_ready}]
set core_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_rdata[*] res_valid res_data[*] chip_arrived[*]}]
set_input_delay {*}$outside -max 3.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# scan ports, a quarter of the shift period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
