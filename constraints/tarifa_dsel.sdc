# MODE
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $timing_mode"
}

# CLOCKS
if {$timing_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 740.7
}
set host_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 22 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

# TEST PINS
# Each mode holds scan_en and test_mode by case analysis, low in func and high in shift. The layout
# flow sets SCAN_PINS_FREE to leave them free, so that repair also sees the shift paths.
if {![info exists ::env(SCAN_PINS_FREE)] || $::env(SCAN_PINS_FREE) ne "1"} {
  set test_level [expr {$timing_mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_level [get_ports scan_en]
  set_case_analysis $test_level [get_ports test_mode]
} else {
  # The test pins change only in shift, at 100 MHz, so in the flow they may take 13 core cycles
  # to reach the scan flops and clock gates. Sign-off holds them by case analysis instead.
  set_multicycle_path -setup 13 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 12 -from [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The region map has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# REGISTER PORT CROSSINGS
# Address, direction and write data stay stable while cfg_req is high, and clk takes them two edges
# after the synchronized request. A path from host_clk may therefore use the host's 4 ns and one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk] [expr {4000 + $clk_period}]
# The synchronizer and the held data make hold across the crossing meaningless.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]

# The acknowledge and the read data leave clk registers, and host_clk samples the read data only after
# the acknowledge has passed its synchronizer. One clk period keeps their skew far below that.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk] $clk_period
# The synchronizer and the held data make hold across the crossing meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# ASYNCHRONOUS RESETS
# Both resets enter two-flop synchronizers. Within one clk period they reach the first stage in the
# cycle that the minimum reset lengths count on.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n host_rst_n}] $clk_period
# A synchronizer samples the reset in its own time, so hold has no meaning there.
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# The host reset pin also masks cfg_ack directly, so that the acknowledge is low for the whole reset.
# The host samples cfg_ack in its own clock and keeps 4 ns of that cycle, as for the other outputs.
set_max_delay -ignore_clock_latency -from [get_ports host_rst_n] -to [get_ports cfg_ack] $host_period

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival host_clk]

# The pixel receivers abut the west edge and use 300 ps of the cycle.
set_input_delay {*}$core -max 300 [get_ports pix_*]
set_input_delay {*}$core -min 0 [get_ports pix_*]

# The frame-store controller sits across a channel and uses 370 ps each way.
set_input_delay {*}$core -max 370 [get_ports {ref_valid* ref_line* ref_data*}]
set_input_delay {*}$core -min 0 [get_ports {ref_valid* ref_line* ref_data*}]
set_output_delay {*}$core -max 370 [get_ports ref_credit*]
set_output_delay {*}$core -min 0 [get_ports ref_credit*]

# The results must reach the pins 330 ps before the next edge.
set_output_delay {*}$core -max 330 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# The host uses 4 ns of its 10 ns cycle each way.
set_input_delay {*}$host -max 4000 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$host -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$host -max 4000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$host -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Chain 43 holds the host_clk flops, because a chain never mixes clocks. A quarter of the period
# each way leaves the rest to the top's wire and the partition behind it.
set host_chain 43
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $host_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_share [expr {0.25 * $clk_period}]
set host_scan_share [expr {0.25 * $host_period}]
set_input_delay {*}$core -max $core_scan_share [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max $core_scan_share [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$host -max $host_scan_share [get_ports "scan_in\[$host_chain\]"]
set_input_delay {*}$host -min 0 [get_ports "scan_in\[$host_chain\]"]
set_output_delay {*}$host -max $host_scan_share [get_ports "scan_out\[$host_chain\]"]
set_output_delay {*}$host -min 0 [get_ports "scan_out\[$host_chain\]"]
