# Release 4.0's routed layout on the kit's own standard-cell Liberty. It is
# timed, not signed off, here: its timing and power measure what release 4.1
# has to close (runs/g6-4.0-on-kit-liberty.rst), and the ECO reads its
# extracted parasitics.

include = ["signoff/puw.limits.toml", "signoff/puw_block.toml", "signoff/kit_corners.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/puw.v"
def = "build/flow/results/ihp-sg13g2/puw/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/puw/base/6_final.gds"
