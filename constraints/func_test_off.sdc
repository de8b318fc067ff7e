# Functional mode with the test inputs off

# Scan shift and the reset bypass are timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]
# Clock gates and scan flops take functional data only.
set_case_analysis 0 [get_ports scan_en]
