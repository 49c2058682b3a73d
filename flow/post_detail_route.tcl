# ECO ON THE ROUTED LAYOUT
# Paths that met at global route and miss on the routed wires are mended here, timed on the
# extracted wires, and the router then connects what changed. A threshold swap keeps the cell's
# footprint and needs no new wire. The top's last setup miss at sign-off (3.0 ps) was such a path.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
set_propagated_clock [all_clocks]

global_route -start_incremental

# INPUT REGISTERS CLOCKED EARLY
# A register behind the inputs whose setup slack is under the routed setup margin and that is
# clocked more than 10 ps before the mean arrival, which its input budget counts from, gets delay
# buffers on its own clock pin, CLOCK_DELAY_STEP ps each at the slow corner, as many as leave it
# at most 20 ps past the mean, inside the port skew limit of 37 ps. Revision B's top, whose
# reference registers 10 to 17 ps early got two buffers each at first, failed that check at
# sign-off with u_south.lane_ref_data[330] 45.3 ps past the mean. After routing, pix_swath's
# region register in revision B was clocked 28 ps early, against 5 ps late after the tree, and
# missed setup by 52.7 ps; two buffers left it at -7.0 ps.
# The step's default, 15 ps, is what the crossbar of revision B was built with. At the top the
# buffers took 22.7 to 26.3 ps each in sign-off's report (straps at offset 2.52 um): three of them
# put u_west.lane_region[7] 38 ps past the mean, its short paths then took two hold buffers
# (64 ps at the slow corner) on the pixel path as well, and it missed setup by 4.7 ps.
if {[info exists ::env(INPUT_REGISTER_PORTS)] && $::env(INPUT_REGISTER_PORTS) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set target [mean_clock_arrival clk slow]
  foreach endpoint [get_fanout -from [get_ports $::env(INPUT_REGISTER_PORTS)] -endpoints_only -flat] {
    if {[get_property $endpoint slack_max] >= $::env(ROUTED_SETUP_MARGIN)} {
      continue
    }
    set inst [$block findInst [get_full_name [$endpoint instance]]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow [get_pins [$inst getName]/CLK]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 938 "no clock arrival at [$inst getName]/CLK"
    }
    set deficit [expr {$target - ($early + $late) / 2}]
    set count [expr {min(4, int(floor(($deficit + 20.0) / $::env(CLOCK_DELAY_STEP))))}]
    if {$deficit < 10.0 || $count < 1} {
      continue
    }
    # Each buffer takes as much hold slack as it gives setup slack: a register gets no more of
    # them than its hold slack makes room for, since the repair would otherwise put hold buffers
    # on the same path. On the routed top of revision A, pix_swath's region registers 30 ps before
    # the mean had some 60 ps of hold slack, room for two.
    set hold [get_property $endpoint slack_min]
    set room [expr {int(floor(($hold - $::env(ROUTED_HOLD_MARGIN)) / $::env(CLOCK_DELAY_STEP)))}]
    if {$room < $count} {
      utl::info FLW 940 "[$inst getName]: hold slack [format %.1f $hold] ps makes room for $room of $count clock delay buffers"
      set count $room
    }
    if {$count < 1} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set feed [$clock_pin getNet]
    for {set index 0} {$index < $count} {incr index} {
      set name [string map {. _ [ _ ] _ \\ {} $ _} [$inst getName]]_clock_delay$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $delayed
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    utl::info FLW 939 "[$inst getName]: $count clock delay buffers for [format %.1f $deficit] ps before the mean arrival"
  }
}

# PARTITION OUTPUTS WITH SLOW EDGES
# A partition's output buffer is sized for the load its own constraints give (4 fF), and at the
# top some results cross the map on M6 alone. Rebuilt at the tree, revision A's top routed
# u_lane1/res_d2d[39] south around the map, 80 um of wire and 18.3 fF, and sign-off read a slew
# of 351 ps at the pin against the limit of 320 ps; no repair can put a buffer over the map. A
# partition output whose slew at the slow corner is over 90% of that limit gets a buffer at the
# pin, which the legaliser puts in the channel beside the partition, and which then drives the
# net's loads. The legaliser places it with the repairs below, and the router wires both nets
# again.
set output_slew_limit 288.0
if {[info exists ::env(BLOCK_VIEW_LATENCIES)]} {
  set block [ord::get_db_block]
  set partitions [dict keys $::env(BLOCK_VIEW_LATENCIES)]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      with_output_to_variable text {report_slews -scene slow -digits 3 [get_pins $pin]}
      if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        utl::error FLW 943 "no slew at $pin"
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew <= $output_slew_limit} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set name [string map {/ _ . _ [ _ ] _ \\ {}} $pin]_output_buffer
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
      set driven [odb::dbNet_create $block ${name}_net]
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          $load disconnect
          $load connect $driven
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $driven
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $driven
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
      utl::info FLW 944 "$pin: slew [format %.1f $slew] ps, buffered at the pin"
    }
  }
  utl::info FLW 945 "$count partition outputs buffered at the pin"
}

# THRESHOLD SWAPS AND SIZES
# The top's scan_out[34] kept -2.5 ps after the threshold swaps alone.
repair_timing -setup -sequence vt_swap,sizeup -setup_margin $::env(ROUTED_SETUP_MARGIN)

# HOLD ON THE ROUTED LAYOUT
# Hold repair after the tree stops at a share of the instance count. At the top, where every
# pixel and reference input needs hold buffers before its register, it stopped with 21 endpoints
# left, and revision B's pix_valid register missed hold by 21.8 ps once routed. The last misses
# get buffers here.
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ROUTED_SETUP_MARGIN)

# Faster cells can break hold, and the repair then adds hold buffers, which need wires.
detailed_placement
global_route -end_incremental
if {![design_is_routed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
