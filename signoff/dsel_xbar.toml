include = ["signoff/dsel_xbar.limits.toml", "signoff/dsel_xbar_common.toml"]
name = "dsel_xbar"

[files]
synth = "build/synth/dsel_xbar/synth.v"
def = "build/flow/dsel_xbar/results/asap7/dsel_xbar/base/6_final.def"
gds = "build/flow/dsel_xbar/results/asap7/dsel_xbar/base/6_final.gds"
