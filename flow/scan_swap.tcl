# TOOL SETTINGS
# Settings of the layout tool that the database keeps from here on.
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# FLOP SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name with its nets.
# DFFHQNx1 to x3 keep their output. DFFHQx4 has Q and SDFHx4 only QN, so an inverter restores the
# register's output on the old net.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([1-4])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {[string match DFFHQx4* $master_name] ? "Q" : "QN"}]
  set output_net [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable
  if {$output_pin eq "Q"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    if {$output_net ne "NULL"} {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverted
  } elseif {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }
  incr swapped
}

# CLOCK GATE TEST ENABLE
# Every clock gate passes the clock while scan_en is high. A test enable that synthesis left on a
# constant is moved to scan_en.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set constant 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set constant 0
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set constant 0
    }
  }
  if {$constant} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_moved
  }
}

utl::info FLW 904 "scan swap: $swapped flops to SDFH, $inverted output inverters, $gates_moved clock gates moved to scan_en"
