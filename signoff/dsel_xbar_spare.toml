include = ["signoff/dsel_xbar.limits.toml", "signoff/dsel_xbar_common.toml"]
name = "dsel_xbar_spare"

# RELEASE 1.2
# Release 1.0's crossbar with 23 groups of spare cells in the sites that fill held, and their
# tie nets routed around the start wires.
[files]
synth = "build/synth/dsel_xbar/synth.v"
def = "build/flow/dsel_xbar/results/asap7/dsel_xbar/spare/6_final.def"
gds = "build/flow/dsel_xbar/results/asap7/dsel_xbar/spare/6_final.gds"

[frozen]
start = "build/flow/dsel_xbar/results/asap7/dsel_xbar/base/6_final.def"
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

# 23 groups of 20 cells.
[[goal]]
figure = "cells_added"
min = 460
max = 460

# One tie net a group.
[[goal]]
figure = "nets_rerouted"
max = 23

[[goal]]
figure = "die_area_um2"
min = 15126.2
max = 15126.22
