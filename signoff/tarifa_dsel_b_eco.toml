include = ["signoff/tarifa_dsel.limits.toml", "signoff/tarifa_dsel_common.toml"]
name = "tarifa_dsel_b_eco"
design = "designs/tarifa_dsel_eco.json"

# RELEASE 1.1
# The top's 1.0 layout timed again with the lane's ECO views, and its GDS merged with the lane's
# ECO layout.
[files]
synth = "build/synth/tarifa_dsel/synth.v"
def = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/revision_b_eco/6_final.def"
gds = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/revision_b_eco/6_final.gds"

# CROSSBAR
# Revision B's layout of the same netlist.
[[macro]]
name = "dsel_xbar"
lef = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/dsel_xbar.lef"
gds = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/6_final.gds"
report = "build/signoff/dsel_xbar_b/report.json"
lib = { slow = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/dsel_xbar_slow.lib", typical = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/dsel_xbar_typical.lib", fast = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/dsel_xbar_fast.lib" }

# LANES
# Routed views of the lane's ECO, one timing view a corner, and its sign-off run.
[[macro]]
name = "dsel_lane"
lef = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/dsel_lane.lef"
gds = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/6_final.gds"
report = "build/signoff/dsel_lane_eco/report.json"
lib = { slow = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/dsel_lane_slow.lib", typical = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/dsel_lane_typical.lib", fast = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/dsel_lane_fast.lib" }

# 1.0 LAYOUT
# The top's layout of release 1.1 is its 1.0 layout: no repair was needed on the lane's new views,
# and its DEF is byte for byte the 1.0 top's, which sign-off refuses as a frozen start ("frozen.start
# is the final layout itself"). The frozen table therefore starts from the 1.0 top's netlist and
# keeps ports and logic; make top-layout-compare holds pins, pin order, outline and placement by
# comparing the two DEFs.
[frozen]
start = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/revision_b/6_final.v"
keep = ["ports", "logic"]
reason = "release 1.1 changes only the lane's netlist; the top keeps its 1.0 layout and logic"

[[goal]]
figure = "cells_removed"
max = 0
