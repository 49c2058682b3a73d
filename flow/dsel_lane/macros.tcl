source [file join [file dirname [info script]] .. floorplan_util.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1

# MACRO GROUPS
set live_line      [macros_of fakeregfile_32x46 *u_absolute*previous_line* 3]
set delay_centre   [macros_of fakeregfile_128x64 *u_array*u_centre* 2]
set delay_upper    [macros_of fakeregfile_128x64 *u_array*u_upper* 2]
set alignment      [macros_of fakeregfile_128x64 *u_reference*u_buffer* 2]
set reference_line [macros_of fakeregfile_32x46 *u_d2d*previous_line* 3]

# DELAY LINES
# The four delay line files stand at the west end in two pairs, back to back, with a channel
# between the pairs for the logic that their pins face. Only M6 and a 3 um strip beneath them pass
# the pairs, so they stay near the pixel pins and apart from the reference side.
set channel 10.0
set back 1.08
set x [expr {$die_x0 + 10.0}]
set orient R0
foreach inst [concat $delay_centre $delay_upper] {
  put_macro $inst $x [expr {$die_y1 - [macro_height $inst]}] $orient
  set x [expr {$x + [macro_width $inst] + ($orient eq "MY" ? $channel : $back)}]
  set orient [expr {$orient eq "MY" ? "R0" : "MY"}]
}

# ALIGNMENT BUFFER
# Its halves face each other across a channel among the logic, west of the reference pins. Put
# beside the delay lines, their data ran east under the delay lines' row and the router stopped
# on 1,186 violations at the strip beneath it.
set alignment_x 122.0
put_macro [lindex $alignment 0] $alignment_x [expr {$die_y1 - [macro_height [lindex $alignment 0]]}] MY
put_macro [lindex $alignment 1] [expr {$alignment_x + [macro_width [lindex $alignment 0]] + $channel}] \
  [expr {$die_y1 - [macro_height [lindex $alignment 1]]}] R0

# SHORT FILES
# The 32x46 files stand one by one along the north edge among the logic, with full routing beneath
# each: the live line buffers between the delay lines and the alignment buffer, the previous
# reference line east of it.
proc place_singles {insts first last} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set pitch [expr {($last - $first) / ([llength $insts] - 1)}]
  set x $first
  foreach inst $insts {
    put_macro $inst $x [expr {$die_y1 - [macro_height $inst]}] MY
    set x [expr {$x + $pitch}]
  }
}
place_singles $live_line [expr {$x + 8.0}] [expr {$alignment_x - 20.0}]
place_singles $reference_line [expr {$alignment_x + 45.0}] [expr {$die_x1 - 50.0}]

check_macro_overlaps
