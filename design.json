{
 "top": "tarifa_dsel",
 "files": [
  "rtl/dsel_pkg.sv",
  "rtl/dsel_clock_gate.sv",
  "rtl/dsel_sync.sv",
  "rtl/dsel_ram_128x64.sv",
  "rtl/dsel_ram_32x46.sv",
  "rtl/dsel_ram_2048x39.sv",
  "rtl/dsel_lane.sv",
  "rtl/dsel_lane_absolute.sv",
  "rtl/dsel_lane_array.sv",
  "rtl/dsel_lane_d2d.sv",
  "rtl/dsel_lane_reference.sv",
  "rtl/dsel_lane_registers.sv",
  "rtl/dsel_lane_score.sv",
  "rtl/dsel_xbar.sv",
  "rtl/dsel_xbar_choice.sv",
  "rtl/dsel_xbar_config.sv",
  "rtl/dsel_xbar_retime.sv",
  "rtl/dsel_xbar_side.sv",
  "rtl/dsel_xbar_slot.sv",
  "rtl/dsel_top_bus.sv",
  "rtl/dsel_top_bus_repeater.sv",
  "rtl/dsel_top_core_port.sv",
  "rtl/dsel_top_host_port.sv",
  "rtl/dsel_top_map.sv",
  "rtl/dsel_top_reset.sv",
  "rtl/dsel_top_rows.sv",
  "rtl/dsel_top_secded.sv",
  "rtl/dsel_top_south.sv",
  "rtl/dsel_top_west.sv",
  "rtl/tarifa_dsel.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "host_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "host_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tarifa_dsel_tb",
  "files": [
   "model/dsel_model.sv",
   "tb/dsel_tb_pkg.sv",
   "tb/tarifa_dsel_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload +seed=1 +verilator+error+limit+100",
   "+test=boundary +seed=2 +verilator+error+limit+100",
   "+test=short +seed=3 +verilator+error+limit+100",
   "+test=core_reset +seed=4 +verilator+error+limit+100",
   "+test=reset_transfer +seed=5 +verilator+error+limit+100",
   "+test=regions +seed=6 +verilator+error+limit+100",
   "+test=gap +seed=7 +verilator+error+limit+100",
   "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +verilator+error+limit+100",
   "+test=ecc +seed=9 +verilator+error+limit+100",
   "+test=registers +seed=10 +verilator+error+limit+100",
   "+test=long +seed=11 +verilator+error+limit+100",
   "+test=random +seed=12 +verilator+error+limit+100"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/dsel_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_32x46",
  "fakeram7_2048x39",
  "dsel_lane",
  "dsel_xbar"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tarifa_dsel/config.mk",
  "sdc": [
   "constraints/tarifa_dsel.sdc"
  ]
 },
 "goal": {
  "figure": "bench_gpixel_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Fixed Point Operations in VHDL, Tutorial Series Part 3"
  ]
 }
}