# The final report reads one SPEF for all corners. Each corner gets it again on its own, which
# brings hold at the fast corner to sign-off's figure.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The report judges the func mode as sign-off does, with scan_en and test_mode held at 0. Left
# free for repair, scan_en reached the top's host_clk registers 150 ps late under the max delay
# between the clocks, a path that neither mode times.
set ::env(SCAN_PINS_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 >> $report
}
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_design_area >> $report
