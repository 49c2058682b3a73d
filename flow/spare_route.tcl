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
# that sits under it, the spare is moved by a few sites or rows within its group, every other cell
# locked, and the tie nets are routed again. A violation of a tie wire moves the spare of that net
# nearest to it. The sites given up are blocked until the tie nets route clean.
set offsets {{0 2} {0 -2} {6 0} {-6 0} {0 4} {0 -4} {12 2} {-12 -2} {12 -2} {-12 2} {20 0} {-20 0} {0 6} {0 -6}}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tries [dict create]
set failed_sites {}
set report $::env(REPORTS_DIR)/6_spare_route_drc.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SPARE_TOP_LAYER)

proc nearest_spare {net_name x y} {
  set best ""
  set best_distance 1e30
  foreach iterm [[$::block findNet $net_name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best [[$iterm getInst] getName]
      set best_distance $distance
    }
  }
  return $best
}

for {set attempt 0} {1} {incr attempt} {
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report \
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
          }
        }
      }
      if {$mover eq ""} {
        utl::error FLW 990 "$type between start shapes alone ($sources at $x0 $y0)"
      }
      dict set movers $mover 1
    }
    utl::info FLW 991 "attempt $attempt: [expr {[llength $violations] / 7}] violations, [dict size $movers] spares to move"
  }
  if {$attempt >= 40} {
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
    if {$try > [llength $offsets]} {
      utl::error FLW 992 "$name finds no clean place after [llength $offsets] moves"
    }
    lassign [lindex $offsets [expr {$try - 1}]] dx dy
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    lappend failed_sites [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx * $site_width}] [expr {$y + $dy * $row_height}]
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
