set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set views $::env(FLAT_VIEWS)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "FAIL flat timing: corner $corner and mode $mode, not SS or FF and func or shift"
  exit 1
}

# REVISION
# Revision B has sign-off runs of its own for the crossbar and the top, and keeps the lane's run.
set revision a
if {[info exists ::env(FLAT_REVISION)]} {
  set revision $::env(FLAT_REVISION)
}
if {$revision ni {a b}} {
  puts "FAIL flat timing: FLAT_REVISION '$revision', not a or b"
  exit 1
}
set runs [dict create dsel_lane dsel_lane dsel_xbar dsel_xbar tarifa_dsel tarifa_dsel]
if {$revision eq "b"} {
  dict set runs dsel_xbar dsel_xbar_b
  dict set runs tarifa_dsel tarifa_dsel_b
}

# RELEASE
# Release 1.1 has the lane's ECO and each revision's top timed with it, in runs of their own.
# Release 1.2 has runs of every level with its spare groups, and release 1.3 runs of each
# revision's top after its metal-only ECO.
set release 1.1
if {[info exists ::env(FLAT_RELEASE)]} {
  set release $::env(FLAT_RELEASE)
}
if {$release ni {1.0 1.1 1.2 1.3}} {
  puts "FAIL flat timing: FLAT_RELEASE '$release', not 1.0, 1.1, 1.2 or 1.3"
  exit 1
}
if {$release eq "1.1"} {
  dict set runs dsel_lane dsel_lane_eco
  dict set runs tarifa_dsel [dict get $runs tarifa_dsel]_eco
}
if {$release in {1.2 1.3}} {
  foreach level [dict keys $runs] {
    dict set runs $level [dict get $runs $level]_spare
  }
}
if {$release eq "1.3"} {
  dict set runs tarifa_dsel [string map {_spare _stream} [dict get $runs tarifa_dsel]]
}
set label "release $release revision [string toupper $revision] $corner $mode"

set inputs {}
foreach level {dsel_lane dsel_xbar tarifa_dsel} {
  foreach view [list layout/final.v parasitics/$corner.spef] {
    set path $views/[dict get $runs $level]/$view
    if {![file exists $path]} {
      puts "FAIL flat timing $label: no $path"
      exit 1
    }
    dict set inputs $level $view $path
  }
}

# LIBRARIES
# The memories have a typical view only, which both corners read.
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {SIMPLE 211120.lib.gz INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
foreach level {dsel_lane dsel_xbar tarifa_dsel} {
  read_verilog [dict get $inputs $level layout/final.v]
}
link_design tarifa_dsel

# PARASITICS
# Each file's own divider is used, since a flat layout may write '|' where its names hold '/'.
proc read_parasitics {file args} {
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# The top goes first, and each partition's side of a net that crosses its edge joins the top's
# side. Read after the partitions, the top would drop their side. Nothing may be timed between
# the two, because a top driver timed once keeps its reduced network and misses the side read later.
proc read_all_parasitics {} {
  global inputs corner
  set spef parasitics/$corner.spef
  read_parasitics [dict get $inputs tarifa_dsel $spef]
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_parasitics [dict get $inputs dsel_lane $spef] -path $lane
  }
  read_parasitics [dict get $inputs dsel_xbar $spef] -path u_xbar
}
read_all_parasitics

# CONSTRAINTS
# Before the clock tree, FLAT_CLOCKS=ideal keeps the clocks ideal, and the port budgets then count
# from the clock edge.
set ::env(SIGNOFF_MODE) $mode
set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc [file join [file dirname [info script]] .. constraints tarifa_dsel.sdc]
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# The partitions' register files have a typical view only, as their own constraints say.
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# A port load set after the parasitics is timed wrongly until they are read again.
read_all_parasitics

# ANNOTATION
# A driver without parasitics fails unless its net has no load, as the unused outputs of full
# adders and memories have.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation "\n"]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set last [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
if {$first < 0 || $last < $first || ![regexp {Found (\d+) unannotated} [lindex $lines $first] -> unannotated] ||
    ![regexp {Found (\d+) partially} [lindex $lines $last] -> partial]} {
  puts "FAIL flat timing $label: no parasitic annotation report"
  exit 1
}
set missing {}
foreach name [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
puts "flat timing $label: $unannotated drivers without parasitics, [llength $missing] of them loaded, $partial partly annotated"
if {[llength $missing] > 0 || $partial > 0} {
  puts "FAIL flat timing $label: [llength $missing] loaded nets without parasitics and $partial partly annotated,\
    first [lrange $missing 0 4]"
  exit 1
}

# SLACK
set failures 0
foreach {check side} {setup -max hold -min} {
  set worst [worst_slack $side]
  set total [total_negative_slack $side]
  # With no constrained path, the timer gives a slack near 1e30.
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e20} {
    puts "FAIL flat timing $label: no $check slack"
    incr failures
    continue
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  puts [format "%s flat timing %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $label $check $worst $total]
  if {$worst < 0} {
    incr failures
    set delay [string range $side 1 end]
    report_checks -path_delay $delay -slack_max 0 -sort_by_slack -fields {slew cap fanout} -digits 1
    report_checks -path_delay $delay -slack_max 0 -group_path_count 10 -sort_by_slack -format end -digits 1
  }
}
if {$failures > 0} {
  exit 1
}
exit 0
