estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement
write_def $::env(RESULTS_DIR)/3_place.def
