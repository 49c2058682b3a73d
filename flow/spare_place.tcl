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
        set cells [get_fanout -from $port -flat -only_cells -endpoints_only]
      } else {
        set cells [get_fanin -to $port -flat -only_cells -startpoints_only]
      }
      foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
          dict set port_registers [$inst getName] $inst
        }
      }
    }
  }
  set reach_x $::env(SPARE_PORT_KEEPOUT)
  foreach inst [dict values $port_registers] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $reach_x}] [microns [$box yMin]] \
      [expr {[microns [$box xMax]] + $reach_x}] [microns [$box yMax]]]
  }
  utl::info FLW 973 "[dict size $port_registers] port registers keep spares out of their rows"
}

proc in_keepout {x y margin_x margin_y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin_x && $x < $x1 + $margin_x && $y > $y0 - $margin_y && $y < $y1 + $margin_y} {
      return 1
    }
  }
  return 0
}

# The logic cell nearest the centroid of a set, so that a group starts among the cells it serves
# and never on a macro between two channels.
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
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# FREE SITES
# Only fill holds sites that a group may take. The fill's width in each row is counted in bins of
# half a micron, with the port registers' rows left out, and each group goes where a window of
# 12 um and five rows about its target holds twice the group's width, which leaves room for the
# moves of the routing step. Placed by the logic alone, groups were spread over up to 89 um.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set bin 0.5
set free [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set row [expr {int(round(([microns [$box yMin]] - $core_y0) / $row_height))}]
  for {set index [expr {int(($x0 - $core_x0) / $bin)}]} {$index * $bin + $core_x0 < $x1} {incr index} {
    set width [expr {min($x1, $core_x0 + ($index + 1) * $bin) - max($x0, $core_x0 + $index * $bin)}]
    if {[dict exists $free $row,$index]} {
      set width [expr {$width + [dict get $free $row,$index]}]
    }
    dict set free $row,$index $width
  }
}
# In a partition, the rows within SPARE_EDGE_MARGIN of the die's edge carry the ports' wires. A
# tie net there found no way past them on M2 to M4 in 60 tries.
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set margin $::env(SPARE_EDGE_MARGIN)
foreach key [dict keys $free] {
  lassign [split $key ,] row index
  set x [expr {$core_x0 + ($index + 0.5) * $bin}]
  set y [expr {$core_y0 + ($row + 0.5) * $row_height}]
  if {$x < $die_x0 + $margin || $x > $die_x1 - $margin || $y < $die_y0 + $margin || $y > $die_y1 - $margin} {
    dict set free $key 0
  }
}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  for {set row [expr {int(floor(($y0 - $core_y0) / $row_height + 1e-6))}]} {$row * $row_height + $core_y0 < $y1 - 1e-6} {incr row} {
    for {set index [expr {int(($x0 - $core_x0) / $bin)}]} {$index * $bin + $core_x0 < $x1} {incr index} {
      dict set free $row,$index 0
    }
  }
}

proc window_free {x y} {
  set row0 [expr {int(round(($y - $::core_y0) / $::row_height - 0.5))}]
  set bin0 [expr {int(($x - 6 - $::core_x0) / $::bin)}]
  set total 0.0
  for {set row [expr {$row0 - 2}]} {$row <= $row0 + 2} {incr row} {
    for {set index $bin0} {$index < $bin0 + 24} {incr index} {
      if {[dict exists $::free $row,$index]} {
        set total [expr {$total + [dict get $::free $row,$index]}]
      }
    }
  }
  return $total
}

# The window nearest a point, within 6 um and 8 rows, that holds room for a group, else the
# roomiest one there, and that keeps a given cell within the aim.
proc group_place {x y {cover ""}} {
  set best ""
  set best_distance 1e30
  set roomiest ""
  set most -1
  for {set dy -8} {$dy <= 8} {incr dy} {
    for {set dx -6} {$dx <= 6} {incr dx} {
      set cx [expr {$x + $dx}]
      set cy [expr {$y + $dy * $::row_height}]
      if {$cover ne "" && hypot($cx - [lindex $cover 0], $cy - [lindex $cover 1]) > $::aim} {
        continue
      }
      set room [window_free $cx $cy]
      set distance [expr {hypot($dx, $dy * $::row_height)}]
      if {$room >= $::group_need && $distance < $best_distance} {
        set best [list $cx $cy]
        set best_distance $distance
      }
      if {$room > $most} {
        set roomiest [list $cx $cy]
        set most $room
      }
    }
  }
  return [expr {$best ne "" ? $best : $roomiest}]
}

# GROUP GRID
# One group at the middle of the logic of each tile, then, while a logic cell lies further than
# the reach less a margin for legalization, one more at the logic cell near the furthest one that
# brings the most such cells within reach.
set group_need [expr {2 * 9.45}]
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
    lappend targets [group_place {*}[medoid $cells]]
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
for {set added 0} {$added < 200} {incr added} {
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
  set uncovered {}
  set candidates {}
  foreach cell $logic distance $nearest {
    lassign $cell x y
    set from_worst [expr {hypot($x - $wx, $y - $wy)}]
    if {$distance > $aim && $from_worst <= 2 * $aim} {
      lappend uncovered $cell
    }
    if {$from_worst <= $aim} {
      lappend candidates $cell
    }
  }
  set step [expr {max(1, [llength $candidates] / 150)}]
  set best_count -1
  for {set index 0} {$index < [llength $candidates]} {incr index $step} {
    lassign [lindex $candidates $index] cx cy
    set count 0
    foreach cell $uncovered {
      lassign $cell x y
      if {hypot($x - $cx, $y - $cy) <= $aim} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set choice [list $cx $cy]
    }
  }
  set target [group_place {*}$choice [list $wx $wy]]
  lappend targets $target
  lassign $target tx ty
  set updated {}
  foreach cell $logic distance $nearest {
    lassign $cell x y
    lappend updated [expr {min($distance, hypot($x - $tx, $y - $ty))}]
  }
  set nearest $updated
}
if {$worst_distance > $aim} {
  utl::error FLW 975 "a logic cell lies [format %.1f $worst_distance] um from the nearest of [llength $targets] groups"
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

# SITES FOR FLOPS AND XOR
# The flop and the XOR hold M2 of their own, and start wires run over the fill on M2. Each takes
# the fill site nearest its group's target, within 10 um and 6 rows, or wider where none is
# clear, under which no start M2 or V1 shape comes within M2's spacing of 18 nm of its own. Left
# to the legalizer and the routing step, flops landed on start wires and were then moved up to
# 27 um from their groups. The top's east channel, 3 um wide between the result registers' rows,
# needs the widest search.
set row_dbu [dbu $row_height]
set site_dbu [dbu $site_width]
set core_y0_dbu [$core yMin]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [expr {([lindex [$row getOrigin] 1] - $core_y0_dbu) / $row_dbu}] [$row getOrient]
}
set runs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend runs [expr {([$box yMin] - $core_y0_dbu) / $row_dbu}] [list [$box xMin] [$box xMax]]
  }
}
foreach row [dict keys $runs] {
  set merged {}
  foreach run [lsort -integer -index 0 [dict get $runs $row]] {
    lassign $run x0 x1
    if {[llength $merged] > 0 && [lindex $merged end 1] >= $x0} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $run
    }
  }
  dict set runs $row $merged
}

set coarse [dbu 5]
set window_cells [dict create]
foreach target $targets {
  lassign $target tx ty
  for {set cx [expr {int(([dbu $tx] - [dbu 12]) / $coarse)}]} {$cx <= int(([dbu $tx] + [dbu 12]) / $coarse)} {incr cx} {
    for {set cy [expr {int(([dbu $ty] - [dbu 3]) / $coarse)}]} {$cy <= int(([dbu $ty] + [dbu 3]) / $coarse)} {incr cy} {
      dict set window_cells $cx,$cy 1
    }
  }
}
proc near_windows {x0 y0 x1 y1} {
  for {set cx [expr {$x0 / $::coarse}]} {$cx <= $x1 / $::coarse} {incr cx} {
    for {set cy [expr {$y0 / $::coarse}]} {$cy <= $y1 / $::coarse} {incr cy} {
      if {[dict exists $::window_cells $cx,$cy]} {
        return 1
      }
    }
  }
  return 0
}
set start_shapes {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M2 V1}} {
          set rect [list $layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          if {[near_windows {*}[lrange $rect 1 end]]} {
            lappend start_shapes $rect
          }
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "M2"} {
      set rect [list M2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[near_windows {*}[lrange $rect 1 end]]} {
        lappend start_shapes $rect
      }
    }
  }
}
utl::info FLW 996 "[llength $start_shapes] start M2 and V1 shapes about the groups"

proc own_shapes {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M2 V1}} {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc clear_site {master x y orient nearby} {
  set height [$master getHeight]
  set spacing [dbu 0.018]
  foreach own [own_shapes $master] {
    lassign $own layer mx0 my0 mx1 my1
    if {$orient eq "MX"} {
      set box [list [expr {$x + $mx0}] [expr {$y + $height - $my1}] [expr {$x + $mx1}] [expr {$y + $height - $my0}]]
    } else {
      set box [list [expr {$x + $mx0}] [expr {$y + $my0}] [expr {$x + $mx1}] [expr {$y + $my1}]]
    }
    lassign $box bx0 by0 bx1 by1
    foreach start $nearby {
      lassign $start start_layer sx0 sy0 sx1 sy1
      if {$start_layer eq $layer && $sx0 < $bx1 + $spacing && $bx0 < $sx1 + $spacing && $sy0 < $by1 + $spacing && $by0 < $sy1 + $spacing} {
        return 0
      }
    }
  }
  return 1
}

# The nearest clear site for a master about a target, within a reach in um and rows, taken out
# of the fill runs; "" if none.
proc clear_place {master tx ty reach rows} {
  set width [$master getWidth]
  set target_x [dbu $tx]
  set target_row [expr {int(round(([dbu $ty] - $::core_y0_dbu) / double($::row_dbu) - 0.5))}]
  set nearby {}
  foreach start $::start_shapes {
    lassign $start layer sx0 sy0 sx1 sy1
    if {$sx1 > $target_x - [dbu [expr {$reach + 2}]] && $sx0 < $target_x + [dbu [expr {$reach + 2}]]
        && $sy1 > [dbu $ty] - ($rows + 1) * $::row_dbu && $sy0 < [dbu $ty] + ($rows + 1) * $::row_dbu} {
      lappend nearby $start
    }
  }
  set candidates {}
  for {set row [expr {$target_row - $rows}]} {$row <= $target_row + $rows} {incr row} {
    if {![dict exists $::runs $row] || ![dict exists $::row_orients $row]} {
      continue
    }
    set y [expr {$::core_y0_dbu + $row * $::row_dbu}]
    foreach run [dict get $::runs $row] {
      lassign $run x0 x1
      for {set x $x0} {$x + $width <= $x1} {incr x $::site_dbu} {
        if {abs($x + $width / 2 - $target_x) <= [dbu $reach]
            && ![in_keepout [microns [expr {$x + $width / 2}]] [microns [expr {$y + $::row_dbu / 2}]] 0 0]} {
          lappend candidates [list [expr {hypot($x + $width / 2 - $target_x, ($row - $target_row) * $::row_dbu)}] $row $x]
        }
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance row x
    set y [expr {$::core_y0_dbu + $row * $::row_dbu}]
    set orient [dict get $::row_orients $row]
    if {[clear_site $master $x $y $orient $nearby]} {
      set kept {}
      foreach run [dict get $::runs $row] {
        lassign $run x0 x1
        if {$x >= $x0 && $x + $width <= $x1} {
          if {$x > $x0} {
            lappend kept [list $x0 $x]
          }
          if {$x + $width < $x1} {
            lappend kept [list [expr {$x + $width}] $x1]
          }
        } else {
          lappend kept $run
        }
      }
      dict set ::runs $row $kept
      return [list $x $y $orient]
    }
  }
  return ""
}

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
    set master [$inst getMaster]
    if {[lindex [own_shapes $master] 0] ne ""} {
      set place ""
      foreach {reach rows} {10 6 20 12 20 40 40 80} {
        if {$place eq ""} {
          set place [clear_place $master $tx $ty $reach $rows]
        }
      }
      if {$place eq ""} {
        utl::warn FLW 997 "no site clear of start wires for [$inst getName] about ($tx, $ty), left to the legalizer"
        set x [snap [expr {$tx - $width / 2 + $x}] $site_width]
        set y [snap [expr {$ty + ($row - 1) * $row_height}] $row_height]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        continue
      }
      lassign $place x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      continue
    }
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
# Every start cell is locked, so the groups take only the sites that fill held. The port
# registers' rows are blocked while the groups are legalized.
set file [open $::env(RESULTS_DIR)/6_spare_keepouts.txt w]
set blockages {}
foreach box $keepouts {
  puts $file $box
  lassign $box x0 y0 x1 y1
  lappend blockages [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
close $file
lock_start_cells
detailed_placement
unlock_start_cells
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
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
    if {[in_keepout $x $y 0 0]} {
      utl::error FLW 980 "[$inst getName] at ([format %.3f $x], [format %.3f $y]) lies in a port register's row"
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
