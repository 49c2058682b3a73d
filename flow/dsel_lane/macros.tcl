source [file join [file dirname [info script]] .. floorplan_util.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1

# MACRO GROUPS
set live_line      [macros_of fakeregfile_32x46 *u_absolute*previous_line* 3]
set delay_centre   [macros_of fakeregfile_128x64 *u_array*u_centre* 2]
set delay_upper    [macros_of fakeregfile_128x64 *u_array*u_upper* 2]
set alignment      [macros_of fakeregfile_128x64 *u_reference*u_buffer* 2]
set reference_line [macros_of fakeregfile_32x46 *u_d2d*previous_line* 3]

# Places a row of macros along one long edge, west to east. Orientations alternate, so each
# macro with its pins east (MY) faces the next one across a channel for the logic of both,
# and the others stand back to back.
#
# The south row stands off the edge by a strip for the reference pins that lie under it. Flush
# with the edge, those pins sat inside the macros' obstructions and the router could not reach them.
proc place_row {insts edge x first_orient} {
  set channel 10.0
  set back 1.08
  set pin_strip 1.5
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set orient $first_orient
  foreach inst $insts {
    if {$edge eq "north"} {
      set y [expr {$die_y1 - [macro_height $inst]}]
    } else {
      set y [expr {$die_y0 + $pin_strip}]
    }
    put_macro $inst $x $y $orient
    set x [expr {$x + [macro_width $inst] + ($orient eq "MY" ? $channel : $back)}]
    set orient [expr {$orient eq "MY" ? "R0" : "MY"}]
  }
}

# MACRO ROWS
# North edge: the live line buffers, then both delay lines, each pair of halves facing one
# channel. South edge, under the reference pins: the alignment buffer halves facing each other,
# then the previous reference line. Every tall macro stands over a short one, so the middle of
# the lane stays open from end to end.
place_row [concat $live_line $delay_centre $delay_upper] north [expr {$die_x0 + 10.0}] R0
place_row [concat $alignment $reference_line] south [expr {$die_x0 + 6.0}] MY

check_macro_overlaps
