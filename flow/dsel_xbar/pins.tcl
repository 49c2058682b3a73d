source [file join [file dirname [info script]] .. floorplan_util.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1

# WEST
# The four lanes' results and sidebands take the whole edge, lane 0 at the north, each lane's bits
# together.
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {bus width} {lane_valid 1 lane_line 1 lane_swath 1 lane_region 4 lane_d2d 64 \
    lane_d2d_valid 1 lane_abs 64 lane_array 64 lane_array_valid 1 lane_array_pitch 2} {
    lappend lanes {*}[lrange [port_bits $bus] [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
  }
}
spread_pins $lanes west [expr {$die_y1 - 1.0}] [expr {$die_y0 + 1.0}] M4

# SOUTH
# The west edge has no room left, so the register bus, clock, reset and scan face the top's south
# channel, under the steering logic between the column pairs. Revision B leaves them in place.
set control [concat [port_bits cb_req] [port_bits cb_write] [port_bits cb_addr] [port_bits cb_wdata] \
  [port_bits cb_rdata] [port_bits rst_n] [port_bits scan_en] [port_bits test_mode] \
  [port_bits scan_in] [port_bits scan_out]]
spread_pins $control south [expr {$die_x0 + 48.0}] [expr {$die_x0 + 88.0}] M3
spread_pins [port_bits clk] south [expr {$die_x0 + 90.0}] [expr {$die_x0 + 90.0}] M3

# EAST
# Slots leave in order, slot 0 at the south.
set results [concat [port_bits res_data] [port_bits res_valid] [port_bits res_line] [port_bits res_swath]]
spread_pins $results east [expr {$die_y0 + 1.0}] [expr {$die_y1 - 1.0}] M4
