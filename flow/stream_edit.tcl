source [file join [file dirname [info script]] floorplan_util.tcl]

# TIMING
# One corner, the slow one, with the level's constraints read afresh on the partitions' 1.2
# views and written out for the stage's later sessions. The start layout's own SDC was written
# when its top was first built, with the views of that time: a 1.2 top built from the 1.0 top,
# as in CI, carries the 1.0 lane's budgets, and both the taps and the router's wiring came out
# other than on a 1.2 top built from the 1.1 top.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_stream_start.odb
read_spef $::env(RESULTS_DIR)/6_stream_start.spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/6_stream_level.sdc
set block [ord::get_db_block]

# THE CHANGE
# A swath marker word without pix_line sets ERROR.stream. The flag's register already takes
#   D = AO32(A1, A2, A3, B1, B2) = A1 & A2 & A3 | B1 & B2
# with the core reset on one A input, and the new term is reset & pix_valid & pix_swath &
# ~pix_line. The A inputs have the most slack, so the two A inputs besides the reset both take
#   Y = OAI22(NAND2(valid, swath), line, NAND2(A1, A2), same) = A1 & A2 | valid & swath & ~line
# from one spare group, and the reset keeps its pin. The B side, behind the swath tree's longest
# branch, is left alone.
set flop [$block findInst {u_west.stream_error$_SDFF_PP0_}]
if {$flop eq "NULL"} {
  utl::error FLW 1001 "no stream error register"
}
set d_net [[$flop findITerm D] getNet]
set gate ""
foreach iterm [$d_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match AO32x* [[$gate getMaster] getName]]} {
  utl::error FLW 1002 "the stream error register is not driven by an AO32"
}

# The router swaps like pins, so the reset is found among the A inputs from the core reset
# register's buffer tree, with QN's polarity inverted, rather than taken to be on A3.
set reset_register [$block findInst {u_reset.core_reset_n$_DFF_P_}]
if {$reset_register eq "NULL"} {
  utl::error FLW 1009 "no core reset register"
}
set queue [list [list [[$reset_register findITerm QN] getNet] 0]]
set reset_nets [dict create]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  dict set reset_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
}
set kept_pins {}
set term_pins {}
foreach pin {A1 A2 A3} {
  set net [[$gate findITerm $pin] getNet]
  if {[llength $kept_pins] == 0 && [dict exists $reset_nets [$net getName]] && [dict get $reset_nets [$net getName]]} {
    lappend kept_pins $pin
  } else {
    lappend term_pins $pin
  }
}
if {[llength $kept_pins] != 1} {
  utl::error FLW 1002 "no A input of [$gate getName] carries the core reset"
}
lassign $term_pins first_pin second_pin
set a1_net [[$gate findITerm $first_pin] getNet]
set a2_net [[$gate findITerm $second_pin] getNet]
utl::info FLW 1003 "[$gate getName] ([[$gate getMaster] getName]) drives [$d_net getName]; reset on $kept_pins,\
  $first_pin [$a1_net getName], $second_pin [$a2_net getName]"

# SPARE GROUP
# The group nearest the AO32.
lassign [$gate getLocation] gate_x gate_y
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> prefix]} {
    dict lappend groups $prefix $inst
  }
}
set best ""
foreach {prefix members} $groups {
  set x 0
  set y 0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set distance [expr {abs($x / [llength $members] - $gate_x) + abs($y / [llength $members] - $gate_y)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $prefix $distance [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
}
lassign $best group distance group_x group_y
utl::info FLW 1004 "spare group $group, [microns $distance] um from the AO32"

# The first free spare of the first master listed that has one.
proc spare_of {masters} {
  foreach master $masters {
    foreach inst [dict get $::groups $::group] {
      if {[[$inst getMaster] getName] eq $master && ![dict exists $::used [$inst getName]]} {
        dict set ::used [$inst getName] 1
        return $inst
      }
    }
  }
  utl::error FLW 1005 "spare group $::group has no free [join $masters { or }]"
}
set used [dict create]

# TAPS
# Each input is taken from the buffer tree of its pin. A net of the tree qualifies when its worst
# setup slack is 20 ps or more, since it gains a load and is routed again, and of those the one
# that arrives first is taken, counting 1 ps for each um between the group and the net's nearest
# pin and 10 ps for an inverter that its polarity needs. A tree without such a net gives its net
# of most slack.
proc tree_of {port} {
  set result {}
  set queue [list [list [$::block findNet $port] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [list [$out getNet] [expr {[string match INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]]
            }
          }
        }
      }
    }
    if {$driver ne ""} {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set far ""
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [microns [expr {abs($x - $::group_x) + abs($y - $::group_y)}]]
        if {$far eq "" || $distance < $far} {
          set far $distance
        }
      }
      lappend result [list $net $inverted [get_property $pin arrival_max] [get_property $pin slack_max] $far]
    }
  }
  return $result
}

proc tap {port} {
  set best ""
  set most ""
  foreach candidate [tree_of $port] {
    lassign $candidate net inverted arrival slack far
    set cost [expr {$arrival + 1.0 * $far + ($inverted ? 10.0 : 0.0)}]
    if {$slack >= 20.0 && ($best eq "" || $cost < [lindex $best 0])} {
      set best [list $cost $net $inverted $arrival $slack $far]
    }
    if {$most eq "" || $slack > [lindex $most 4]} {
      set most [list $cost $net $inverted $arrival $slack $far]
    }
  }
  if {$best eq ""} {
    set best $most
  }
  lassign $best cost net inverted arrival slack far
  utl::info FLW 1006 [format "%s from %s (%s), arrival %.1f ps, slack %.1f ps, a pin %.1f um from the group" \
    $port [$net getName] [expr {$inverted ? "inverted" : "true"}] $arrival $slack $far]
  return [list $net $inverted]
}

# NEW NETS
# A tap of the wrong polarity goes through one of the group's inverters.
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc true_of {port} {
  lassign [tap $port] net inverted
  touch $net
  if {!$inverted} {
    return $net
  }
  set inverter [spare_of {INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_L}]
  set true [odb::dbNet_create $::block stream_eco_${port}]
  touch [[$inverter findITerm A] getNet]
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $true
  touch $true
  return $true
}

set valid [true_of pix_valid]
set swath [true_of pix_swath]
set line [true_of pix_line]

proc wire_gate {inst inputs output} {
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  [$inst findITerm Y] connect $output
  touch $output
}

set marker_n [odb::dbNet_create $block stream_eco_marker_n]
set kept_n [odb::dbNet_create $block stream_eco_kept_n]
set term [odb::dbNet_create $block stream_eco_term]
set nand_marker [spare_of {NAND2x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_L}]
set nand_kept [spare_of NAND2x1_ASAP7_75t_L]
set oai [spare_of OAI22x1_ASAP7_75t_L]
wire_gate $nand_marker [list A $valid B $swath] $marker_n
wire_gate $nand_kept [list A $a1_net B $a2_net] $kept_n
wire_gate $oai [list A1 $marker_n A2 $line B1 $kept_n B2 $kept_n] $term
foreach pin $term_pins {
  touch [[$gate findITerm $pin] getNet]
  [$gate findITerm $pin] disconnect
  [$gate findITerm $pin] connect $term
}
utl::info FLW 1007 "spares used: [join [lsort [dict keys $used]]]"
set file [open $::env(RESULTS_DIR)/6_stream_spares.txt w]
puts $file [join [lsort [dict keys $used]] "\n"]
close $file

# ROUTING
# Every net that gained or lost a pin is routed again in the scratch session; the list goes there.
set file [open $::env(RESULTS_DIR)/6_stream_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
utl::info FLW 1008 "[dict size $touched] nets to route: [join [lsort [dict keys $touched]]]"

write_db $::env(RESULTS_DIR)/6_stream_edited.odb
