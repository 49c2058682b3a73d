include = ["signoff/dsel_lane.limits.toml", "signoff/dsel_lane_common.toml", "signoff/dsel_lane_eco_frozen.toml"]
name = "dsel_lane_eco"
design = "designs/dsel_lane_eco.json"

# RELEASE 1.1
# The rounded scores, as a functional ECO on the routed lane of release 1.0. The patched
# synthesis is the reference of the proof, and the start cells that the ECO removed stand in the
# frozen table's except list.
[files]
synth = "build/synth/dsel_lane_eco/synth.v"
def = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/6_final.def"
gds = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/6_final.gds"

# ECO GOALS
# Synthesis of the patched lane grows the 192 score registers' fan-in cones from 2,405 to 2,559
# cells (+154). The rest of the lane comes out of that synthesis restructured too, 308 cells
# smaller, so the growth is counted over the changed cones alone.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_net_growth"
value = "cells_added - cells_removed"
max = 308

# The copied cones (2,559 cells) and a budget of 1,000 repair buffers.
[[goal]]
figure = "cells_added"
max = 3559

[[goal]]
figure = "die_area_um2"
min = 10475.55
max = 10475.56
