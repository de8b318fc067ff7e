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

# Sign-off holds test_mode in both modes (0 in func, 1 in shift), so the flow holds it at the
# functional value; the reset bypass and the macro enables are then timed as in func.
set_case_analysis 0 [get_ports test_mode]

# Crossings with hold, as in shift
# In shift the tester drives clk and hclk from one source, so the synchronizers' first stages and
# the holding set are timed for hold between the two trees. The functional constraints set those
# checks false, so we restore them here and the flow repairs them with the rest.
set_multicycle_path 0 -hold -reset_path -to [get_pins -hierarchical *stage1_q*/D]
set_multicycle_path 0 -hold -reset_path -from [get_cells *u_regs.hold_*] -to [get_clocks clk]
