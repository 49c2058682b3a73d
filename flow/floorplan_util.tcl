proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Instances of one master whose names match a pattern, in name order.
proc macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 921 "floorplan: [llength $found] instances of $master match $pattern, $count expected"
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# A macro's pins stay on the tracks of M3 to M5 only when its origin lies on 144 nm in x and
# 48 nm in y.
#
# The SRAMs are the exception in x. Their signal pins form one dense column on M4 along the west
# edge, which at R0 and on the 144 nm grid lies right on an M3 and an M5 track. The router then
# stacks every pin's via on those two tracks and leaves hundreds of violations beside the column.
# 16 nm west of the grid the column falls between the tracks, as it does at MY, and the pins are
# reached along M4.
proc put_macro {inst x y orient} {
  set x [snap $x 0.144]
  if {$orient eq "R0" && [string match fake* [[$inst getMaster] getName]]} {
    set x [expr {$x - 0.016}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu [snap $y 0.048]]
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

proc check_macro_overlaps {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes $inst
    }
  }
  foreach first $boxes {
    set a [$first getBBox]
    foreach second $boxes {
      if {$first eq $second} {
        continue
      }
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::error FLW 922 "floorplan: [$first getName] overlaps [$second getName]"
      }
    }
  }
}

# Port names of a bus in bit order, or the single port of that name.
proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[scan $name {%[^[][%d]} stem index] == 2 && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 923 "floorplan: no port $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Spreads pins evenly over a stretch of one edge, each on its own track of the layer. West and
# east pins count along y, north and south pins along x.
proc spread_pins {names edge from to layer} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set size [list 0.3 [microns [$tech_layer getWidth]]]
    set x [expr {$edge eq "west" ? $die_x0 : $die_x1}]
  } else {
    set tracks [$grid getGridX]
    set size [list [microns [$tech_layer getWidth]] 0.3]
    set y [expr {$edge eq "south" ? $die_y0 : $die_y1}]
  }

  set count [llength $names]
  set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
  set used [dict create]
  set index 0
  foreach name $names {
    set target [dbu [expr {$from + $index * $step}]]
    set best ""
    foreach track $tracks {
      if {[dict exists $used $track]} {
        continue
      }
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    dict set used $best 1
    if {$edge in {west east}} {
      place_pin -pin_name $name -layer $layer -location [list $x [microns $best]] \
        -pin_size $size -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list [microns $best] $y] \
        -pin_size $size -force_to_die_boundary
    }
    incr index
  }
}
