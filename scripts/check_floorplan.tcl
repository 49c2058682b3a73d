set failures 0
set open_items {}

# A miss listed in signoff/pending under floorplan.DESIGN.KEY stays open and is printed, but does
# not fail the check. Such a row must match a miss, so a stale one fails.
set pending {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set handle [open $::env(CHECK_PENDING)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan\.(\S+)} $line -> item]} {
      lappend pending $item
    }
  }
  close $handle
}

proc fail {key message} {
  global failures pending open_items design
  if {"$design.$key" in $pending} {
    puts "OPEN $key: $message"
    lappend open_items "$design.$key"
  } else {
    puts "FAIL $key: $message"
    incr failures
  }
}

proc pass {message} {
  puts "PASS $message"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# TARGETS
set targets {
  dsel_lane {
    utilization 63 top_layer M6 chain_bits {0 1 2 3 4 5 6 7}
    sides {pix_ west ref_ south res_ east}
  }
  dsel_xbar {
    utilization 52 top_layer M6 chain_bits {0 1 2 3 4 5 6 7}
    sides {lane_ west res_ east}
  }
  tarifa_dsel {
    utilization {} top_layer M7 chain_bits {40 41 42 43}
    sides {pix_ west ref_ south res_ east cfg_ north clk north rst_n north host_ north scan_ north
      test_mode north}
  }
}
set tolerance 2.0
set chain_limit 2000
set channel_limit 12.0

# DESIGN
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
if {![dict exists $targets $design]} {
  puts "FAIL no targets for $design"
  exit 1
}
set target [dict get $targets $design]

# DIE OUTLINE
# The die is a rectangle for a partition and an L at the top, whose notch takes the north-east
# third of the width and 40% of the height.
set die_box [$block getDieArea]
set die_x0 [microns [$die_box xMin]]
set die_y0 [microns [$die_box yMin]]
set die_x1 [microns [$die_box xMax]]
set die_y1 [microns [$die_box yMax]]
# Corners repeated or lying on a straight edge are dropped.
set raw {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  set corner [list [microns [$point getX]] [microns [$point getY]]]
  if {$corner ne [lindex $raw end]} {
    lappend raw $corner
  }
}
if {[lindex $raw 0] eq [lindex $raw end]} {
  set raw [lrange $raw 0 end-1]
}
set points {}
set count [llength $raw]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $raw [expr {($i + $count - 1) % $count}]] px py
  lassign [lindex $raw $i] x y
  lassign [lindex $raw [expr {($i + 1) % $count}]] nx ny
  if {!(($px == $x && $x == $nx) || ($py == $y && $y == $ny))} {
    lappend points [list $x $y]
  }
}
set die_area 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] ax ay
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] bx by
  set die_area [expr {$die_area + $ax * $by - $bx * $ay}]
}
set die_area [expr {abs($die_area) / 2.0}]

# The notch takes a third of the width and 40% of the height, on the placement grid of 0.144 um in
# x and 0.048 um in y. Revision B's strip narrows the lower arm alone, so its third is that of the
# width before the strip (CHECK_STRIP).
set notch {}
if {$design eq "tarifa_dsel"} {
  set strip [expr {[info exists ::env(CHECK_STRIP)] ? $::env(CHECK_STRIP) : 0.0}]
  set aim_x [expr {$die_x0 + 2.0 * ($die_x1 + $strip - $die_x0) / 3.0}]
  set aim_y [expr {$die_y0 + 0.6 * ($die_y1 - $die_y0)}]
  set inner {}
  foreach point $points {
    lassign $point x y
    if {abs($x - $die_x0) > 0.001 && abs($x - $die_x1) > 0.001 && abs($y - $die_y0) > 0.001 && abs($y - $die_y1) > 0.001} {
      lappend inner $point
    }
  }
  if {[llength $points] != 6 || [llength $inner] != 1} {
    fail outline "outline is not an L: [llength $points] corners, [llength $inner] inner"
    set notch [list $aim_x $aim_y $die_x1 $die_y1]
  } else {
    lassign [lindex $inner 0] notch_x notch_y
    set notch [list $notch_x $notch_y $die_x1 $die_y1]
    set figure "L of [format %.1f $die_area] um2, notch from ([format %.3f $notch_x], [format %.3f $notch_y]) against ([format %.3f $aim_x], [format %.3f $aim_y])"
    if {abs($notch_x - $aim_x) <= 0.144 && abs($notch_y - $aim_y) <= 0.048} {
      pass "outline is an $figure"
    } else {
      fail outline "outline's notch is off: $figure"
    }
  }
}

proc in_notch {x0 y0 x1 y1} {
  global notch
  if {$notch eq ""} {
    return 0
  }
  lassign $notch nx0 ny0 nx1 ny1
  set margin 0.01
  return [expr {$x1 > $nx0 + $margin && $x0 < $nx1 - $margin && $y1 > $ny0 + $margin && $y0 < $ny1 - $margin}]
}

# UTILIZATION
# Standard cells, taps and macros over the core, which fills the die.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $die_area}]
set aim [dict get $target utilization]
if {[info exists ::env(CHECK_UTILIZATION)]} {
  set aim $::env(CHECK_UTILIZATION)
}
set figure "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $die_area] um2)"
# The targets are those of the placed level. A final layout (CHECK_STAGE=final) has the clock
# tree, repair and the spare groups on top, so its figure is printed without a target.
set stage place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {place final}} {
  puts "FAIL CHECK_STAGE '$stage', not place or final"
  exit 1
}
if {$stage eq "final"} {
  pass "$figure, final layout, no target"
} elseif {$aim eq ""} {
  pass "$figure, no target"
} elseif {abs($utilization - $aim) <= $tolerance} {
  pass "$figure, target $aim%"
} else {
  fail utilization "$figure, target $aim% +- $tolerance"
}

# PLACEMENT AND KEEP-OUTS
set unplaced 0
set outside {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1 || [in_notch $x0 $y0 $x1 $y1]} {
    lappend outside [$inst getName]
  }
}
if {$unplaced > 0} {
  fail placement "$unplaced instances unplaced"
} else {
  pass "every instance placed"
}
if {[llength $outside] > 0} {
  fail notch "[llength $outside] instances outside the die or in the notch: [lrange $outside 0 4]"
} else {
  pass "no instance outside the die or in the notch"
}

set rows_in_notch 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]} {
    incr rows_in_notch
  }
}
if {$rows_in_notch > 0} {
  fail notch "$rows_in_notch rows in the notch"
} elseif {$notch ne ""} {
  pass "no row in the notch"
}

# ROUTING LAYERS
# The router's top layer in the level's settings, the supply straps and the pins stay at or below
# the level's top layer, and out of the notch.
set config [file join [file dirname [info script]] .. flow $design config.mk]
set setting ""
if {[file exists $config]} {
  set channel [open $config]
  regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} [read $channel] -> setting
  close $channel
}
if {$setting eq [dict get $target top_layer]} {
  pass "router's top layer is $setting"
} else {
  fail layers "router's top layer is '$setting' in $config, not [dict get $target top_layer]"
}
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set too_high {}
set wires_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend too_high "[$net getName] on [$layer getName]"
      }
      if {[in_notch [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]} {
        incr wires_in_notch
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
if {[llength $too_high] > 0} {
  fail layers "[llength $too_high] shapes above [dict get $target top_layer], first [lindex $too_high 0]"
} else {
  pass "nothing above [dict get $target top_layer]"
}
if {$wires_in_notch > 0} {
  fail notch "$wires_in_notch wire shapes in the notch"
} elseif {$notch ne ""} {
  pass "no wire in the notch"
}

# PIN SIDES
# A pin's side is the die edge that its shape touches. At the top the notch's own edges count as
# sides of their own.
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1 notch
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set margin 0.01
  if {$notch ne ""} {
    lassign $notch nx0 ny0
    if {abs($x1 - $nx0) < $margin && $y0 >= $ny0 - $margin} {
      return notch
    }
    if {abs($y1 - $ny0) < $margin && $x0 >= $nx0 - $margin} {
      return notch
    }
  }
  if {abs($x0 - $die_x0) < $margin} {
    return west
  }
  if {abs($x1 - $die_x1) < $margin} {
    return east
  }
  if {abs($y0 - $die_y0) < $margin} {
    return south
  }
  if {abs($y1 - $die_y1) < $margin} {
    return north
  }
  return inside
}

set wrong_side {}
set side_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  if {$side in {notch inside}} {
    lappend wrong_side "$name on $side"
    continue
  }
  foreach {prefix wanted} [dict get $target sides] {
    if {[string match $prefix* $name]} {
      incr side_count
      if {$side ne $wanted} {
        lappend wrong_side "$name on $side, not $wanted"
      }
      break
    }
  }
}

# At the top, bands enter at their own lane's height, references lie under the lanes, results
# on the lower arm and the north pins over the west two-thirds.
if {$design eq "tarifa_dsel"} {
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend lanes [[$block findInst u_lane$lane] getBBox]
  }
  set lanes_x1 [microns [[lindex $lanes 0] xMax]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^pix_data\[(\d+)\]$} $name -> bit]} {
      set lane_box [lindex $lanes [expr {$bit / 96}]]
      if {$y < [microns [$lane_box yMin]] || $y > [microns [$lane_box yMax]]} {
        lappend wrong_side "$name outside the height of its lane"
      }
    }
    if {[string match ref_* $name] && $x > $lanes_x1} {
      lappend wrong_side "$name on the south edge east of the lanes"
    }
    if {[string match res_* $name] && $y > [lindex $notch 1]} {
      lappend wrong_side "$name above the lower arm"
    }
    if {[pin_side $bterm] eq "north" && $x > [lindex $notch 0]} {
      lappend wrong_side "$name over the notch"
    }
  }
}
if {[llength $wrong_side] > 0} {
  fail pins "[llength $wrong_side] pins on the wrong side, first [lindex $wrong_side 0]"
} else {
  pass "$side_count pins on their sides"
}

# MACRO ORIENTATION
# Macros stand upright (R0 or MY), since their M4 pins have no access once turned. Each one's pin
# edge must face open space, not another macro.
proc pin_edge_clearance {inst} {
  set box [$inst getBBox]
  set facing_east [expr {[$inst getOrient] eq "MY"}]
  set nearest 1e9
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set o [$other getBBox]
    if {[$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} {
      continue
    }
    if {$facing_east && [$o xMin] >= [$box xMax]} {
      set nearest [expr {min($nearest, [microns [expr {[$o xMin] - [$box xMax]}]])}]
    }
    if {!$facing_east && [$o xMax] <= [$box xMin]} {
      set nearest [expr {min($nearest, [microns [expr {[$box xMin] - [$o xMax]}]])}]
    }
  }
  return $nearest
}

set orientation_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$master in {dsel_lane dsel_xbar}} {
    if {$orient ne "R0"} {
      lappend orientation_faults "$name is $orient, partitions are placed unmirrored"
    }
    continue
  }
  set upright [expr {$master eq "fakeram7_2048x39" ? {R0 MX} : {R0 MY}}]
  if {$orient ni $upright} {
    lappend orientation_faults "$name is $orient, not upright"
    continue
  }
  if {[pin_edge_clearance $inst] < 4.0} {
    lappend orientation_faults "$name turns its pins to a macro [format %.1f [pin_edge_clearance $inst]] um away"
  }
  switch $design {
    dsel_lane {
      # One row along the north edge, where two short files may stack, and the strip above the
      # south edge free for the reference pins.
      set column_top [$box yMax]
      foreach other $macros {
        set o [$other getBBox]
        if {[$o xMin] == [$box xMin] && [$o yMin] >= [$box yMax] && [$o yMax] > $column_top} {
          set column_top [$o yMax]
        }
      }
      set north_gap [microns [expr {[$die_box yMax] - $column_top}]]
      set south_gap [microns [expr {[$box yMin] - [$die_box yMin]}]]
      if {$north_gap > 0.5} {
        lappend orientation_faults "$name is not in the row along the north edge"
      } elseif {$south_gap < 1.5} {
        lappend orientation_faults "$name covers the reference pins' strip along the south edge"
      }
    }
    tarifa_dsel {
      if {abs([microns [$box xMax]] - [lindex $notch 0]) > 0.2 || \
          [microns [expr {[$box yMin] - [$die_box yMin]}]] > $channel_limit || \
          [microns [$box yMax]] < [lindex $notch 1]} {
        lappend orientation_faults "$name does not stand beside the lanes with its east edge on the notch's west edge"
      }
    }
  }
}
if {$design eq "dsel_xbar"} {
  # Four columns of three, paired face to face: the western column of each pair turns its pins
  # east.
  set columns [dict create]
  foreach inst $macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set sizes {}
  set index 0
  foreach x [lsort -integer [dict keys $columns]] {
    set column [dict get $columns $x]
    lappend sizes [llength $column]
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    foreach inst $column {
      if {[$inst getOrient] ne $expected} {
        lappend orientation_faults "[$inst getName] is [$inst getOrient], its pair's side wants $expected"
      }
    }
    incr index
  }
  if {[llength $macros] != 12 || $sizes ne {3 3 3 3}} {
    lappend orientation_faults "the retiming buffers are not four columns of three: $sizes"
  }
}
if {[llength $orientation_faults] > 0} {
  fail macros "[llength $orientation_faults] macro placement faults, first [lindex $orientation_faults 0]"
} else {
  pass "[llength $macros] macros upright and facing open space"
}

# CHANNELS
# At the top, the free space from each block to the next block or to the die's edge, in each
# direction, is one channel.
proc gap_to_next {box direction} {
  global points
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set nearest 1e9
  foreach other [[ord::get_db_block] getInsts] {
    if {![[$other getMaster] isBlock] || [$other getBBox] eq $box} {
      continue
    }
    set o [$other getBBox]
    set ox0 [microns [$o xMin]]
    set oy0 [microns [$o yMin]]
    set ox1 [microns [$o xMax]]
    set oy1 [microns [$o yMax]]
    switch $direction {
      east { if {$oy1 > $y0 && $oy0 < $y1 && $ox0 >= $x1} { set nearest [expr {min($nearest, $ox0 - $x1)}] } }
      west { if {$oy1 > $y0 && $oy0 < $y1 && $ox1 <= $x0} { set nearest [expr {min($nearest, $x0 - $ox1)}] } }
      north { if {$ox1 > $x0 && $ox0 < $x1 && $oy0 >= $y1} { set nearest [expr {min($nearest, $oy0 - $y1)}] } }
      south { if {$ox1 > $x0 && $ox0 < $x1 && $oy1 <= $y0} { set nearest [expr {min($nearest, $y0 - $oy1)}] } }
    }
  }
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] bx by
    if {$ax == $bx} {
      set low [expr {min($ay, $by)}]
      set high [expr {max($ay, $by)}]
      if {$high > $y0 && $low < $y1} {
        if {$direction eq "east" && $ax >= $x1} { set nearest [expr {min($nearest, $ax - $x1)}] }
        if {$direction eq "west" && $ax <= $x0} { set nearest [expr {min($nearest, $x0 - $ax)}] }
      }
    } else {
      set low [expr {min($ax, $bx)}]
      set high [expr {max($ax, $bx)}]
      if {$high > $x0 && $low < $x1} {
        if {$direction eq "north" && $ay >= $y1} { set nearest [expr {min($nearest, $ay - $y1)}] }
        if {$direction eq "south" && $ay <= $y0} { set nearest [expr {min($nearest, $y0 - $ay)}] }
      }
    }
  }
  return $nearest
}

if {$design eq "tarifa_dsel"} {
  set widest 0.0
  set widest_at ""
  foreach inst $macros {
    foreach direction {west east south north} {
      set gap [gap_to_next [$inst getBBox] $direction]
      if {$gap > $widest} {
        set widest $gap
        set widest_at "[$inst getName] $direction"
      }
    }
  }
  if {$widest >= 1e8} {
    fail channels "no edge or block faces $widest_at"
  } elseif {$widest > $channel_limit + 0.01} {
    fail channels "channel of [format %.2f $widest] um at $widest_at, limit $channel_limit"
  } else {
    pass "widest channel [format %.2f $widest] um ($widest_at)"
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through the SI pins, across any buffers that repair
# put in, to its scan_out port.
# Repair puts clock inverters (CKINVDC) on data nets too.
proc buffer_output {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|HB|CKINVDC)} [$master getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc chain_successor {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } else {
        set next [buffer_output [$iterm getInst]]
        if {$next ne ""} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach input {CLK A} {
      if {[$driver findITerm $input] ne "NULL"} {
        set iterm [$driver findITerm $input]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Spare flops (spare_*) are counted apart, and none may be on a chain.
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fail scan "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}

set chain_faults {}
set chained 0
set lengths [dict create]
foreach bit [dict get $target chain_bits] {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$bit\] drives nothing"
    continue
  }
  set net [$port getNet]
  set flops {}
  set end ""
  while {1} {
    set next [chain_successor $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $bit forks or breaks after [llength $flops] flops"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* [$next getName]]} {
      set end [$next getName]
      break
    }
    set flop [$next getInst]
    if {[string match spare_* [$flop getName]]} {
      lappend chain_faults "chain $bit holds spare flop [$flop getName]"
    }
    lappend flops $flop
    if {[llength $flops] > 100000} {
      lappend chain_faults "chain $bit loops"
      break
    }
    set net [[$flop findITerm QN] getNet]
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$bit\]"} {
    lappend chain_faults "chain $bit ends at $end"
  }
  set clocks [dict create]
  foreach flop $flops {
    dict set clocks [clock_root $flop] 1
  }
  if {[dict size $clocks] != 1} {
    lappend chain_faults "chain $bit mixes clocks [dict keys $clocks]"
  }
  if {[llength $flops] > $chain_limit} {
    lappend chain_faults "chain $bit holds [llength $flops] flops"
  }
  if {[llength $flops] > 0 && [string match *first_stage* [[lindex $flops end] getName]]} {
    lappend chain_faults "chain $bit ends on a synchronizer's first stage"
  }
  dict lappend lengths [lindex [dict keys $clocks] 0] [llength $flops]
  incr chained [llength $flops]
  puts "chain $bit: [llength $flops] flops on [dict keys $clocks]"
}
dict for {clock counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 1} {
    lappend chain_faults "chains on $clock range from [lindex $counts 0] to [lindex $counts end] flops"
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops on a chain"
}
puts "spare flops: $spare_flops, apart from the $scan_flops scan flops"
if {[llength $chain_faults] > 0} {
  fail scan "[llength $chain_faults] scan faults, first [lindex $chain_faults 0]"
} else {
  pass "[llength [dict get $target chain_bits]] chains hold all $scan_flops scan flops, balanced per clock, none over $chain_limit"
}

# VERDICT
foreach item $pending {
  if {[string match "$design.*" $item] && $item ni $open_items} {
    puts "FAIL pending row floorplan.$item matches no miss"
    incr failures
  }
}
if {$failures > 0} {
  puts "check_floorplan $design: $failures failed"
  exit 1
}
puts "check_floorplan $design: passed"
exit 0
