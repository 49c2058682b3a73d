{
 "top": "dsel_lane",
 "files": [
  "build/eco/src/rtl/dsel_pkg.sv",
  "build/eco/src/rtl/dsel_clock_gate.sv",
  "build/eco/src/rtl/dsel_sync.sv",
  "build/eco/src/rtl/dsel_ram_128x64.sv",
  "build/eco/src/rtl/dsel_ram_32x46.sv",
  "build/eco/src/rtl/dsel_lane.sv",
  "build/eco/src/rtl/dsel_lane_absolute.sv",
  "build/eco/src/rtl/dsel_lane_array.sv",
  "build/eco/src/rtl/dsel_lane_d2d.sv",
  "build/eco/src/rtl/dsel_lane_reference.sv",
  "build/eco/src/rtl/dsel_lane_registers.sv",
  "build/eco/src/rtl/dsel_lane_score.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tarifa_dsel_tb",
  "files": [
   "build/eco/src/rtl/dsel_ram_2048x39.sv",
   "build/eco/src/rtl/dsel_xbar.sv",
   "build/eco/src/rtl/dsel_xbar_choice.sv",
   "build/eco/src/rtl/dsel_xbar_config.sv",
   "build/eco/src/rtl/dsel_xbar_retime.sv",
   "build/eco/src/rtl/dsel_xbar_side.sv",
   "build/eco/src/rtl/dsel_xbar_slot.sv",
   "build/eco/src/rtl/dsel_top_bus.sv",
   "build/eco/src/rtl/dsel_top_bus_repeater.sv",
   "build/eco/src/rtl/dsel_top_core_port.sv",
   "build/eco/src/rtl/dsel_top_host_port.sv",
   "build/eco/src/rtl/dsel_top_map.sv",
   "build/eco/src/rtl/dsel_top_reset.sv",
   "build/eco/src/rtl/dsel_top_rows.sv",
   "build/eco/src/rtl/dsel_top_secded.sv",
   "build/eco/src/rtl/dsel_top_south.sv",
   "build/eco/src/rtl/dsel_top_west.sv",
   "build/eco/src/rtl/tarifa_dsel.sv",
   "build/eco/src/model/dsel_model.sv",
   "build/eco/src/tb/dsel_tb_pkg.sv",
   "build/eco/src/tb/tarifa_dsel_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "instance": "dut.u_lane0",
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
   "+test=random +then=rounding +seed=12 +verilator+error+limit+100"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/dsel_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dsel_lane/config.mk",
  "sdc": [
   "constraints/dsel_lane.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Fixed Point Operations in VHDL, Tutorial Series Part 3"
  ]
 }
}