# Sign-off of the puw block

include = ["signoff/puw.limits.toml", "signoff/puw_block.toml", "signoff/kit_corners.toml"]
design = "design.json"

# The flow's routed layout (base), or the ECO stage's (-D variant=eco)
[vars]
variant = "base"

# About 29,700 cells. The RTL-to-netlist proof took 161 s in SO9, longer
# than the stock time-out allows.
patience = 3

[files]
synth = "build/synth/puw.v"
def = "build/flow/results/ihp-sg13g2/puw/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/puw/$variant/6_final.gds"


# Release 4.0 at 144 MHz: power on the workload within 10% of 3.0's energy
# per pixel, and cells and area within 5% of 3.0
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "synth_cells"
max = 30350

[[goal]]
figure = "cell_area_um2"
max = 677000
