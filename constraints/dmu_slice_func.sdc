# Slice constraints, functional mode

# Core clock
# The speed grade sets the period, CLK_PERIOD: 6.25 ns at 160 MHz, 7.30 ns at 137 MHz. One layout
# serves both grades.
set period $::env(CLK_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold the test controls inactive
# scan_en and test_mode are 0 in functional operation (interface description, Integration requirements).
set_case_analysis 0 [get_ports scan_en]
# See scan_en above.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports code_*]
set_max_fanout 8 [current_design]
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_arrival 4.5
set output_leave 2.0
set reset_arrival 3.5

# Spine to slice: pixels, halos, coefficient words, configuration and line control
set spine_inputs [get_ports {pix_* halo_* coef_* cfg_* ctl_*}]
set_input_delay {*}$outside -max $input_arrival $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

# Synchronized reset from the top, released on clk
set_input_delay {*}$outside -max $reset_arrival [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test ports, inactive but timed like the spine inputs
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $input_arrival $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# Slice to spine and latches: codes, status, scan outputs
set slice_outputs [get_ports {code_* stat_* scan_out*}]
set_output_delay {*}$outside -max [expr {$period - $output_leave}] $slice_outputs
set_output_delay {*}$outside -min 0.0 $slice_outputs
