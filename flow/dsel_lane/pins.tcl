source [file join [file dirname [info script]] .. floorplan_util.tcl]

lassign [die_box] die_x0 die_y0 die_x1 die_y1

# WEST
# Pixels enter along the whole edge, at the height of the lane in the top. Scan sits at the north
# end, where every chain starts and ends.
set scan [concat [port_bits scan_en] [port_bits test_mode] [port_bits scan_in] [port_bits scan_out]]
set markers [concat [port_bits pix_valid] [port_bits pix_line] [port_bits pix_swath] [port_bits pix_region]]
spread_pins $scan west [expr {$die_y1 - 1.0}] [expr {$die_y1 - 6.0}] M4
spread_pins $markers west [expr {$die_y1 - 7.5}] [expr {$die_y1 - 10.0}] M4
spread_pins [port_bits pix_data] west [expr {$die_y1 - 11.5}] [expr {$die_y0 + 1.0}] M4

# SOUTH
# References climb from the south edge of the top, east of the alignment buffer, under the previous
# reference line, where no tall file stands over the edge.
set references [concat [port_bits ref_valid] [port_bits ref_line] [port_bits ref_data] [port_bits ref_credit]]
spread_pins $references south [expr {$die_x0 + 154.0}] [expr {$die_x0 + 265.0}] M3

# EAST
# The register bus and the reset come from the top's vertical channel, and results leave down it.
set control [concat [port_bits rst_n] [port_bits cb_req] [port_bits cb_write] [port_bits cb_addr] \
  [port_bits cb_wdata] [port_bits cb_rdata]]
set results {}
foreach bus {res_valid res_line res_swath res_region res_d2d res_d2d_valid res_abs res_array \
  res_array_valid res_array_pitch} {
  lappend results {*}[port_bits $bus]
}
spread_pins $control east [expr {$die_y1 - 1.0}] [expr {$die_y1 - 10.0}] M4

# The results keep to the edge's south 24 um, at two and a half tracks a pin. Spread over the
# whole edge, lane 1's upper results joined lane 0's in the top's vertical channel past the
# notch's corner, which overflowed there.
spread_pins $results east [expr {$die_y0 + 25.0}] [expr {$die_y0 + 1.0}] M4

# NORTH
# The clock enters near the middle, so the lane's tree reaches both ends alike, in the gap east of
# the alignment buffer. Pins are placed before the macros, so the gap is named here.
set clock_x [expr {$die_x0 + 157.0}]
spread_pins [port_bits clk] north $clock_x $clock_x M3
