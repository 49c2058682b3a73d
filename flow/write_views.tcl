source [file join [file dirname [info script]] floorplan_util.tcl]

# One corner a session. With several corners loaded, every view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The view is written without drivers on the inputs, which it would count into every arc.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib

# MEAN CLOCK ARRIVAL
# The view states the earliest and latest register only. The top balances its own registers
# against this mean, from which both levels' port budgets count.
set file [open $::env(RESULTS_DIR)/${design}_$corner.latency w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file

# MEAN CLOCK ARRIVAL BY INPUT SLEW
# The mean above is for an ideal edge on the clock pin. The top drives the pin through a buffer,
# and the partition's root buffer is slower on a slower edge: the crossbar's mean rose by 0.3 ps
# for each ps of slew at the slow corner, and with the 55 ps that a BUFx4 gave its pin, flat timing
# found its registers 40 ps behind the top's, of which the top had counted 26 ps. One line for
# each slew in ps, with the mean at that slew, lets the top read the mean at the slew it gives.
set file [open $::env(RESULTS_DIR)/${design}_$corner.latency_by_slew w]
foreach slew {0 10 20 30 40 60 80} {
  set_input_transition $slew [get_ports clk]
  puts $file [format "%d %.1f" $slew [mean_clock_arrival clk]]
}
close $file
set_input_transition 0 [get_ports clk]

# ABSTRACT
# Every occupied layer is blocked over the die, grown by the overhang of the rails. On M3 that
# covers the pins on the north and south edges and leaves the top no way into them, so the layers
# above the rails are cut back to the die.
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set in_obs 0
  set layer ""
  set result {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {$in_obs && $layer in {M3 M4 M5 M6} && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set line [format "     RECT  %g %g %g %g ;" [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
        [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
    }
    lappend result $line
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
}
