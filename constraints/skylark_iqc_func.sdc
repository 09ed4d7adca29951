# clocks
create_clock -name core_clk -period 8.138 [get_ports core_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds the scan mux and reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# sample streams
set stream_inputs [get_ports {ref_* fb_*}]
set_input_delay {*}$core_outside -max 3.66 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

# correction output
set correction_outputs [get_ports corr_*]
set_output_delay {*}$core_outside -max 3.26 $correction_outputs
set_output_delay {*}$core_outside -min 0.0 $correction_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$cfg_outside -max 10.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 10.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# scan ports, chains 0 to 7 on core_clk and chain 8 on cfg_clk
set core_period [get_property [get_clocks core_clk] period]
set cfg_period [get_property [get_clocks cfg_clk] period]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]

# Handshake request and held request into core_clk. The held registers load on
# the cfg_clk edge that raises the request and stay put until it falls. The
# compute side copies them no earlier than the second core_clk edge after the one
# that can first see the request, once it has passed the two-stage synchronizer,
# and the 8.0 ns bound is below two core_clk periods, so the copied value has
# settled. The bound is a limit on the wire, not a timed path.
set crossing_bound 8.0
set request_sync [get_pins *u_req_sync/first_stage*/D]
set held_request [get_cells *u_regport/held_*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# Acknowledge, interrupt and read data into cfg_clk. The read register loads on
# the core_clk edge that raises the acknowledge, and the front end takes it no
# earlier than the second cfg_clk edge after the one that can first see the
# acknowledge; the 8.0 ns bound is below two cfg_clk periods.
set answer_sync [get_pins {*u_ack_sync/first_stage*/D *u_irq_sync/first_stage*/D}]
set read_register [get_cells *u_regport/read_data*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $answer_sync
set_false_path -hold -from [get_clocks core_clk] -to $answer_sync
set_max_delay $crossing_bound -ignore_clock_latency -from $read_register -to [get_clocks cfg_clk]
set_false_path -hold -from $read_register -to [get_clocks cfg_clk]

# Asynchronous resets reach only their synchronizers in this mode. The nominal
# input delay satisfies check_setup, and the bound below governs the path. Its
# hold check is dropped because release is timed by the synchronizer.
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
