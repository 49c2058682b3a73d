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
# Upright with its pins west, towards the map control in the channel beside it. Turned to MY or
# R180, a third of its pins would face the notch's edge above the crossbar with no channel there.
lassign [dict get $layout map] x y
put_macro [macros_of fakeram7_2048x39 *u_map* 1] $x $y R0

# CHANNEL WEST OF THE MAP
if {$::env(CHANNEL_BLOCKAGE) ne ""} {
  lassign [split $::env(CHANNEL_BLOCKAGE) :] blockage_y0 blockage_y1
  lassign [lindex [dict get $layout lanes] 0] lane_x lane_y lane_width
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu [expr {$lane_x + $lane_width}]] \
    [dbu $blockage_y0] [dbu [lindex [dict get $layout map] 0]] [dbu $blockage_y1]]
  $blockage setSoft
}

check_macro_overlaps
