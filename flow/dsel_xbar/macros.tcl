source [file join [file dirname [info script]] .. floorplan_util.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1

# RETIMING COLUMNS
# One column of three buffers a lane, lane 0 at the west. The columns pair off face to face, the
# western one of each pair with its pins east, around a channel for their own choice logic. The
# steering logic takes the middle between the pairs.
set channel 12.0
set margin 8.0
set gap 0.96
set width [macro_width [lindex [macros_of fakeregfile_128x64 *g_retime*0*u_array* 1] 0]]
set height [macro_height [lindex [macros_of fakeregfile_128x64 *g_retime*0*u_array* 1] 0]]
set column_x [list \
  [expr {$die_x0 + $margin}] \
  [expr {$die_x0 + $margin + $width + $channel}] \
  [expr {$die_x1 - $margin - 2 * $width - $channel}] \
  [expr {$die_x1 - $margin - $width}]]
set column_orient {MY R0 MY R0}
set column_y [expr {($die_y0 + $die_y1 - 3 * $height - 2 * $gap) / 2}]

for {set lane 0} {$lane < 4} {incr lane} {
  set y $column_y
  foreach detector {u_array u_d2d u_abs} {
    set inst [macros_of fakeregfile_128x64 "*g_retime*$lane*u_retime.$detector.*" 1]
    put_macro $inst [lindex $column_x $lane] $y [lindex $column_orient $lane]
    set y [expr {$y + $height + $gap}]
  }
}

check_macro_overlaps
