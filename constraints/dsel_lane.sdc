# MODE
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
}
if {$timing_mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not $timing_mode"
}

# CLOCK
if {$timing_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 740.7
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The register files have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# DRIVERS AND LOADS
# Timing views are written without drivers, because the view would count the driver into every arc.
if {![info exists ::env(TIMING_VIEW)] || $::env(TIMING_VIEW) ne "1"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Top registers drive every data input (pixels, references, register bus and the reset stage).
# Their clock-to-output and the top's wire to the lane edge take a quarter of the period.
set from_top [expr {0.25 * $clk_period}]
set top_inputs [get_ports {rst_n pix_* ref_valid ref_line ref_data* cb_req cb_write cb_addr* cb_wdata*}]
set_input_delay {*}$core -max $from_top $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

# A lane-to-crossbar path has one cycle, of which the lane keeps 40%, the top's wire takes 20% and
# the crossbar 40%.
set to_crossbar [expr {0.60 * $clk_period}]
set_output_delay {*}$core -max $to_crossbar [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# A top register takes the credit and the read data, so half the period covers its wire and setup.
set to_top [expr {0.50 * $clk_period}]
set_output_delay {*}$core -max $to_top [get_ports {ref_credit cb_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {ref_credit cb_rdata*}]

# A chain starts and ends at a flop near its pin, and the top's wire to the north pins takes the other half.
set scan_share [expr {0.50 * $clk_period}]
set_input_delay {*}$core -max $scan_share [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max $scan_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
