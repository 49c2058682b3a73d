include = ["signoff/dsel_lane.limits.toml", "signoff/dsel_lane_common.toml"]
name = "dsel_lane"
design = "designs/dsel_lane.json"

[files]
synth = "build/synth/dsel_lane/synth.v"
def = "build/flow/dsel_lane/results/asap7/dsel_lane/base/6_final.def"
gds = "build/flow/dsel_lane/results/asap7/dsel_lane/base/6_final.gds"
