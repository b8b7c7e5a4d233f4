create_clock -name clk_scan -period 40.0 [get_ports clk_core]

# clock uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# scan shift mode
# test_mode high puts the ring domain on clk_core through u_ring_clock_mux and passes both resets straight to the flops
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flop and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# every port against the shift clock
# clk_ring is an ordinary input here, since u_ring_clock_mux selects clk_core
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 10.0 $shift_inputs
set_input_delay {*}$scan -min 0.0 $shift_inputs
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]
