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

# VERTICAL CHANNEL
# Lane 0's results, the register bus and the map control pass the notch's corner in the 12 um
# channel. With the top's own cells there as well, 1,593 nets had to cross the edge of the
# stretch beside lane 1 on 1,431 tracks. The global placer keeps out of the channel from
# CHANNEL_BLOCKAGE's first to its second height, and only repair buffers go there.
if {$::env(CHANNEL_BLOCKAGE) ne ""} {
  lassign [split $::env(CHANNEL_BLOCKAGE) :] blockage_y0 blockage_y1
  lassign [lindex [dict get $layout lanes] 0] lane_x lane_y lane_width
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu [expr {$lane_x + $lane_width}]] \
    [dbu $blockage_y0] [dbu [dict get $layout notch_x]] [dbu $blockage_y1]]
  $blockage setSoft
}

check_macro_overlaps
