# Top-level constraints, scan shift mode

# Shift clocks, 25 MHz on both pins
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Hold the scan controls active
# Shift holds scan_en at 1, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 throughout test and bypasses the reset synchronizers.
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
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Chains from the tester: 0 to 18 on clk, 19 on pclk
# The tester's strobe takes a quarter of the period each way.
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 10.0 $core_chain_inputs
set_input_delay {*}$core -min 0.0 $core_chain_inputs
set_output_delay {*}$core -max 10.0 $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# Resets, controlled by the tester through the synchronizer bypass
set_input_delay {*}$core -max 10.0 [get_ports {scan_en test_mode rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode rst_n}]
set_input_delay {*}$apb -max 10.0 [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]

# Functional ports, held by the tester, with the functional budgets
set_input_delay {*}$core -max 2.9 [get_ports pix_*]
set_input_delay {*}$core -min 0.0 [get_ports pix_*]
set_input_delay {*}$core -max 3.3 [get_ports {coef_data* coef_valid coef_frame_start}]
set_input_delay {*}$core -min 0.0 [get_ports {coef_data* coef_valid coef_frame_start}]
set_output_delay {*}$core -max 3.3 [get_ports coef_ready]
set_output_delay {*}$core -min 0.0 [get_ports coef_ready]
set_output_delay {*}$core -max 2.6 [get_ports code_*]
set_output_delay {*}$core -min 0.0 [get_ports code_*]
set_input_delay {*}$apb -max 9.0 [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_output_delay {*}$apb -max 9.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# Crossings between the two shift clocks
# Each chain stays in its own clock's domain, and the functional crossings only capture through the
# synchronizers, whose data pins shift does not use. The tester runs both pins from one source, but
# their trees are not balanced against each other, so the crossings keep the functional bound of one
# core period of the speed grade (CLK_PERIOD).
set_max_delay $::env(CLK_PERIOD) -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held APB fields keep the functional mode's bound of two core periods less 0.5 ns, which the
# functional constraints derive from the bridge's handshake.
set_max_delay [expr {2 * $::env(CLK_PERIOD) - 0.5}] -ignore_clock_latency \
  -from [get_cells {u_apb_bridge.held_addr* u_apb_bridge.held_wdata* u_apb_bridge.held_write*}] -to [get_clocks clk]
# See the crossing from pclk to clk above.
set_max_delay $::env(CLK_PERIOD) -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# rst_n also clears the bridge's view of the core on pclk. The tester holds it with the other
# resets, so it is bounded like them by the shift period less the tester's 10 ns, not by the
# crossings' functional bound.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks pclk]
# Hold across the crossings: no hold relation between the two trees.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# See the crossing from pclk to clk above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
