include = ["signoff/dsel_xbar.limits.toml", "signoff/dsel_xbar_common.toml"]
name = "dsel_xbar_b"

[files]
synth = "build/synth/dsel_xbar/synth.v"
def = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/6_final.def"
gds = "build/flow/dsel_xbar/results/asap7/dsel_xbar/revision_b/6_final.gds"

# REVISION B
# The same netlist in an outline narrowed from the east by the defect-record writer's strip. The
# ports and the order of the pins on every edge are revision A's.
[frozen]
start = "build/flow/dsel_xbar/results/asap7/dsel_xbar/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "revision B moves only the east edge, and its pins with it in order"

# The crossbar at 57% utilization, within two points, at revision A's placed area of 7,829 um2.
[[goal]]
figure = "die_area_um2"
min = 13270
max = 14235
