patience = 4

[[mode]]
name = "func"
sdc = ["constraints/dsel_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsel_lane.sdc"]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# BUDGETS
# Top registers drive the inputs; a lane-to-crossbar path gives the lane 40% of the cycle.
[[timing.port]]
name = "pix_*"
input_pct = [0, 25]

[[timing.port]]
name = "ref_valid"
input_pct = [0, 25]

[[timing.port]]
name = "ref_line"
input_pct = [0, 25]

[[timing.port]]
name = "ref_data*"
input_pct = [0, 25]

[[timing.port]]
name = "cb_rdata*"
output_pct = [0, 50]

[[timing.port]]
name = "cb_*"
input_pct = [0, 25]

[[timing.port]]
name = "rst_n"
input_pct = [0, 25]

[[timing.port]]
name = "res_*"
output_pct = [0, 60]

[[timing.port]]
name = "ref_credit"
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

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

# UNUSED PORT BITS
# Registers are 32 bits wide and bits not listed read as 0 (interface, Registers). The lane's
# widest field, the gain, ends at bit 15.
[[allow]]
what = "unread_input"
names = ["cb_wdata[16]", "cb_wdata[17]", "cb_wdata[18]", "cb_wdata[19]", "cb_wdata[20]", "cb_wdata[21]", "cb_wdata[22]", "cb_wdata[23]", "cb_wdata[24]", "cb_wdata[25]", "cb_wdata[26]", "cb_wdata[27]", "cb_wdata[28]", "cb_wdata[29]", "cb_wdata[30]", "cb_wdata[31]"]
reason = "the lane's registers hold bits 15 to 0; the others read as 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan chains and clock gates take scan_en alone; test_mode stands in the port list of every level"
