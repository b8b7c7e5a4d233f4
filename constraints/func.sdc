create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_ring -period 25.0 [get_ports clk_ring]

# clock uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test_mode low keeps clk_ring on the ring domain through u_ring_clock_mux and the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop and opens the clock gates by their enables only;
# the flow's own constraints leave it free, so that hold repair also sees the shift paths
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}
# the timer's clock network ignores the constant select, so the clk_core input of u_ring_clock_mux is cut as well,
# which leaves the ring registers on clk_ring alone
set_disable_timing [get_pins -hierarchical u_ring_clock_mux/*/A1]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# symbol input
set symbol_inputs [get_ports {sym_data[*] sym_user[*] sym_valid}]
set_input_delay {*}$core -max 3.9 $symbol_inputs
set_input_delay {*}$core -min 0.0 $symbol_inputs
set_output_delay {*}$core -max 3.9 [get_ports sym_ready]
set_output_delay {*}$core -min 0.0 [get_ports sym_ready]

# composite output
set composite_outputs [get_ports {out_i[*] out_q[*] out_valid}]
set_output_delay {*}$core -max 3.5 $composite_outputs
set_output_delay {*}$core -min 0.0 $composite_outputs

# epoch
set_input_delay {*}$core -max 4.7 [get_ports epoch_strobe]
set_input_delay {*}$core -min 0.0 [get_ports epoch_strobe]

# register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_first ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_first ring_out_valid}]
set_input_delay {*}$ring -max 11.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 11.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# scan ports
# outside shift the scan ports still belong to clk_core, the shift clock's port, at a quarter of its period
set core_period [get_property [get_clocks clk_core] period]
set scan_budget [expr {0.25 * $core_period}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
set ring_period [get_property [get_clocks clk_ring] period]
# rst_core_n and rst_ring_n are asserted asynchronously and released through reset_sync, so each keeps only a
# bound of one period of its own domain's clock, and its removal is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ring and core crossings
# the ring domain and the core exchange only a request, an acknowledge, reset status and data held stable until
# the acknowledge, each through a two-flop synchronizer; one clk_core period bounds every such path, so held data
# settles before the synchronized request or acknowledge samples it
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the synchronizers make hold between the two unrelated clocks meaningless
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
