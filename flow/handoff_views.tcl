source [file join [file dirname [info script]] floorplan_util.tcl]

proc lef_microns {dbu} {
  return [regsub {\.0$} [microns $dbu] ""]
}

# One corner a session. With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the level above.
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  # MODE CONSTRAINTS
  # The mode as sign-off reads it, with the test pins held by case analysis and the drivers on
  # the inputs. Written out flat, the file needs none of the project's scripts.
  set mode $::env(VIEW_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SCAN_PINS_FREE) 0
  unset -nocomplain ::env(TIMING_VIEW)
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${design}_$mode.sdc
} else {
  # TIMING VIEW
  # The view is written in the flow's mode and without drivers on the inputs, which it would
  # count into every arc. The top's constraints set the drivers whatever TIMING_VIEW says, so
  # they are read from a copy without those lines.
  set ::env(TIMING_VIEW) 1
  set stream [open $::env(LEVEL_SDC_FILE)]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        error "handoff views: a set_driving_cell line of $::env(LEVEL_SDC_FILE) goes on to the next line"
      }
      continue
    }
    lappend kept $line
  }
  set stream [file tempfile view_sdc ${design}_view.sdc]
  puts $stream [join $kept "\n"]
  close $stream
  read_sdc $view_sdc
  file delete $view_sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

  # MEAN CLOCK ARRIVAL
  # The view states the earliest and latest register only. The level above balances its own
  # registers against this mean, from which the port budgets count.
  set stream [open $out/${design}_$corner.latency w]
  foreach clock [all_clocks] {
    puts $stream [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  close $stream

  # ABSTRACT
  # Every occupied layer is blocked over the die's bounding box, grown by the overhang of the
  # rails. The blockages are cut to the outline, so that an L leaves its notch free. Above the
  # rails they are also cut back to the die, or M3 would cover the pins on the north and south
  # edges and leave the level above no way into them.
  if {$corner eq "slow"} {
    set lef $out/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Outline as horizontal slabs, each one box of the rectilinear die.
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set edges {}
    set heights {}
    for {set index 0} {$index < [llength $points]} {incr index} {
      lassign [lindex $points $index] x0 y0
      lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x1 y1
      lappend heights $y0
      if {$x0 == $x1 && $y0 != $y1} {
        lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
      }
    }
    set heights [lsort -integer -unique $heights]
    set die_bottom [lindex $heights 0]
    set die_top [lindex $heights end]
    set slabs {}
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
      set middle [expr {($bottom + $top) / 2.0}]
      set crossings {}
      foreach edge $edges {
        lassign $edge x low high
        if {$low < $middle && $middle < $high} {
          lappend crossings $x
        }
      }
      foreach {left right} [lsort -integer $crossings] {
        lappend slabs [list $left $bottom $right $top]
      }
    }
    if {[llength $slabs] == 0} {
      error "handoff views: no die outline in $design"
    }

    set stream [open $lef]
    set lines [split [read $stream] "\n"]
    close $stream
    set in_obs 0
    set layer_line ""
    set rails_layer 0
    set result {}
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      } elseif {$in_obs && [regexp {LAYER (\S+)} $line -> name]} {
        # The layer is written only once a box of it is kept.
        set layer_line $line
        set layer [[ord::get_db_tech] findLayer $name]
        set rails_layer [expr {$layer eq "NULL" || [$layer getRoutingLevel] < 3}]
        continue
      } elseif {$in_obs && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
        foreach slab $slabs {
          lassign $slab left bottom right top
          if {$rails_layer && $bottom == $die_bottom} {
            set bottom [lindex $box 1]
          }
          if {$rails_layer && $top == $die_top} {
            set top [lindex $box 3]
          }
          set cut_x0 [expr {max([lindex $box 0], $left)}]
          set cut_y0 [expr {max([lindex $box 1], $bottom)}]
          set cut_x1 [expr {min([lindex $box 2], $right)}]
          set cut_y1 [expr {min([lindex $box 3], $top)}]
          if {$cut_x0 < $cut_x1 && $cut_y0 < $cut_y1} {
            if {$layer_line ne ""} {
              lappend result $layer_line
              set layer_line ""
            }
            lappend result [format "     RECT  %s %s %s %s ;" [lef_microns $cut_x0] [lef_microns $cut_y0] \
              [lef_microns $cut_x1] [lef_microns $cut_y1]]
          }
        }
        continue
      } elseif {$in_obs && [string trim $line] ne ""} {
        error "handoff views: blockage line not read in $lef: $line"
      }
      lappend result $line
    }
    set stream [open $lef w]
    puts -nonewline $stream [join $result "\n"]
    close $stream
  }
}
