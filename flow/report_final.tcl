# The final report reads one SPEF for all corners. Each corner gets it again on its own, which
# brings hold at the fast corner to sign-off's figure.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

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
