set block [ord::get_db_block]
set limit $::env(SCAN_CHAIN_LIMIT)
set chain_bits $::env(SCAN_CHAIN_BITS)

# Follows a clock pin back through clock gates, buffers and inverters to its port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} {
        set iterm $pin
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $qn connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 911 "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}

# CHAINS PER CLOCK
# Every clock gets one chain, and the rest go to the clocks with the longest chains. Chains of one
# clock differ by at most one flop.
set chain_count [llength $chain_bits]
if {[dict size $domains] > $chain_count} {
  utl::error FLW 912 "scan stitch: [dict size $domains] clocks for $chain_count chains"
}
set shares [dict create]
dict for {clock flops} $domains {
  dict set shares $clock 1
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {clock flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $clock]}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# ORDER BY LOCATION
# Each clock's flops are cut into bands of equal count from north to south. A chain runs east
# along the north half of its band and back west along the south half, so it starts and ends
# near the west edge.
set chains {}
foreach clock [lsort [dict keys $domains]] {
  set flops {}
  foreach flop [dict get $domains $clock] {
    set box [$flop getBBox]
    lappend flops [list $flop [$box xMin] [$box yMin]]
  }
  set flops [lsort -real -decreasing -index 2 $flops]
  set share [dict get $shares $clock]
  set total [llength $flops]
  set start 0
  for {set band 0} {$band < $share} {incr band} {
    set end [expr {($total * ($band + 1)) / $share}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $members] / 2}]
    set north [lsort -real -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set tail [lindex $order $last]
      set order [lreplace $order $last $last]
      lappend order $tail
    }
    if {[llength $order] > $limit} {
      utl::error FLW 913 "scan stitch: chain of [llength $order] flops on $clock exceeds $limit"
    }
    lappend chains [list $clock $order]
  }
}

# STITCH
foreach bit $chain_bits chain $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 914 "scan stitch: no scan_in or scan_out port for bit $bit"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # The port was tied low in the netlist. Its tie cell goes once nothing else uses it.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set users [$tied getITerms]
    if {[llength $users] == 1} {
      set tie [[lindex $users 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  utl::info FLW 915 "scan stitch: chain $bit on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
}
