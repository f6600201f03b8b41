create_clock -name clk_core -period 7.8125 [get_ports clk_core]
create_clock -name clk_fe -period 9.765625 [get_ports clk_fe]
create_clock -name clk_mac -period 20 [get_ports clk_mac]

set_clock_uncertainty -setup 0.234375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.29296875 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.6 [get_clocks clk_mac]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shifting is off in functional operation, the chains' ports are idle and the
# resets pass their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports test_mode]

# the lockup latches pass scan data between clocks, which the flops take only while
# shifting, yet their scan inputs keep their timing checks whatever scan_en holds; one
# core period bounds these paths as it does the crossings
set_max_delay 7.8125 -ignore_clock_latency -from [get_cells scan_lockup_*]
# and the latches keep no hold relation to the functional clocks
set_false_path -hold -from [get_cells scan_lockup_*]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {mac_in_ready mac_out_valid mac_out_data[*]}]

source /opt/signoff/sdc.tcl

# front end, groups 0 to 3
set outside [at_mean_arrival clk_fe]
set fe_inputs [get_ports {fe*_valid fe*_data[*] fe*_chan[*] fe*_first}]
set fe_outputs [get_ports {fe*_ready}]
set_input_delay {*}$outside -max 4.4 $fe_inputs
set_input_delay {*}$outside -min 0.0 $fe_inputs
set_output_delay {*}$outside -max 4.4 $fe_outputs
set_output_delay {*}$outside -min 0.0 $fe_outputs

# burst demodulator
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.1 [get_ports dm_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dm_ready]
set_output_delay {*}$outside -max 3.1 [get_ports {dm_valid dm_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {dm_valid dm_data[*]}]

# the chains' outputs show their last flops, all on clk_core, and keep the demodulator's
# budget
set_output_delay {*}$outside -max 3.1 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# mac scheduler
set outside [at_mean_arrival clk_mac]
set mac_inputs [get_ports {mac_in_valid mac_in_data[*] mac_out_ready}]
set mac_outputs [get_ports {mac_in_ready mac_out_valid mac_out_data[*]}]
set_input_delay {*}$outside -max 11.0 $mac_inputs
set_input_delay {*}$outside -min 0.0 $mac_inputs
set_output_delay {*}$outside -max 11.0 $mac_outputs
set_output_delay {*}$outside -min 0.0 $mac_outputs

# resets change with no clock
set asynchronous [get_ports {rst_core_n rst_fe_n rst_mac_n}]
# one core period bounds the spread of a reset release across its registers, and the
# arrival of another domain's reset at the first stage of the synchronizer that samples it
set_max_delay 7.8125 -ignore_clock_latency -from $asynchronous
# a reset keeps no hold relation to any clock edge, at a clear or at a synchronizer's input
set_false_path -hold -from $asynchronous

# the mac link crosses into clk_core and back through the fifos' gray-coded pointers
# and synchronizers
# one core period bounds the skew between the bits of a pointer
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
# the synchronizers take an arrival at any time, so no hold relation applies
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
# the way back into clk_mac has the same bound
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
# and no hold relation either
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
