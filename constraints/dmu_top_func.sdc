# Top-level constraints, functional mode

# Core clock
# The speed grade sets the period, CLK_PERIOD: 6.25 ns at 160 MHz, 7.30 ns at 137 MHz. One layout
# serves both grades.
set period $::env(CLK_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, 50 MHz, asynchronous to clk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Pixel streams
set_input_delay {*}$core -max 2.9 [get_ports pix_*]
set_input_delay {*}$core -min 0.0 [get_ports pix_*]

# Coefficient bus
set_input_delay {*}$core -max 3.3 [get_ports {coef_data* coef_valid coef_frame_start}]
set_input_delay {*}$core -min 0.0 [get_ports {coef_data* coef_valid coef_frame_start}]
set_output_delay {*}$core -max 3.3 [get_ports coef_ready]
set_output_delay {*}$core -min 0.0 [get_ports coef_ready]

# Codes and strobes to the latches
set_output_delay {*}$core -max 2.6 [get_ports code_*]
set_output_delay {*}$core -min 0.0 [get_ports code_*]

# APB3
set_input_delay {*}$apb -max 9.0 [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_output_delay {*}$apb -max 9.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# Test ports, inactive but timed like the pixel inputs and the codes
# Chain 19 belongs to the pclk domain and is timed on pclk
set core_chain_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 2.9 $core_chain_inputs
set_input_delay {*}$core -min 0.0 $core_chain_inputs
set_output_delay {*}$core -max 2.6 $core_chain_outputs
set_output_delay {*}$core -min 0.0 $core_chain_outputs
set_input_delay {*}$apb -max 9.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 9.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]

# Asynchronous resets
# rst_n and presetn are asserted asynchronously and released through two-stage synchronizers in their
# own domain, so only the assertion reaches the registers straight from the pin. rst_n runs the length
# of the 10.0 mm strip to every section's reset gate; the bound of two core periods keeps every section
# in reset within two clocks of the pin. presetn stays at the west end and keeps the bound of one
# core period. Hold is not checked because the release is resampled by the synchronizers.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set reset_bound [expr {2 * $period}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# See the bound on rst_n above.
set_max_delay $period -ignore_clock_latency -from [get_ports presetn]
# Hold of the raw resets: see the bounds above.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB bridge crossings
# The request, the acknowledge and the synchronized core reset pass two-stage synchronizers, bounded
# to one core period so that each is settled well before its second stage samples it.
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The held address, data and direction are loaded at the pclk edge that raises the request and are
# read by the clk side only once the synchronized request is high, two clk edges after the first
# stage has taken the request, and they stay unchanged until the clk side has acknowledged (the
# bridge asserts both). So they have two core periods from their launch, less a margin of 0.5 ns for
# the skew between the pclk registers and between the synchronizer and the reading registers, which
# the bound ignores with the clock latencies. This bound is more specific than the one above.
set_max_delay [expr {2 * $period - 0.5}] -ignore_clock_latency \
  -from [get_cells {u_apb_bridge.held_addr* u_apb_bridge.held_wdata* u_apb_bridge.held_write*}] -to [get_clocks clk]
# Read data and acknowledge back to the bridge, held until the bridge has seen the acknowledge.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold across the crossings: the synchronizers resample, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# See the crossing from pclk to clk above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
