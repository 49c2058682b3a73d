# The port budgets follow the tree only once it exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
write_def $::env(RESULTS_DIR)/4_cts.def
