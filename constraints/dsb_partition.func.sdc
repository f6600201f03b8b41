create_clock -name clk_core -period 7.8125 [get_ports clk_core]
create_clock -name clk_fe -period 9.765625 [get_ports clk_fe]

set_clock_uncertainty -setup 0.234375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.29296875 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shifting is off in functional operation, the chains' ports are idle and the
# resets pass their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# front end, from the clk_fe slice at the top
set outside [at_mean_arrival clk_fe]
set fe_inputs [get_ports {fe_valid fe_data[*] fe_chan[*] fe_first}]
set_input_delay {*}$outside -max 5.0 $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max 5.0 [get_ports fe_ready]
set_output_delay {*}$outside -min 0.0 [get_ports fe_ready]

# configuration and results, from top registers on clk_core
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*] res_ready}]
set core_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_rdata[*] res_valid res_data[*] chip_arrived[*]}]
set_input_delay {*}$outside -max 3.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# the chains' outputs show their last flops, all on clk_core, and keep the same budget
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# resets change with no clock
set asynchronous [get_ports {rst_core_n rst_fe_n}]
# one core period bounds the spread of a reset release across its registers, and the
# arrival of another domain's reset at the first stage of the synchronizer that samples it
set_max_delay 7.8125 -ignore_clock_latency -from $asynchronous
# a reset keeps no hold relation to any clock edge, at a clear or at a synchronizer's input
set_false_path -hold -from $asynchronous

# chips cross into clk_core and the read pointer back into clk_fe through the fifo's
# gray-coded pointers and synchronizers
# one core period bounds the skew between the bits of a pointer
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# the synchronizers take an arrival at any time, so no hold relation applies
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# the read pointer crossing back into clk_fe has the same bound
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# and no hold relation either
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
