source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_stream_edited.odb 6_stream_level.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ECO WIRING
# The edited layout takes the ECO nets' wiring from the scratch session's DEF, path by path, and
# nothing else: every other wire is the start layout's own. The scratch session's spacing rule
# stays behind, so a TAPER back to the usual rule changes nothing here.
set stream [open $::env(RESULTS_DIR)/6_stream_nets.txt]
set eco_nets [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/6_stream_scratch.def]
set text [read $stream]
close $stream
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set entries [dict create]
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $nets] {
  regexp {^\s*- (\S+)} $entry -> name
  dict set entries $name $entry
}

foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL" || ![dict exists $entries $name]} {
    utl::error FLW 1020 "ECO net $name is missing or wired already"
  }
  set entry [dict get $entries $name]
  if {[string first "+ ROUTED" $entry] < 0} {
    utl::error FLW 1021 "ECO net $name has no wiring in the scratch session"
  }
  set routing [string range $entry [string first "+ ROUTED" $entry] end]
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
    } elseif {$token eq "TAPER"} {
      incr index
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x0 y0 x1 y1
      $encoder addRect $x0 $y0 $x1 $y1
      incr index 7
    } elseif {[$tech findVia $token] ne "NULL"} {
      $encoder addTechVia [$tech findVia $token]
      incr index
    } else {
      utl::error FLW 1022 "ECO net $name: no reading of '$token' in its wiring"
    }
  }
  $encoder end
}
utl::info FLW 1023 "[llength $eco_nets] ECO nets wired from the scratch session"

global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
