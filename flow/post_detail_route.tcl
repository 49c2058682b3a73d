# THRESHOLD SWAP ON THE ROUTED LAYOUT
# A cell keeps its footprint and pins across threshold voltages, so a swap needs no new wire.
# Paths that met at global route and miss on the routed wires get faster cells here, timed on
# the extracted wires. The top's last setup miss at sign-off (3.0 ps) was such a path.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
set_propagated_clock [all_clocks]

global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ROUTED_SETUP_MARGIN)

# HOLD ON THE ROUTED LAYOUT
# Hold repair after the tree stops at a share of the instance count. At the top, where every
# pixel and reference input needs hold buffers before its register, it stopped with 21 endpoints
# left, and revision B's pix_valid register missed hold by 21.8 ps once routed. The last misses
# get buffers here.
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)

# Faster cells can break hold, and the repair then adds hold buffers, which need wires.
detailed_placement
global_route -end_incremental
if {![design_is_routed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
