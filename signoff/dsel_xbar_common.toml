design = "designs/dsel_xbar.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/dsel_xbar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsel_xbar.sdc"]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# BUDGETS
# A lane-to-crossbar path gives the crossbar 40% of the cycle; top registers drive the register bus.
[[timing.port]]
name = "lane_*"
input_pct = [0, 60]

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
output_ns = [0.0, 0.390]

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
# Registers are 32 bits wide and bits not listed read as 0 (interface, Registers). The crossbar's
# slot map entries and detector codes fit in bits 4 to 0.
[[allow]]
what = "unread_input"
names = ["cb_wdata[5]", "cb_wdata[6]", "cb_wdata[7]", "cb_wdata[8]", "cb_wdata[9]", "cb_wdata[10]", "cb_wdata[11]", "cb_wdata[12]", "cb_wdata[13]", "cb_wdata[14]", "cb_wdata[15]", "cb_wdata[16]", "cb_wdata[17]", "cb_wdata[18]", "cb_wdata[19]", "cb_wdata[20]", "cb_wdata[21]", "cb_wdata[22]", "cb_wdata[23]", "cb_wdata[24]", "cb_wdata[25]", "cb_wdata[26]", "cb_wdata[27]", "cb_wdata[28]", "cb_wdata[29]", "cb_wdata[30]", "cb_wdata[31]"]
reason = "the crossbar's registers hold bits 4 to 0; the others read as 0 and ignore writes"

[[allow]]
what = "constant_output"
names = ["cb_rdata[5]", "cb_rdata[6]", "cb_rdata[7]", "cb_rdata[8]", "cb_rdata[9]", "cb_rdata[10]", "cb_rdata[11]", "cb_rdata[12]", "cb_rdata[13]", "cb_rdata[14]", "cb_rdata[15]", "cb_rdata[16]", "cb_rdata[17]", "cb_rdata[18]", "cb_rdata[19]", "cb_rdata[20]", "cb_rdata[21]", "cb_rdata[22]", "cb_rdata[23]", "cb_rdata[24]", "cb_rdata[25]", "cb_rdata[26]", "cb_rdata[27]", "cb_rdata[28]", "cb_rdata[29]", "cb_rdata[30]", "cb_rdata[31]"]
reason = "the crossbar's registers hold bits 4 to 0; the others read as 0 and ignore writes"

[[allow]]
what = "unread_input"
names = ["lane_valid[1]", "lane_valid[2]", "lane_valid[3]", "lane_line[1]", "lane_line[2]", "lane_line[3]", "lane_swath[1]", "lane_swath[2]", "lane_swath[3]"]
reason = "the crossbar reads the markers and validity of lane 0 only (interface, dsel_xbar)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan chains and clock gates take scan_en alone; test_mode stands in the port list of every level"
