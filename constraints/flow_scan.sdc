# Scan enable in the layout flow

# The flow reads this after the functional constraints, with scan_en and test_mode free so that
# repair also sees the shift paths. scan_en then reaches registers on both clocks, so it gets a
# delay against each, at 40% of that clock's period.
set_input_delay {*}$bus -max 6.667 -add_delay [get_ports scan_en]
set_input_delay {*}$bus -min 0.0 -add_delay [get_ports scan_en]
# The clocks are unrelated here, so scan_en launched against clk is timed into the clk tree only.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
# Likewise, scan_en launched against hclk is timed into the hclk tree only.
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
