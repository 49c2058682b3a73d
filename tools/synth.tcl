set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The first library sets the time unit, so the macros' views, in ns, come last.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# SOURCES
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# REGISTERS
# Every register of the text keeps its cell and its polarity, so that sign-off and the
# equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}
set_thread_count 4

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so the estimated tree must not
# shift them.
set_clock_latency 0 [all_clocks]

# An always-enabled clock gate would otherwise be dissolved.
set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
# Paths between registers get 5% more than sign-off's derate, for the wires and repair that the
# estimate of the layout does not see. -provable keeps the reset of registers that take host_clk
# inputs, which synthesis otherwise drops and the equivalence check then refuses.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -provable -stages $out/stages

# RESULTS
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# CELL COUNTS
set counts [dict create cells 0 flops 0 clock_gates 0 macros 0 slvt 0]
set areas [dict create cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$area eq ""} {
    set area 0.0
  }
  if {[get_property $cell is_macro] || [string match fake* $master]} {
    dict incr counts macros
    dict set areas macro_area [expr {[dict get $areas macro_area] + $area}]
    continue
  }
  dict incr counts cells
  dict set areas cell_area [expr {[dict get $areas cell_area] + $area}]
  if {[string match DFF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
}
set report [open $out/counts.txt w]
dict for {name value} $counts {
  puts $report [format "%-16s %d" $name $value]
}
dict for {name value} $areas {
  puts $report [format "%-16s %.1f" $name $value]
}
puts $report [format "%-16s %.1f" slvt_percent [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]

# The estimate counts the buffers that layout adds on wide nets, which report_checks leaves out.
set estimate [open $out/estimate.txt]
set slacks [regexp -all -inline -- {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set worst 1e30
foreach {match slack} $slacks {
  set worst [expr {min($worst, $slack)}]
}
puts $report [format "%-16s %.1f" estimated_slack $worst]
close $report
