source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_spare_start.odb 6_spare_start.sdc
source [file join [file dirname [info script]] floorplan_util.tcl]
set block [ord::get_db_block]

# START CELLS
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 970 "the start layout holds a spare cell already ([$inst getName])"
  }
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}

proc lock_start_cells {} {
  foreach name [dict keys $::start_cells] {
    set inst [$::block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  foreach {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {[lindex $start 0] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc moved_start_cells {step} {
  set moved {}
  foreach {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [lrange $start 1 2]} {
      lappend moved $name
    }
  }
  utl::info FLW 971 "$step: [llength $moved] start cells moved or removed [lrange $moved 0 9]"
  return [llength $moved]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# LOGIC CELLS
set logic {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    lappend logic [centre $inst]
  }
}
utl::info FLW 972 "[llength $logic] logic cells"

# PORT REGISTER ROWS
# The registers behind the west and south inputs and ahead of the east outputs carry the least
# margin at the top, so no group goes into their rows within SPARE_PORT_KEEPOUT um of them.
set keepouts {}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {[info exists ::env(SPARE_PORT_REGISTER_PORTS)] && $::env(SPARE_PORT_REGISTER_PORTS) ne ""} {
  set port_registers [dict create]
  foreach pattern $::env(SPARE_PORT_REGISTER_PORTS) {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set pins [all_fanout -from $port -flat -endpoints_only]
      } else {
        set pins [all_fanin -to $port -flat -startpoints_only]
      }
      foreach pin $pins {
        if {[get_property $pin object_type] ne "pin"} {
          continue
        }
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
          dict set port_registers [$inst getName] $inst
        }
      }
    }
  }
  set reach_x $::env(SPARE_PORT_KEEPOUT)
  foreach inst [dict values $port_registers] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $reach_x}] [expr {[microns [$box yMin]] - $row_height}] \
      [expr {[microns [$box xMax]] + $reach_x}] [expr {[microns [$box yMax]] + $row_height}]]
  }
  utl::info FLW 973 "[dict size $port_registers] port registers keep spares out of their rows"
}

proc in_keepout {x y margin} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# The logic cell nearest the centroid of a set, outside the keep-outs, so that a group lands
# among the cells it serves and never on a macro between two channels.
proc medoid {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $cells]}]
  set mean_y [expr {$sum_y / [llength $cells]}]
  set best ""
  set best_distance 1e30
  foreach cell $cells {
    lassign $cell x y
    set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
    if {$distance < $best_distance && ![in_keepout $x $y $::env(SPARE_GROUP_RADIUS)]} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# GROUP GRID
# One group at the middle of the logic of each tile, then one more wherever a logic cell is
# still further than the reach less a margin for legalization.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign $::env(SPARE_TILE) tile_x tile_y
set columns [expr {int(ceil(($die_x1 - $die_x0) / $tile_x - 1e-6))}]
set rows [expr {int(ceil(($die_y1 - $die_y0) / $tile_y - 1e-6))}]
set tiles [dict create]
foreach cell $logic {
  lassign $cell x y
  set column [expr {min($columns - 1, int(($x - $die_x0) / $tile_x))}]
  set row [expr {min($rows - 1, int(($y - $die_y0) / $tile_y))}]
  dict lappend tiles [list $row $column] $cell
}
set targets {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $tiles]]] {
  set cells [dict get $tiles $key]
  if {[llength $cells] >= $::env(SPARE_TILE_MIN_CELLS)} {
    set target [medoid $cells]
    if {$target ne ""} {
      lappend targets $target
    }
  }
}
utl::info FLW 974 "$columns x $rows tiles, [llength $targets] groups on the grid"

set aim [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]
set nearest {}
foreach cell $logic {
  lassign $cell x y
  set best 1e30
  foreach target $targets {
    lassign $target tx ty
    set best [expr {min($best, hypot($x - $tx, $y - $ty))}]
  }
  lappend nearest $best
}
for {set added 0} {$added < 100} {incr added} {
  set worst -1
  set worst_distance 0
  set index 0
  foreach distance $nearest {
    if {$distance > $worst_distance} {
      set worst $index
      set worst_distance $distance
    }
    incr index
  }
  if {$worst_distance <= $aim} {
    break
  }
  lassign [lindex $logic $worst] wx wy
  set cluster {}
  foreach cell $logic distance $nearest {
    lassign $cell x y
    if {$distance > $aim && hypot($x - $wx, $y - $wy) <= $aim} {
      lappend cluster $cell
    }
  }
  set target [medoid $cluster]
  if {$target eq ""} {
    utl::error FLW 975 "no place for a group near ($wx, $wy) outside the port registers' rows"
  }
  lappend targets $target
  lassign $target tx ty
  set updated {}
  foreach cell $logic distance $nearest {
    lassign $cell x y
    lappend updated [expr {min($distance, hypot($x - $tx, $y - $ty))}]
  }
  set nearest $updated
}
utl::info FLW 976 "$added groups added for reach, [llength $targets] in all, worst distance to a target [format %.1f $worst_distance] um"

# GROUPS
# Every input of a group, the flops' clock, scan and data pins among them, sits on the group's
# tie-low net. The gates are LVT but for one NAND2 and one inverter in SLVT, and the flops are the
# scan flop and threshold that most of the design's registers use.
set group_cells {
  {tielo TIELOx1_ASAP7_75t_L 0} {nand NAND2x1_ASAP7_75t_L 0} {nand NAND2x1_ASAP7_75t_L 0}
  {nand NAND2x1_ASAP7_75t_L 0} {nand NAND2x1_ASAP7_75t_SL 0} {nor NOR2x1_ASAP7_75t_L 0}
  {nor NOR2x1_ASAP7_75t_L 0} {nor NOR2x1_ASAP7_75t_L 0} {nor NOR2x1_ASAP7_75t_L 0}
  {inv INVx2_ASAP7_75t_L 0} {inv INVx2_ASAP7_75t_SL 0}
  {buf BUFx4_ASAP7_75t_L 1} {buf BUFx4_ASAP7_75t_L 1} {aoi AOI22x1_ASAP7_75t_L 1}
  {aoi AOI22x1_ASAP7_75t_L 1} {oai OAI22x1_ASAP7_75t_L 1} {oai OAI22x1_ASAP7_75t_L 1}
  {xor XOR2x1_ASAP7_75t_L 1}
  {dff SDFHx1_ASAP7_75t_R 2} {dff SDFHx1_ASAP7_75t_R 2}
}
set db [ord::get_db]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
remove_fillers
set groups {}
set group 0
foreach target [lsort -real -index 1 [lsort -real -index 0 $targets]] {
  lassign $target tx ty
  set prefix [format spare_g%02d $group]
  set tie [odb::dbNet_create $block ${prefix}_tie]
  $tie setSigType SIGNAL
  set counts [dict create]
  set row_x [dict create 0 0.0 1 0.0 2 0.0]
  set insts {}
  foreach entry $group_cells {
    lassign $entry kind master_name row
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 977 "no master $master_name"
    }
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${prefix}_$kind[expr {[dict get $counts $kind] - 1}]]
    set x [dict get $row_x $row]
    dict set row_x $row [expr {$x + [microns [$master getWidth]]}]
    lappend insts [list $inst $row $x]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT" || $kind eq "tielo"} {
        $iterm connect $tie
      }
    }
  }
  set width [tcl::mathfunc::max {*}[dict values $row_x]]
  foreach entry $insts {
    lassign $entry inst row x
    set x [snap [expr {$tx - $width / 2 + $x}] $site_width]
    set y [snap [expr {$ty + ($row - 1) * $row_height}] $row_height]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
  lappend groups [list $prefix $tx $ty]
  incr group
}
utl::info FLW 978 "$group groups of [llength $group_cells] cells, [expr {$group * [llength $group_cells]}] spare cells"

# PLACEMENT
# Every start cell is locked, so the groups take only the sites that fill held.
lock_start_cells
detailed_placement
unlock_start_cells
if {[moved_start_cells "placement of the groups"] > 0} {
  utl::error FLW 979 "start cells moved"
}

# Each group is checked against the keep-outs and for its spread once legalized.
set worst_spread 0
foreach entry $groups {
  lassign $entry prefix tx ty
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    if {[in_keepout $x $y 0]} {
      utl::error FLW 980 "[$inst getName] lies in a port register's row"
    }
    set worst_spread [expr {max($worst_spread, hypot($x - $tx, $y - $ty))}]
  }
}
utl::info FLW 981 "spare cells lie at most [format %.1f $worst_spread] um from their group's target"

global_connect

set file [open $::env(RESULTS_DIR)/6_spare_groups.txt w]
foreach entry $groups {
  puts $file [format "%s %.3f %.3f" {*}$entry]
}
close $file
write_db $::env(RESULTS_DIR)/6_spare_placed.odb
write_def $::env(RESULTS_DIR)/6_spare_placed.def
