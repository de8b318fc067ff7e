# Sign-off of release 2.1: ECO 1 on release 2.0's routed database

include = ["signoff/puw.limits.toml", "signoff/puw_block.toml"]
name = "puw_eco1"
design = "build/eco1/design.json"
patience = 3

# The resynthesized patched RTL, whose cones the ECO took
[files]
synth = "build/eco1/synth/puw.v"
def = "build/flow/results/ihp-sg13g2/puw/eco1/6_final.def"
gds = "build/flow/results/ihp-sg13g2/puw/eco1/6_final.gds"

# Release 2.0's routed database, as make rebuilds it
[frozen]
start = "build/flow/results/ihp-sg13g2/puw/base/5_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
# The old cones of u_vote.count_level_q, which the ECO stage removes and lists
# in its report (5_4_eco.rpt). Fill cells are not counted by this check, so the
# fill that made room for the new cells needs no entry.
except = ["_32195_", "_32194_", "_32192_", "_32191_", "_32190_", "_32189_", "_32188_", "_32187_", "_32184_", "_32182_", "_32181_", "_32180_", "_32179_", "_32178_", "_32177_", "_32176_", "_32175_", "_32170_", "_32169_", "_32168_", "_32167_", "_32163_", "_32162_", "_32160_", "_32159_", "_32158_", "_32157_", "_32156_", "_32155_", "_32166_", "_32165_", "_32161_", "_32147_", "_32164_", "_32154_", "_32150_", "_32149_", "_32153_", "_32174_", "_32173_", "_32172_", "rebuffer4542", "_32171_", "_32152_", "_32151_", "_32148_", "_32183_"]
reason = "the gates listed are the five level registers' old input cones, left without loads once the new cones drive the registers"

# Goals of the ECO's plan (doc/spec.rst, Release 2.1)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 47

[[goal]]
figure = "nets_rerouted"
max = 132
