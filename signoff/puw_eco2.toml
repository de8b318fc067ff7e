# Sign-off of release 4.1: ECO 2 on release 4.0's routed database, timed on
# the kit's own standard-cell Liberty

include = ["signoff/puw.limits.toml", "signoff/puw_block.toml", "signoff/kit_corners.toml"]
name = "puw_eco2"
design = "design.json"

# About 29,700 cells. The RTL-to-netlist proof took 161 s in SO9, longer
# than the stock time-out allows.
patience = 3

# The netlist that 4.0 was built from, which the ECO leaves unchanged
[files]
synth = "build/synth/puw.v"
def = "build/flow/results/ihp-sg13g2/puw/eco2/6_final.def"
gds = "build/flow/results/ihp-sg13g2/puw/eco2/6_final.gds"

# Release 4.0's routed database, as make rebuilds it. Resized cells that keep
# their place and the added hold buffers pass the logic check and count
# nowhere else.
[frozen]
start = "build/flow/results/ihp-sg13g2/puw/base/5_route.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["TopMetal1"]
except = ["fanout14748", "rebuffer4767", "remap13734"]
reason = "three cells that the ECO resized and that no longer fit their old sites; the detailed placer moved each one row (3.78 um), every other cell locked (5_4_eco.rpt lists every change)"

# Goals of the ECO's plan (doc/spec.rst, Release 4.1)
[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 84

# Release 4.0's goals, on the kit's revision
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "cell_area_um2"
max = 677000

[[goal]]
figure = "synth_cells"
min = 29690
max = 29690
