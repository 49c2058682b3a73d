source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set bin_size [expr {4 * [$block getDbUnitsPerMicron]}]

# START CELLS
# Every cell of the routed layout keeps its place, and is locked while the new cells are
# legalized. Those that the new cones leave without a load are removed, and their sites kept,
# binned by 4 um, as places for the new cells.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

proc lock_start_cells {} {
  foreach name [dict keys $::start_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  foreach {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [lindex $start 0] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Every step that places reports a start cell that it moved.
proc moved_start_cells {step} {
  set moved {}
  foreach {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $start status x y
    if {[$inst getLocation] ne [list $x $y]} {
      lappend moved "$name ($status, [$inst getPlacementStatus])"
    }
  }
  utl::info FLW 956 "$step: [llength $moved] start cells moved [lrange $moved 0 9]"
  return [llength $moved]
}

remove_fillers
global_route -start_incremental

# NEW CONES
# The target netlist is the routed layout's own with the changed registers' fan-in cones taken
# from the patched synthesis (flow/eco_cones.py). The netlist step changes the layout until every
# register, block and port gets the target's signal. It keeps the cells whose nets it proves equal
# to the target's, removes the gates left without a load, and leaves the detailed wires of every
# net whose pins change removed.
source $::env(ECO_NETLIST_TCL)
moved_start_cells "netlist"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells $inst
  }
}
set removed_cells {}
set free_sites [dict create]
foreach {name start} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells $name
    lassign $start status x y
    dict lappend free_sites "[expr {$x / $bin_size}] [expr {$y / $bin_size}]" [list $x $y]
  }
}
set new_nets [dict create]
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    dict set new_nets [$net getName] 1
  }
}
utl::info FLW 953 "[llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $new_nets] nets added"
set file [open $::env(RESULTS_DIR)/6_eco_removed.txt w]
puts $file [join [lsort $removed_cells] "\n"]
close $file

# PLACEMENT OF THE NEW CELLS
# A new cell starts at the mean of the placed cells on its nets, found over a few passes so that
# a chain of new cells follows its ends, and the legalizer then moves it to a free site nearby.
set placed [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {![dict exists $start_cells [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} {
          continue
        }
        lassign [$neighbour getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 954 "[$inst getName] has no placed neighbour"
  }
}

# Each new cell then takes the nearest site that a removed cell left, searched in growing rings
# of bins, so that the cones fill the room of the old ones. Cells beyond their number stay at
# their mean.
set ring_limit 6
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set bin_x [expr {$x / $bin_size}]
  set bin_y [expr {$y / $bin_size}]
  set best {}
  for {set ring 0} {$ring <= $ring_limit && $best eq {}} {incr ring} {
    set best_distance {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
        if {![dict exists $free_sites $key]} {
          continue
        }
        set index 0
        foreach site [dict get $free_sites $key] {
          lassign $site site_x site_y
          set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best_distance $distance
            set best [list $key $index $site_x $site_y]
          }
          incr index
        }
      }
    }
  }
  if {$best eq {}} {
    continue
  }
  lassign $best key index site_x site_y
  set remaining [lreplace [dict get $free_sites $key] $index $index]
  if {[llength $remaining]} {
    dict set free_sites $key $remaining
  } else {
    dict unset free_sites $key
  }
  $inst setLocation $site_x $site_y
}

lock_start_cells
detailed_placement
unlock_start_cells
moved_start_cells "placement of the new cells"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1

# TIMING OF THE NEW CELLS
# Repair may size and buffer the copied cones only: every start cell and net is dont_touch, and the
# clock tree with it.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_route.spef
read_spef $::env(RESULTS_DIR)/6_eco_route.spef
set_propagated_clock [all_clocks]

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set start_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend start_insts [$inst getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    lappend kept_nets [$net getName]
  }
}
set_dont_touch [get_cells $start_insts]
set_dont_touch [get_nets $kept_nets]
report_worst_slack -max
report_worst_slack -min

# Repair makes room for a larger cell by moving its neighbours, start cells too, unless they are
# locked (seven moved by a site in the first ECO run).
global_route -start_incremental
lock_start_cells
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN)
detailed_placement
unlock_start_cells
moved_start_cells "placement after repair"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_repair_drc.rpt -verbose 1

# FILL AND SAVE
filler_placement $::env(FILL_CELLS)
global_connect
if {[moved_start_cells "fill"] > 0} {
  utl::error FLW 957 "start cells moved"
}
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
