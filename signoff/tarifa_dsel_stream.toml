include = ["signoff/tarifa_dsel.limits.toml", "signoff/tarifa_dsel_common.toml", "signoff/tarifa_dsel_stream_frozen.toml"]
name = "tarifa_dsel_stream"
design = "designs/tarifa_dsel_stream.json"

# RELEASE 1.3
# The 1.2 top with the stream error register's new term built from spare cells, in
# metal alone, timed with the partitions' 1.2 views. The patched synthesis is the reference of the
# proof, and the frozen table (generated beside this file) starts from the 1.2 layout.
[files]
synth = "build/synth/tarifa_dsel_stream/synth.v"
def = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/stream/6_final.def"
gds = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/stream/6_final.gds"

# CROSSBAR
[[macro]]
name = "dsel_xbar"
lef = "build/flow/dsel_xbar/results/asap7/dsel_xbar/spare/dsel_xbar.lef"
gds = "build/flow/dsel_xbar/results/asap7/dsel_xbar/spare/6_final.gds"
report = "build/signoff/dsel_xbar_spare/report.json"
lib = { slow = "build/flow/dsel_xbar/results/asap7/dsel_xbar/spare/dsel_xbar_slow.lib", typical = "build/flow/dsel_xbar/results/asap7/dsel_xbar/spare/dsel_xbar_typical.lib", fast = "build/flow/dsel_xbar/results/asap7/dsel_xbar/spare/dsel_xbar_fast.lib" }

# LANES
[[macro]]
name = "dsel_lane"
lef = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/dsel_lane.lef"
gds = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/6_final.gds"
report = "build/signoff/dsel_lane_spare/report.json"
lib = { slow = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/dsel_lane_slow.lib", typical = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/dsel_lane_typical.lib", fast = "build/flow/dsel_lane/results/asap7/dsel_lane/spare/dsel_lane_fast.lib" }

# ECO GOALS
# No cell is added, removed, moved or resized: the new gates are spares that the 1.2 layout holds.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that gained or lost a pin: the three taps, the two nets that left the AO32, the
# group's tie net and the three new nets.
[[goal]]
figure = "nets_rerouted"
max = 9

[[goal]]
figure = "die_area_um2"
min = 86365.43
max = 86365.45
