source [file join [file dirname [info script]] layout.tcl]

set layout [top_layout]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set notch_x [dict get $layout notch_x]
set notch_y [dict get $layout notch_y]

# WEST
# Each band enters at the height of its lane, on the same tracks as the lane's own pins. The
# markers, shared by all lanes, sit in the channel between lanes 1 and 2.
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [lindex [dict get $layout lanes] $lane] x y width height
  set band [lrange [port_bits pix_data] [expr {96 * $lane}] [expr {96 * $lane + 95}]]
  spread_pins $band west [expr {$y + $height - 11.5}] [expr {$y + 1.0}] M4
}
lassign [lindex [dict get $layout lanes] 1] x y
spread_pins [concat [port_bits pix_valid] [port_bits pix_line] [port_bits pix_swath]] west \
  [expr {$y - 1.5}] [expr {$y - 3.5}] M4

# SOUTH
# References under the lanes, in the stretch where every lane takes its own. The four lanes' bits
# alternate, so each climbs straight to its lane.
lassign [lindex [dict get $layout lanes] 3] lane_x
set references {}
for {set bit 0} {$bit < 99} {incr bit} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set lane_refs [concat [lindex [port_bits ref_valid] $lane] [lindex [port_bits ref_line] $lane] \
      [lrange [port_bits ref_data] [expr {96 * $lane}] [expr {96 * $lane + 95}]] \
      [lindex [port_bits ref_credit] $lane]]
    lappend references [lindex $lane_refs $bit]
  }
}
spread_pins $references south [expr {$lane_x + 154.0}] [expr {$lane_x + 265.0}] M3

# EAST
# Results on the lower arm's east edge, on the crossbar's own tracks.
lassign [dict get $layout xbar] x y width height
set results [concat [port_bits res_data] [port_bits res_valid] [port_bits res_line] [port_bits res_swath]]
spread_pins $results east [expr {$y + 1.0}] [expr {$y + $height - 1.0}] M4

# NORTH
# Test ports of the lanes over the west channel, clocks and resets over the middle of the lanes,
# and the register port, the crossbar's and the top's chains at the east end, next to the host
# logic at the head of the vertical channel. Nothing goes over the notch.
set lane_scan [concat [port_bits scan_en] [port_bits test_mode] \
  [lrange [port_bits scan_in] 0 31] [lrange [port_bits scan_out] 0 31]]
spread_pins $lane_scan north [expr {$die_x0 + 2.0}] [expr {$die_x0 + 40.0}] M3
spread_pins [concat [port_bits clk] [port_bits rst_n]] north \
  [expr {($die_x0 + $notch_x) / 2 - 1.0}] [expr {($die_x0 + $notch_x) / 2 + 1.0}] M3
set host [concat [lrange [port_bits scan_in] 32 43] [lrange [port_bits scan_out] 32 43] \
  [port_bits host_clk] [port_bits host_rst_n] [port_bits cfg_req] [port_bits cfg_write] \
  [port_bits cfg_addr] [port_bits cfg_wdata] [port_bits cfg_ack] [port_bits cfg_rdata]]
spread_pins $host north [expr {$notch_x - 100.0}] [expr {$notch_x - 2.0}] M3
