include = ["signoff/dsel_xbar.limits.toml", "signoff/dsel_xbar_common.toml"]
name = "dsel_xbar_b_spare"

# RELEASE 1.2
# Revision B's crossbar of release 1.0 with 24 groups of spare cells in the sites that fill
# held, and their tie nets routed around the start wires.
[files]
synth = "build/synth/dsel_xbar/synth.v"
def = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b_spare/6_final.def"
gds = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b_spare/6_final.gds"

[frozen]
start = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are added in the sites that fill held; no start cell or wire moves"

# SPARE GOALS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 24 groups of 20 cells.
[[goal]]
figure = "cells_added"
min = 480
max = 480

# One tie net a group.
[[goal]]
figure = "nets_rerouted"
max = 24

[[goal]]
figure = "die_area_um2"
min = 14015.2
max = 14015.22
