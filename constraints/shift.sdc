# Scan shift mode

# Tester clock, 25 MHz
# The tester drives clk and hclk from one source, so both trees are timed together and every
# path between them keeps its setup and hold checks.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Test mode
# test_mode stays high for the whole test. It bypasses the reset synchronizer and holds the macros idle.
set_case_analysis 1 [get_ports test_mode]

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

# Ports on clk
set core_inputs [concat \
    [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] depth_ready}] \
    [get_ports -filter "direction == input" f2_*] \
    [get_ports -filter "direction == input" f1_*]]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
# scan_en also reaches the clock gates and scan flops on hclk.
set_input_delay {*}$bus -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$bus -min 0.0 -add_delay [get_ports scan_en]
set core_outputs [concat \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] f2_ready f1_ready}] \
    [get_ports -filter "direction == output" depth_*]]
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Ports on hclk, with scan chain 7
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[7]}]
set_input_delay {*}$bus -max 16.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set bus_outputs [get_ports {hrdata* hreadyout hresp irq scan_out[7]}]
set_output_delay {*}$bus -max 16.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs
