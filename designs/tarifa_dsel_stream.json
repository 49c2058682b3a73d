{
 "top": "tarifa_dsel",
 "files": [
  "build/stream/src/rtl/dsel_pkg.sv",
  "build/stream/src/rtl/dsel_clock_gate.sv",
  "build/stream/src/rtl/dsel_sync.sv",
  "build/stream/src/rtl/dsel_ram_128x64.sv",
  "build/stream/src/rtl/dsel_ram_32x46.sv",
  "build/stream/src/rtl/dsel_ram_2048x39.sv",
  "build/stream/src/rtl/dsel_lane.sv",
  "build/stream/src/rtl/dsel_lane_absolute.sv",
  "build/stream/src/rtl/dsel_lane_array.sv",
  "build/stream/src/rtl/dsel_lane_d2d.sv",
  "build/stream/src/rtl/dsel_lane_reference.sv",
  "build/stream/src/rtl/dsel_lane_registers.sv",
  "build/stream/src/rtl/dsel_lane_score.sv",
  "build/stream/src/rtl/dsel_xbar.sv",
  "build/stream/src/rtl/dsel_xbar_choice.sv",
  "build/stream/src/rtl/dsel_xbar_config.sv",
  "build/stream/src/rtl/dsel_xbar_retime.sv",
  "build/stream/src/rtl/dsel_xbar_side.sv",
  "build/stream/src/rtl/dsel_xbar_slot.sv",
  "build/stream/src/rtl/dsel_top_bus.sv",
  "build/stream/src/rtl/dsel_top_bus_repeater.sv",
  "build/stream/src/rtl/dsel_top_core_port.sv",
  "build/stream/src/rtl/dsel_top_host_port.sv",
  "build/stream/src/rtl/dsel_top_map.sv",
  "build/stream/src/rtl/dsel_top_reset.sv",
  "build/stream/src/rtl/dsel_top_rows.sv",
  "build/stream/src/rtl/dsel_top_secded.sv",
  "build/stream/src/rtl/dsel_top_south.sv",
  "build/stream/src/rtl/dsel_top_west.sv",
  "build/stream/src/rtl/tarifa_dsel.sv"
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
   "build/stream/src/model/dsel_model.sv",
   "build/stream/src/tb/dsel_tb_pkg.sv",
   "build/stream/src/tb/tarifa_dsel_tb.sv"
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
   "+test=gap +then=marker_line +seed=7 +verilator+error+limit+100",
   "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +verilator+error+limit+100",
   "+test=ecc +seed=9 +verilator+error+limit+100",
   "+test=registers +seed=10 +verilator+error+limit+100",
   "+test=long +seed=11 +verilator+error+limit+100",
   "+test=random +then=rounding +seed=12 +verilator+error+limit+100"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/stream/src/model/dsel_model.sv",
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