source [file join [file dirname [info script]] layout.tcl]

set layout [top_layout]

# PARTITIONS
# Every lane is the same layout, placed without mirroring.
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [[ord::get_db_block] findInst u_lane$lane]
  lassign [lindex [dict get $layout lanes] $lane] x y
  put_macro $inst $x $y R0
}
lassign [dict get $layout xbar] x y
put_macro [[ord::get_db_block] findInst u_xbar] $x $y R0

# REGION MAP
# Upright with its pins west, towards the map control in the vertical channel.
lassign [dict get $layout map] x y
put_macro [macros_of fakeram7_2048x39 *u_map* 1] $x $y R0

check_macro_overlaps
