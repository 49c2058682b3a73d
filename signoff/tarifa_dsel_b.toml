include = ["signoff/tarifa_dsel.limits.toml", "signoff/tarifa_dsel_common.toml"]
name = "tarifa_dsel_b"

design = "design.json"

[files]
synth = "build/synth/tarifa_dsel/synth.v"
def = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/revision_b/6_final.def"
gds = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/revision_b/6_final.gds"

# CROSSBAR
# Revision B's layout of the same netlist. The lanes are revision A's layout and views.
[[macro]]
name = "dsel_xbar"
lef = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/dsel_xbar.lef"
gds = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/6_final.gds"
lib = { slow = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/dsel_xbar_slow.lib", typical = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/dsel_xbar_typical.lib", fast = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/dsel_xbar_fast.lib" }

# REVISION B
# The lower arm's east edge moves west by the strip, and the result pins move with it in order.
[frozen]
start = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "revision B moves only the lower arm's east edge, and the result pins with it in order"

# LANES
# Routed views of the lane, one timing view a corner.
[[macro]]
name = "dsel_lane"
lef = "build/flow/dsel_lane/results/asap7/dsel_lane/base/dsel_lane.lef"
gds = "build/flow/dsel_lane/results/asap7/dsel_lane/base/6_final.gds"
lib = { slow = "build/flow/dsel_lane/results/asap7/dsel_lane/base/dsel_lane_slow.lib", typical = "build/flow/dsel_lane/results/asap7/dsel_lane/base/dsel_lane_typical.lib", fast = "build/flow/dsel_lane/results/asap7/dsel_lane/base/dsel_lane_fast.lib" }
