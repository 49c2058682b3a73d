foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# PARTITION CHAINS
set block_chains [dict create]
foreach {master file} $::env(SCAN_BLOCK_CHAINS) {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) (\d+) ([01])} $line -> bit length inversion]} {
      dict set block_chains $master $bit [list $length $inversion]
    }
  }
  close $handle
}

# NETLIST
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)

# CHAIN TRACE
# The next stop of a chain is a flop's SI pin, a block's scan_in pin or a scan_out port, reached
# through any buffers and inverters that repair put in. The parity counts the inverters passed.
proc chain_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list block $iterm $parity $bit]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $iterm $parity]
      } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} [$master getName] -> kind]} {
        set flip [expr {$kind in {INV CKINV} ? !$parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $found
}

set chains [open $::env(SCAN_CHAINS) w]
set faults 0
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $port -> bit]} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set length 0
  set inversion 0
  set parts {}
  set end ""
  while {$end eq ""} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set end "breaks or forks after $length flops"
      break
    }
    lassign [lindex $next 0] kind object parity block_bit
    set inversion [expr {$inversion ^ $parity}]
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        # Spare flops must stay off the chains, which the shift would not notice.
        if {[string match spare_* [[$object getInst] getName]]} {
          set end "passes spare flop [[$object getInst] getName] after $length flops"
          break
        }
        incr length
        # SDFH flops drive QN only, so every flop inverts.
        set inversion [expr {!$inversion}]
        set net [[[$object getInst] findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $block_chains $master $block_bit]} {
          set end "reaches [$inst getName] chain $block_bit, which has no traced chain"
          break
        }
        lassign [dict get $block_chains $master $block_bit] block_length block_inversion
        incr length $block_length
        set inversion [expr {$inversion ^ $block_inversion}]
        lappend parts "[$inst getName]:$block_bit"
        set net [[$inst findITerm "scan_out\[$block_bit\]"] getNet]
      }
    }
    if {$length > 100000} {
      set end "loops"
    }
  }
  if {$end ne "scan_out\[$bit\]"} {
    puts "FAIL chain $bit: $end"
    incr faults
    continue
  }
  puts $chains "chain $bit $length $inversion $parts"
}
close $chains
if {$faults > 0} {
  exit 1
}
