source [file join [file dirname [info script]] .. floorplan_util.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1

# WEST
# The register bus, clock, reset and scan come in at the north end. Below them the four lanes'
# results arrive in lane order, lane 0 at the north, each lane's bits together.
set control [concat [port_bits clk] [port_bits rst_n] [port_bits cb_req] [port_bits cb_write] \
  [port_bits cb_addr] [port_bits cb_wdata] [port_bits cb_rdata] [port_bits scan_en] \
  [port_bits test_mode] [port_bits scan_in] [port_bits scan_out]]
spread_pins $control west [expr {$die_y1 - 1.0}] [expr {$die_y1 - 14.0}] M4

set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {bus width} {lane_valid 1 lane_line 1 lane_swath 1 lane_region 4 lane_d2d 64 \
    lane_d2d_valid 1 lane_abs 64 lane_array 64 lane_array_valid 1 lane_array_pitch 2} {
    lappend lanes {*}[lrange [port_bits $bus] [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
  }
}
spread_pins $lanes west [expr {$die_y1 - 16.0}] [expr {$die_y0 + 1.0}] M4

# EAST
# Slots leave in order, slot 0 at the south.
set results [concat [port_bits res_data] [port_bits res_valid] [port_bits res_line] [port_bits res_swath]]
spread_pins $results east [expr {$die_y0 + 1.0}] [expr {$die_y1 - 1.0}] M4
