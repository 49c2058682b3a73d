source [file join [file dirname [info script]] .. floorplan_util.tcl]

# Positions of the notch, the lanes, the map and the crossbar, from the die and the partitions'
# own sizes. The pins and the macro placement both read them.
proc top_layout {} {
  set west_channel 6.0
  set south_channel 5.0
  set north_channel 5.0
  set east_channel 3.15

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
  # The outline's one inner corner. Revision B narrows the lower arm and leaves the notch in place.
  foreach {x y} $::env(DIE_AREA) {
    if {abs($x - $die_x0) > 0.001 && abs($x - $die_x1) > 0.001 && abs($y - $die_y0) > 0.001 && \
        abs($y - $die_y1) > 0.001} {
      set notch_x $x
      set notch_y $y
    }
  }

  # REGION MAP
  # Upright beside the lanes' east ends, its east edge on the notch's west edge, so that the map
  # and not the lower arm sets the die's height.
  set map_x [expr {$notch_x - $map_width}]
  set map_y [snap_up [expr {$die_y0 + $south_channel}] 0.048]

  # LANES
  # Stacked from the south channel up, lane 0 at the north, with equal channels between them.
  set lane_gap [expr {($die_y1 - $die_y0 - $south_channel - $north_channel - 4 * $lane_height) / 3.0}]
  set lane_x [snap_up [expr {$die_x0 + $west_channel}] 0.144]
  set lanes {}
  for {set lane 0} {$lane < 4} {incr lane} {
    set y [expr {$die_y0 + $south_channel + (3 - $lane) * ($lane_height + $lane_gap)}]
    lappend lanes [list $lane_x [snap $y 0.048] $lane_width $lane_height]
  }

  # CROSSBAR
  # The lower arm's east third, from the south channel up to the notch, one channel inside the
  # die's east edge. The east channel is 3.15 um rather than 5, so that the crossbar's supply
  # point lies on the same phase of the M7 straps as the lanes' (pdn.tcl).
  set xbar_x [snap [expr {$die_x1 - $east_channel - $xbar_width}] 0.144]
  set xbar_y [snap_up [expr {$die_y0 + $south_channel}] 0.048]

  return [dict create notch_x $notch_x notch_y $notch_y lanes $lanes \
    map [list $map_x $map_y $map_width $map_height] \
    xbar [list $xbar_x $xbar_y $xbar_width [microns [$xbar_master getHeight]]]]
}
