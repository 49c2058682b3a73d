source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup slack is read at the slow corner, which binds every setup path.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report

# The scan enable is free in the flow, so its tree can hide the worst functional paths.
set starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
    lappend starts $port
  }
}
report_checks -path_delay max -corner slow -from $starts -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report
