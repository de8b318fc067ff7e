# A budget that only the sign-off procedures can resolve
create_clock -name clk -period 8.333 [get_ports clk]
set_input_delay -clock clk -max [expr {3.3 + [mean_clock_arrival clk]}] [get_ports f2_valid]
