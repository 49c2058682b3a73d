include = ["signoff/tarifa_dsel.limits.toml", "signoff/tarifa_dsel_common.toml"]
name = "tarifa_dsel_b_spare"
design = "designs/tarifa_dsel_eco.json"

# RELEASE 1.2
# Revision B's top of release 1.1 with 34 groups of spare cells in the sites that fill held, out of the port
# registers' rows, timed with the partitions' 1.2 views, and its GDS merged with their 1.2 layouts.
[files]
synth = "build/synth/tarifa_dsel/synth.v"
def = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/revision_b_spare/6_final.def"
gds = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/revision_b_spare/6_final.gds"

# CROSSBAR
# Revision B's layout of the same netlist, with its spares.
[[macro]]
name = "dsel_xbar"
lef = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b_spare/dsel_xbar.lef"
gds = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b_spare/6_final.gds"
report = "build/signoff/dsel_xbar_b_spare/report.json"
lib = { slow = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b_spare/dsel_xbar_slow.lib", typical = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b_spare/dsel_xbar_typical.lib", fast = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b_spare/dsel_xbar_fast.lib" }

# LANES
[[macro]]
name = "dsel_lane"
lef = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/dsel_lane.lef"
gds = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/6_final.gds"
report = "build/signoff/dsel_lane_spare/report.json"
lib = { slow = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/dsel_lane_slow.lib", typical = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/dsel_lane_typical.lib", fast = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/dsel_lane_fast.lib" }

# The 1.1 top's DEF equals the 1.0 top's byte for byte (make top-layout-compare), and CI builds
# only the 1.0 top, so the frozen table starts from that.
[frozen]
start = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/revision_b/6_final.def"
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

# 34 groups of 20 cells, and no repair cell.
[[goal]]
figure = "cells_added"
min = 680
max = 680

# One tie net a group.
[[goal]]
figure = "nets_rerouted"
max = 34

[[goal]]
figure = "die_area_um2"
min = 84421.43
max = 84421.45
