include = ["signoff/dsel_lane.limits.toml", "signoff/dsel_lane_common.toml"]
name = "dsel_lane_eco"
design = "designs/dsel_lane_eco.json"

# RELEASE 1.1
# The rounded scores, as a functional ECO on the routed lane of release 1.0.
[files]
synth = "build/synth/dsel_lane_eco/synth.v"
def = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/6_final.def"
gds = "build/flow/dsel_lane/results/asap7/dsel_lane/eco/6_final.gds"
