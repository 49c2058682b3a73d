source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

# RELEASE 1.1 TIMING
# The top's 1.0 layout with the lane's ECO views. The lane keeps its abstract, so the layout
# changes only where the new views make a path miss.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
# Timed in the func mode, as the final report and sign-off time it.
set ::env(SCAN_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 960 "with the lane's ECO views: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

# REPAIR
# A miss that the lane's new views cause is repaired on the routed top, with every cell locked
# but the ones that repair adds or sizes. The 1.0 top met with the flow's margins, so only a
# negative slack is taken as the new views' doing.
if {$setup < 0 || $hold < 0} {
  set block [ord::get_db_block]
  set start_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend start_cells [$inst getName]
    }
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap,sizeup -setup_margin $::env(ROUTED_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN)
  foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 961 "after repair: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
