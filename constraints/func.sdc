# Functional mode, after the level's core clock

# The level's clock file creates clk. Bounds and test budgets below follow its period.
set core_period [get_property [get_clocks clk] period]

# AHB clock, 60 MHz, asynchronous
create_clock -name hclk -period 16.667 [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Second-frequency stream, west edge
set f2_inputs [get_ports -filter "direction == input" f2_*]
set_input_delay {*}$core -max 3.3 $f2_inputs
set_input_delay {*}$core -min 0.0 $f2_inputs
set_output_delay {*}$core -max 3.3 [get_ports f2_ready]
set_output_delay {*}$core -min 0.0 [get_ports f2_ready]

# Frame-store stream, north edge
set f1_inputs [get_ports -filter "direction == input" f1_*]
set_input_delay {*}$core -max 4.2 $f1_inputs
set_input_delay {*}$core -min 0.0 $f1_inputs
set_output_delay {*}$core -max 4.2 [get_ports f1_ready]
set_output_delay {*}$core -min 0.0 [get_ports f1_ready]

# Depth output, east edge
set_input_delay {*}$core -max 3.8 [get_ports depth_ready]
set_input_delay {*}$core -min 0.0 [get_ports depth_ready]
set depth_outputs [get_ports -filter "direction == output" depth_*]
set_output_delay {*}$core -max 3.8 $depth_outputs
set_output_delay {*}$core -min 0.0 $depth_outputs

# Test ports on clk
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs

# AHB-Lite slave and interrupt, north edge
# hresetn is released in step with hclk by the system, so it is timed as an ordinary input.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$bus -max 7.5 $ahb_inputs
set_input_delay {*}$bus -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_output_delay {*}$bus -max 7.5 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# Scan chain 7 on hclk
# Chain 7 holds the hclk registers, so its ports are timed on hclk at 40% of its period.
set_input_delay {*}$bus -max 6.667 [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 6.667 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[7]}]

# Crossings between clk and hclk
set first_stages [get_pins -hierarchical *stage1_q*/D]
# Every crossing enters a synchronizer. We bound its path to one period of the faster clock, so a
# value is never older than one clk cycle when it is sampled.
set_max_delay $core_period -ignore_clock_latency -to $first_stages
# Hold has no meaning between unrelated clocks.
set_false_path -hold -to $first_stages

set holding [get_cells *u_regs.hold_*]
# The core copies the holding set only after the apply request has passed its synchronizer, and the
# set does not change while a request is out. It is bounded like a synchronizer input.
set_max_delay $core_period -ignore_clock_latency -from $holding -to [get_clocks clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from $holding -to [get_clocks clk]

# Core reset
# rst_n is asynchronous, so every path from it is bounded to one clk period like a crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronous to clk inside the block, so removal from the pin is not checked.
set_false_path -hold -from [get_ports rst_n]
