set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own, fed from the branch above the leaf nearest its clock
# pin, so that it is clocked with its flops; hung on the leaf itself, its pins' tens of fF slowed
# the edge to 1.6 ns. Only branches that reach the SRAM's old net through buffers and an even
# count of inverters count, so that no SRAM ends up behind a clock gate.
proc tree_source {net} {
  set inverters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    if {[string match INV* $master]} {
      incr inverters
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set source [tree_source $net]
  if {$parent eq "NULL" || $source eq "" || [lindex $source 1] % 2 != 0} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $parent [lindex $source 0] $x $y [[[$driver getInst] getMaster] getName]]
}

# The rails beside an SRAM are cut short by it and its halo, and a clock buffer at the pin dropped
# the supply by over 1% at 1.35 GHz. Each buffer stands under the nearest M5 supply strap
# outside the SRAM instead.
proc strap_x {pin_x pin_y} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 1.0]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set best $pin_x
  set best_distance ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || $pin_y < [$wire yMin] || $pin_y > [$wire yMax]} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set over_macro 0
      foreach box $macros {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $pin_y > [$box yMin] - $margin && $pin_y < [$box yMax] + $margin} {
          set over_macro 1
        }
      }
      set distance [expr {abs($x - $pin_x)}]
      if {!$over_macro && ($best_distance eq "" || $distance < $best_distance)} {
        set best $x
        set best_distance $distance
      }
    }
  }
  return $best
}

# The SRAMs of a branch share one buffer beside the branch's driver, fed from the same net as that
# driver, so that they keep their depth in the tree. Their own buffers' wires, hung on the branch
# itself, slowed its edge to 69 ps, and the leaf at the far end of its longest wire then clocked
# the lane's reference pointers 73 ps after the mean.
set ::sram_branches [dict create]
proc sram_branch {net vt} {
  set name [$net getName]
  if {[dict exists $::sram_branches $name]} {
    return [dict get $::sram_branches $name]
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt] ${name}_srambuf]
  set branch [odb::dbNet_create $block ${name}_sram]
  $branch setSigType CLOCK
  set feed $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      $buffer setLocation $x $y
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set feed [$input getNet]
      }
    }
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $branch
  $buffer setPlacementStatus PLACED
  dict set ::sram_branches $name $branch
  return $branch
}

set srams [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin inst_name pin_name net_name
  dict lappend srams $inst_name [list $pin_name $net_name]
}

dict for {inst_name pins} $srams {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf parent source x y master
    if {$source ne $net_name} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
      set best_master $master
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "no branch of the $net_name tree for $inst_name"
  }

  regexp {_ASAP7_75t_(\w+)$} $best_master -> vt
  set name [string map {. _ [ _ ] _ \\ {}} $inst_name]_clkbuf
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt] $name]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [sram_branch $best $vt]
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $clock_net
  }
  $buffer setLocation [strap_x $pin_x $pin_y] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "$inst_name clocked by $name on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its leaf"
}

# CONSTRAINTS
# The port budgets follow the tree only once it exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# The tree builder balances the top's registers against each partition's latest register, the
# max_clock_tree_path of its view, while the port budgets of both levels count from the mean
# arrival. Delay buffers go onto each partition's clock pin until the mean arrival of its
# registers meets that of the top's registers at the slow corner. That mean is the pin's arrival
# plus the view's mean latency at the slew the pin sees, which the view gives for a set of slews.
# With BUFx4 buffers alone, one buffer of 45 ps put the crossbar's pin 21.7 ps past its target,
# and the crossbar's 55 ps slew another 14 ps: flat timing found its registers 40 ps behind the
# top's, and the mean of all registers, from which the chip's input budgets count, 10 ps behind
# the top's own (setup -6.7 ps on pix_swath). Each buffer is now the size, from a list, that
# lands nearest the target, and buffers are added only while they bring the pin nearer.
proc clock_pin_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 934 "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc clock_pin_slew {pin} {
  with_output_to_variable text {report_slews -scene slow -digits 3 [get_pins $pin]}
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "no slew at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Linear between the table's slews, and along the last two rows beyond them.
proc latency_at_slew {table slew} {
  set rows [lsort -real -index 0 $table]
  set last [expr {[llength $rows] - 1}]
  set index 0
  while {$index < $last - 1 && $slew > [lindex $rows [expr {$index + 1}] 0]} {
    incr index
  }
  lassign [lindex $rows $index] s0 l0
  lassign [lindex $rows [expr {$index + 1}]] s1 l1
  return [expr {$l0 + ($l1 - $l0) * ($slew - $s0) / ($s1 - $s0)}]
}

# The partition's mean register arrival less the top's.
proc partition_offset {pin table top_mean} {
  estimate_parasitics -placement
  return [expr {[clock_pin_arrival $pin] + [latency_at_slew $table [clock_pin_slew $pin]] - $top_mean}]
}

set delay_masters {}
foreach size {2 3 4 5 6f 8 10 12f 16f 24} {
  set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
  if {$master ne "NULL"} {
    lappend delay_masters $master
  }
}

if {[info exists ::env(BLOCK_VIEW_LATENCIES)]} {
  set top_mean [mean_clock_arrival clk slow]
  foreach {master file} $::env(BLOCK_VIEW_LATENCIES) {
    set stream [open $file]
    set table {}
    foreach line [split [string trim [read $stream]] "\n"] {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
        utl::error FLW 942 "$file: '$line' is no slew and latency"
      }
      lappend table $line
    }
    close $stream
    if {[llength $table] < 2} {
      utl::error FLW 942 "$file: fewer than two slews"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set pin [$inst getName]/clk
      set iterm [$inst findITerm clk]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set before [partition_offset $pin $table $top_mean]
      set offset $before
      set chain {}
      while {$offset < -1.0 && [llength $chain] < 12} {
        set name [$inst getName]_clock_delay[llength $chain]
        set buffer [odb::dbInst_create $block [lindex $delay_masters 0] $name]
        set delayed [odb::dbNet_create $block ${name}_net]
        $delayed setSigType CLOCK
        set feed [$iterm getNet]
        [$buffer findITerm A] connect $feed
        $iterm disconnect
        $iterm connect $delayed
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        set best ""
        foreach candidate $delay_masters {
          $buffer swapMaster $candidate
          set trial [partition_offset $pin $table $top_mean]
          if {$best eq "" || abs($trial) < abs($best_offset)} {
            set best $candidate
            set best_offset $trial
          }
        }
        if {abs($best_offset) >= abs($offset) - 0.5} {
          $iterm disconnect
          $iterm connect $feed
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $delayed
          break
        }
        $buffer swapMaster $best
        set offset $best_offset
        lappend chain [$best getName]
      }
      estimate_parasitics -placement
      utl::info FLW 935 "$pin: delay buffers [expr {[llength $chain] ? [join $chain ,] : "none"}];\
        registers' mean [format %.1f $before] ps from the top's before, [format %.1f $offset] ps after,\
        slew [format %.1f [clock_pin_slew $pin]] ps"
    }
  }
}
# INPUT REGISTERS
# The input budgets count from the mean arrival, but the tree builder clocked some of the
# registers behind the inputs well before it: the reference registers along the south edge 78 ps
# early (flat timing missed by 0.4 ps), and pix_swath's region register 68 ps early (setup missed
# by 52.7 ps). On each leaf, the registers that INPUT_REGISTER_PORTS reach and that are clocked
# more than 10 ps early move onto a buffer chain of their own, until their mean arrival meets the
# mean of all registers at the slow corner.
proc pins_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {[info exists ::env(INPUT_REGISTER_PORTS)] && $::env(INPUT_REGISTER_PORTS) ne ""} {
  set target [mean_clock_arrival clk slow]
  set by_leaf [dict create]
  foreach endpoint [get_fanout -from [get_ports $::env(INPUT_REGISTER_PORTS)] -endpoints_only -flat] {
    set inst [$block findInst [get_full_name [$endpoint instance]]]
    if {$inst eq "NULL" || ![string match {*DFF*} [[$inst getMaster] getName]] && \
        ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend by_leaf [[$iterm getNet] getName] $iterm
    }
  }
  set moved 0
  set found 0
  dict for {leaf_name iterms} $by_leaf {
    set early {}
    foreach iterm [lsort -unique $iterms] {
      incr found
      set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      if {[clock_pin_arrival $pin] < $target - 10.0} {
        lappend early $iterm
      }
    }
    if {[llength $early] == 0} {
      continue
    }
    set pins [lmap iterm $early {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set before [pins_mean_arrival $pins]
    set x 0
    set y 0
    foreach iterm $early {
      lassign [$iterm getAvgXY] found_xy pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $early]}]
    set y [expr {$y / [llength $early]}]
    set feed [$block findNet $leaf_name]
    set arrival $before
    set step 20.0
    set count 0
    while {$target - $arrival > $step / 2 && $count < 8} {
      set name [string map {. _ [ _ ] _ \\ {}} $leaf_name]_input_delay$count
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $delayed
      foreach iterm $early {
        $iterm disconnect
        $iterm connect $delayed
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $delayed
      estimate_parasitics -placement
      set next [pins_mean_arrival $pins]
      set step [expr {max(5.0, $next - $arrival)}]
      set arrival $next
      incr count
    }
    incr moved [llength $early]
    utl::info FLW 936 "$leaf_name: [llength $early] input registers behind $count buffers, clock at [format %.1f $before] now [format %.1f $arrival], target [format %.1f $target]"
  }
  utl::info FLW 937 "$moved of $found input registers moved onto delay buffers, towards the mean arrival of [format %.1f $target]"
}

global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
write_def $::env(RESULTS_DIR)/4_cts.def
