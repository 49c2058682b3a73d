source [file join [file dirname [info script]] .. floorplan_util.tcl]

# Positions of the notch, the lanes, the map and the crossbar, from the die and the partitions'
# own sizes. The pins and the macro placement both read them.
proc top_layout {} {
  set west_channel 6.0
  set south_channel 5.0
  set map_channel 8.0
  set east_channel 5.0

  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set db [ord::get_db]
  set lane_master [$db findMaster dsel_lane]
  set xbar_master [$db findMaster dsel_xbar]
  set map_master [$db findMaster fakeram7_2048x39]
  set lane_width [microns [$lane_master getWidth]]
  set lane_height [microns [$lane_master getHeight]]
  set xbar_width [microns [$xbar_master getWidth]]
  set map_height [microns [$map_master getHeight]]
  set map_width [microns [$map_master getWidth]]

  # NOTCH
  set notch_x [snap [expr {$die_x0 + 2.0 * ($die_x1 - $die_x0) / 3.0}] 0.144]
  set notch_y [snap [expr {$die_y0 + 0.6 * ($die_y1 - $die_y0)}] 0.048]

  # LANES
  # Stacked from the south channel up, lane 0 at the north, with equal channels between them.
  set lane_gap [expr {($die_y1 - $die_y0 - 2 * $south_channel - 4 * $lane_height) / 3.0}]
  set lane_x [snap_up [expr {$die_x0 + $west_channel}] 0.144]
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set y [expr {$die_y0 + $south_channel + (3 - $lane) * ($lane_height + $lane_gap)}]
    lappend lanes [list $lane_x [snap $y 0.048] $lane_width $lane_height]
  }

  # LOWER ARM
  # The map stands right under the notch's south-west corner, and the crossbar's east edge lies
  # one channel inside the die's.
  set map_x $notch_x
  set map_y [snap [expr {$notch_y - $map_height}] 0.048]
  set xbar_x [snap [expr {$die_x1 - $east_channel - $xbar_width}] 0.144]
  set xbar_y [snap [expr {$die_y0 + $south_channel}] 0.048]

  return [dict create notch_x $notch_x notch_y $notch_y lanes $lanes \
    map [list $map_x $map_y $map_width $map_height] \
    xbar [list $xbar_x $xbar_y $xbar_width [microns [$xbar_master getHeight]]]]
}
