# Rembang-PUW: the specification's limits for the level puw_vga, the 640x480
# derivative of the block (top module puw_vga) with ten 1024x32 two-port macros.
# Clock, mode and port names are those of the product level puw: clocks clk and
# hclk, modes func and shift, port prefixes f2_, f1_, h, depth_, scan_ and
# test_mode.

kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 30,000 standard cells, the product's logic at SEARCH_X 3
# with one more bit in every column and row count and macro address; the
# ceiling is twice the original estimate of 31,000.
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 120 MHz at the slow corner: one pixel every two cycles carries the
# sensor's 60 Mpixel/s subframe burst. Setup uncertainty 3% of the period,
# rounded up, hold 50 ps.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# AHB clock, 60 MHz, asynchronous to the core clock.
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

# Scan shift at 25 MHz, on every clock of that mode.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Second-frequency stream, west edge; the receiver abuts.
[[timing.port]]
name = ["f2_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Frame-store stream, north edge.
[[timing.port]]
name = ["f1_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# AHB-Lite slave and its interrupt, north edge, on hclk.
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Depth output to the point-cloud filter, east edge.
[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Test ports in the functional mode, against the clock that times them.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift: 40% of the shift period each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in every mode: drive and load at the boundary.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# Ten 1024x32 two-port macros of 685.49 x 385.37 um each.
[[goal]]
figure = "macro_area_um2"
min = 2641000

# One depth pixel every two cycles over the workload's strip.
[[goal]]
figure = "bench_pixel_interval_x1000"
max = 2000

# Seven rows of 1,280 cycles plus 32 cycles from a second-frequency pixel to
# its depth pixel.
[[goal]]
figure = "bench_latency_max_cycles"
max = 8992

# Outline fixed at the derivative's RTL freeze: 3183.84 x 2124.36 um (1.5:1),
# from 52% starting utilization of its trial netlist.
[[goal]]
figure = "die_area_um2"
max = 6763623
