patience = 4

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

# CLOCK DOMAIN CROSSINGS
# The register port (specification, Clocks and Resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.request", "u_core_port.performed"]
reason = "cfg_req crosses to clk and the acknowledge back to host_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
to = ["u_core_port.command_write", "u_core_port.command_address", "u_core_port.command_data"]
reason = "the host holds them while cfg_req is high; clk takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bus.read_data"]
to = ["u_host_port.cfg_rdata"]
reason = "host_clk takes the read data when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first_stage"]
reason = "the core reset enters a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_reset.u_host_sync.first_stage", "u_reset.u_handshake_sync.first_stage"]
reason = "the host reset enters two-flop synchronizers in host_clk and clk"

[[crossing]]
scheme = "static"
from = ["u_xbar.cb_rdata"]
to = ["u_xbar_bus.read_data"]
reason = "bits 31 to 5 of the crossbar's read data are constant 0, so its timing view gives them no clock"
