include = "signoff/tarifa_dsel.limits.toml"
name = "tarifa_dsel"
design = "design.json"
patience = 4

[vars]
rev = "A"

[files]
synth = "build/synth/tarifa_dsel/synth.v"
def = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/base/6_final.def"
gds = "build/flow/tarifa_dsel/results/asap7/tarifa_dsel/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarifa_dsel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarifa_dsel.sdc"]

# DRIVERS, LOADS AND BUDGETS NOT IN THE SPECIFICATION'S LIMITS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "test_mode"
input_pct = [0, 25]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# HARDENED PARTITIONS
[[macro]]
name = "dsel_lane"
lef = "build/flow/dsel_lane/results/asap7/dsel_lane/base/dsel_lane.lef"

[[macro]]
name = "dsel_xbar"
lef = "build/flow/dsel_xbar/results/asap7/dsel_xbar/base/dsel_xbar.lef"
