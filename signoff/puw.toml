# Sign-off of the puw block

include = ["signoff/puw.limits.toml", "signoff/puw_block.toml"]
design = "design.json"

# About 42,000 cells. The RTL-to-netlist proof takes about three minutes,
# which the stock time-out cut off.
patience = 3

[files]
synth = "build/synth/puw.v"
def = "build/flow/results/ihp-sg13g2/puw/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/puw/base/6_final.gds"


# Release 3.0: power on the workload, and cells and area within 3% of 2.1
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "synth_cells"
max = 35150

[[goal]]
figure = "cell_area_um2"
max = 720000
