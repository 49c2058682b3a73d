source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_spare_placed.odb 6_spare_start.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SPLICED LAYOUT
# The placed layout takes the spares' places and the tie nets' wiring from the spliced DEF. Read as
# a new design, that DEF gave the partition's abstract its supply pins in another order, so the
# places are read into the placed layout as an update, and the tie nets' paths are encoded into it.
read_def -incremental $::env(RESULTS_DIR)/6_spare_routed.def

set stream [open $::env(RESULTS_DIR)/6_spare_routed.def]
set text [read $stream]
close $stream
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set encoded 0
foreach entry [regexp -all -inline {\n\s*- spare_[^;]*;} $nets] {
  regexp {^\s*- (\S+)} $entry -> name
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    utl::error FLW 993 "tie net $name is missing or wired already"
  }
  set routing [string range $entry [string first "+ ROUTED" $entry] end]
  if {[string first "+ ROUTED" $entry] < 0} {
    utl::error FLW 993 "tie net $name has no wiring"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; ""} [string range $routing 8 end]]]
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      incr index
      set token [lindex $tokens $index]
    }
    set layer [$tech findLayer $token]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      $encoder newPath $layer ROUTED
      incr index
    } elseif {$token eq "("} {
      set point {}
      incr index
      while {[lindex $tokens $index] ne ")"} {
        lappend point [lindex $tokens $index]
        incr index
      }
      incr index
      lassign $point x y extension
      if {$x eq "*"} {
        set x $last_x
      }
      if {$y eq "*"} {
        set y $last_y
      }
      if {$extension ne ""} {
        $encoder addPoint $x $y $extension
      } else {
        $encoder addPoint $x $y
      }
      set last_x $x
      set last_y $y
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
      incr index 7
    } elseif {[$tech findVia $token] ne "NULL"} {
      $encoder addTechVia [$tech findVia $token]
      incr index
    } else {
      utl::error FLW 994 "tie net $name: no reading of '$token' in its wiring"
    }
  }
  $encoder end
  incr encoded
}
utl::info FLW 995 "$encoded tie nets wired from the spliced DEF"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
