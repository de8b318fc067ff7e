# Core clock of puw, 144 MHz
create_clock -name clk -period 6.944 [get_ports clk]
set_clock_uncertainty -setup 0.209 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
