# Slice constraints, scan shift mode

# Shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold the scan controls active
# Shift holds scan_en at 1, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 throughout test.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports code_*]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period 40.0
set input_arrival 25.0
set output_leave 10.0

# Chains and every other input, driven by the top's scan path or its shifting registers
set slice_inputs [get_ports {scan_in* scan_en test_mode rst_n pix_* halo_* coef_* cfg_* ctl_*}]
set_input_delay {*}$outside -max $input_arrival $slice_inputs
set_input_delay {*}$outside -min 0.0 $slice_inputs

# Chain outputs and every other output
set slice_outputs [get_ports {scan_out* code_* stat_*}]
set_output_delay {*}$outside -max [expr {$period - $output_leave}] $slice_outputs
set_output_delay {*}$outside -min 0.0 $slice_outputs
