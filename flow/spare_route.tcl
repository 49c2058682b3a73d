source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_spare_placed.odb 6_spare_start.sdc
source [file join [file dirname [info script]] floorplan_util.tcl]
set block [ord::get_db_block]

# SCRATCH SESSION
# The router, run on the whole block, moves neighbouring wires and clock trunks whatever they are
# marked, and stalls on FIXED wires. Here every start net becomes a special net that keeps its
# wires and vias as shapes of its own, so the router sees them as fixed metal and routes the tie
# nets alone. Only the spares' places and the tie nets' wiring are taken from this session
# (flow/spare_splice.py).
set held 0
set shapes 0
set tie_nets 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    incr tie_nets
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 985 "$held start nets held as special nets with $shapes shapes, $tie_nets tie nets to route"

# BLOCKED SPARES
# Where a start wire covers every way into a spare's input, or crosses the M2 of a flop or XOR
# that sits under it, the spare is moved to another place about its group's target, every other
# cell locked, and the tie nets are routed again. A violation of a tie wire moves the spare of
# that net whose pin lies nearest to it. The sites given up are blocked until the tie nets route
# clean, as are the port registers' rows at the top. Moves from a spare's last place walked some
# spares 30 um from their groups. Against fixed start wires, a violation that ten iterations leave
# stays to the last, so the route stops there.
set offsets {
  {-5 -2} {5 2} {-5 2} {5 -2} {0 -3} {0 3} {-8 0} {8 0} {-3 -1} {3 1} {-3 1} {3 -1}
  {-10 -2} {10 2} {-10 2} {10 -2} {0 -5} {0 5} {-12 0} {12 0}
}
set group_targets [dict create]
set stream [open $::env(RESULTS_DIR)/6_spare_groups.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line prefix tx ty
  dict set group_targets $prefix [list $tx $ty]
}
close $stream
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tries [dict create]
set stuck [dict create]
set failed_sites {}
set stream [open $::env(RESULTS_DIR)/6_spare_keepouts.txt]
foreach box [split [string trim [read $stream]] "\n"] {
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    lappend failed_sites [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
}
close $stream
set report $::env(REPORTS_DIR)/6_spare_route_drc.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SPARE_TOP_LAYER)

# The spare whose pin lies nearest a tie wire's violation, since the router leaves one only where
# a pin has no other way in. One moved four times gives way to the next nearest.
proc nearest_spare {net_name x y} {
  set ranked {}
  foreach iterm [[$::block findNet $net_name] getITerms] {
    set box [$iterm getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    lappend ranked [list [expr {hypot($dx, $dy)}] [[$iterm getInst] getName]]
  }
  set ranked [lsort -real -index 0 $ranked]
  foreach entry $ranked {
    set name [lindex $entry 1]
    if {![dict exists $::tries $name] || [dict get $::tries $name] < 4} {
      return $name
    }
  }
  return [lindex $ranked 0 1]
}

for {set attempt 0} {1} {incr attempt} {
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 10 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(SPARE_TOP_LAYER) -verbose 1} message]
  set output [utl::teeStringEnd]
  set movers [dict create]
  if {$failed} {
    foreach {-> name} [regexp -all -inline {No access point for (spare_[^/\s]+)/} $output] {
      dict set movers $name 1
    }
    if {[dict size $movers] == 0} {
      utl::error FLW 986 "tie nets not routed: $message"
    }
  } else {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set violations [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {[llength $violations] == 0} {
      break
    }
    set stuck_nets [dict create]
    foreach {-> type sources x0 y0 x1 y1} $violations {
      set mover ""
      foreach source $sources {
        if {[regexp {^inst:(spare_\S+)} $source -> name]} {
          set mover $name
        }
      }
      if {$mover eq ""} {
        foreach source $sources {
          if {[regexp {^net:(spare_\S+)} $source -> name]} {
            set mover [nearest_spare $name [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]]]
            dict set stuck_nets $name 1
          }
        }
      }
      if {$mover eq ""} {
        utl::error FLW 990 "$type between start shapes alone ($sources at $x0 $y0)"
      }
      dict set movers $mover 1
    }
    # A tie net that keeps a violation for six attempts has its whole group but the flops and XOR
    # shuffled about the group's target.
    foreach name [dict keys $stuck_nets] {
      dict incr stuck $name
      if {[dict get $stuck $name] % 6 == 0} {
        foreach iterm [[$block findNet $name] getITerms] {
          set member [[$iterm getInst] getName]
          if {![string match *_dff* $member] && ![string match *_xor* $member]} {
            dict set movers $member 1
          }
        }
      }
    }
    utl::info FLW 991 "attempt $attempt: [expr {[llength $violations] / 7}] violations, [dict size $movers] spares to move"
  }
  if {$attempt >= 80} {
    utl::error FLW 987 "tie nets not routed clean after $attempt attempts"
  }

  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
    }
  }
  foreach name [dict keys $movers] {
    set inst [$block findInst $name]
    dict incr tries $name
    set try [dict get $tries $name]
    lassign [lindex $offsets [expr {($try - 1) % [llength $offsets]}]] dx dy
    lassign [dict get $group_targets [string range $name 0 8]] tx ty
    set box [$inst getBBox]
    lappend failed_sites [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus PLACED
    $inst setLocation [dbu [snap [expr {$tx + $dx}] [microns $site_width]]] [dbu [snap [expr {$ty + $dy * [microns $row_height]}] [microns $row_height]]]
  }
  detailed_placement
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "LOCKED" && [string match spare_* [$other getName]]} {
      $other setPlacementStatus PLACED
    }
  }
  foreach name [dict keys $movers] {
    set inst [$block findInst $name]
    utl::info FLW 988 "$name moved to [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]"
  }
}
foreach blockage $failed_sites {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 989 "tie nets routed clean after $attempt attempts, [dict size $tries] spares moved"

write_def $::env(RESULTS_DIR)/6_spare_scratch.def
