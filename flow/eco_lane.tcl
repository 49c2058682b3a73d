source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]

# START CELLS
# Every cell of the routed layout keeps its place, and is locked while the new cells are
# legalized. Those that the new cones leave without a load are removed.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}
# A start net's pins, to find the nets whose pins the ECO changes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}

proc lock_start_cells {} {
  foreach name [dict keys $::start_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {} {
  foreach {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [lindex $start 0] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Every step that places reports a start cell that it moved.
proc moved_start_cells {step} {
  set moved {}
  foreach {name start} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $start status x y
    if {[$inst getLocation] ne [list $x $y]} {
      lappend moved "$name ($status, [$inst getPlacementStatus])"
    }
  }
  utl::info FLW 956 "$step: [llength $moved] start cells moved [lrange $moved 0 9]"
  return [llength $moved]
}

remove_fillers
global_route -start_incremental

# OLD CONES
# Every gate of the score registers' old fan-in cones that the new cones leave without a load
# (flow/eco_cones.py lists them) is removed before the netlist step. Left in, the step kept 2,201
# of them wherever it could prove a net of theirs equal to one of the new cones', and the new cones
# then ran through gates sized and placed for 1.0: 807 cells came and 299 went, and closing setup
# took 989 buffers (ECO E6). Without them the new cones come whole, as synthesis made them.
set stream [open $::env(ECO_DEAD_CELLS)]
set dead_names [split [string trim [read $stream]] "\n"]
close $stream
foreach name $dead_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $start_cells $name]} {
    utl::error FLW 965 "$name, a dead gate of the old cones, is not a start cell"
  }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 966 "[llength $dead_names] gates of the old cones removed"

# NEW CONES
# The target netlist is the routed layout's own with the changed registers' fan-in cones taken
# from the patched synthesis (flow/eco_cones.py). The netlist step changes the layout until every
# register, block and port gets the target's signal, and keeps the cells whose nets it proves
# equal to the target's. The detailed wires of every net whose pins change are removed.
source $::env(ECO_NETLIST_TCL)
moved_start_cells "netlist"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells $inst
  }
}
set removed_cells {}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells $name
  }
}
set new_nets [dict create]
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    dict set new_nets [$net getName] 1
  }
}
utl::info FLW 953 "[llength $new_cells] cells added, [llength $removed_cells] removed, [dict size $new_nets] nets added"

# PLACEMENT OF THE NEW CELLS
# Global placement spreads the new cells over the free sites among the locked start cells, from
# where the netlist step put them, and the legalizer then gives them sites. Legalized straight
# from the netlist step's places, 1,416 of the 2,518 new cells moved over 12 rows and more, and
# the route was left with 12,200 violations; after global placement at a target density of 0.8
# it closed with none.
lock_start_cells
global_placement -incremental -density 0.8
unlock_start_cells
moved_start_cells "global placement of the new cells"
lock_start_cells
detailed_placement
unlock_start_cells
moved_start_cells "placement of the new cells"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1

# TIMING OF THE NEW CELLS
# Repair may change the copied cones only: every start cell and net is dont_touch, and the clock
# tree with it. Setup is repaired without its buffering step (-skip_buffering), since every cell
# that repair adds counts into the ECO's growth: with that step, repair spent 240 to 280 buffers on
# the last 20 ps of either round, where sizing and the splits below closed them. Its other moves
# still add a few buffers (65 in the first round of the ECO of record).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_route.spef
read_spef $::env(RESULTS_DIR)/6_eco_route.spef
set_propagated_clock [all_clocks]

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set start_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend start_insts [$inst getName]
  }
}
# A start net whose pins changed may be buffered: new cones that share an old signal load its
# driver, which stays as it is (an INVxp33 of the 1.0 repair drove 11 new loads at 813 ps of slew).
# Clock nets stay as they are, since repair would otherwise adjust the tree for a near miss.
set kept_nets {}
set changed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $new_nets $name] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getSigType] eq "SIGNAL" && [dict exists $start_nets $name] && [dict get $start_nets $name] ne [net_pins $net]} {
    incr changed_nets
    continue
  }
  lappend kept_nets $name
}
utl::info FLW 958 "$changed_nets start nets with changed pins may take repair buffers"
set_dont_touch [get_cells $start_insts]
set_dont_touch [get_nets $kept_nets]
report_worst_slack -max
report_worst_slack -min

# Repair makes room for a larger cell by moving its neighbours, start cells too, unless they are
# locked (seven moved by a site in the first ECO run).
global_route -start_incremental
lock_start_cells
repair_design
set sizing_only {-skip_buffering -skip_gate_cloning}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$sizing_only

# START CELLS ON MISSING PATHS
# A start cell that the new cones reuse on a path that still misses is replaced by a copy in its
# own place, so that repair may size it like a new cell. The start cell counts as removed.
for {set round 1} {$round <= 8 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {incr round} {
  set copied 0
  set on_paths [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set sta_inst [[get_property $point pin] instance]
      if {$sta_inst ne "NULL"} {
        dict set on_paths [get_full_name $sta_inst] 1
      }
    }
  }
  foreach name [dict keys $on_paths] {
    if {1} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $start_cells $name] || [[$inst getMaster] isSequential]
          || [[$inst getMaster] getType] ne "CORE" || [string match clkbuf* $name]} {
        continue
      }
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set orient [$inst getOrient]
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      foreach {pin_name net} $connections {
        $net setDoNotTouch 0
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      set copy_name eco_copy_[string map {. _ [ _ ] _ \\ {} $ _} $name]
      set copy [odb::dbInst_create $block $master $copy_name]
      $copy setOrient $orient
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach {pin_name net} $connections {
        [$copy findITerm $pin_name] connect $net
      }
      dict set new_names $copy_name 1
      incr copied
    }
  }
  utl::info FLW 963 "round $round: $copied start cells on missing paths replaced by copies in place"
  if {$copied == 0} {
    break
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$sizing_only
}
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
unlock_start_cells
moved_start_cells "placement after repair"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_repair_drc.rpt -verbose 1

# SECOND ROUND
# The first round's repair is timed on the wires from before it; once they are routed, the new
# cells are repaired again on their extracted wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_repair.spef
read_spef $::env(RESULTS_DIR)/6_eco_repair.spef
report_worst_slack -max
global_route -start_incremental
lock_start_cells

# LOADS OF START REGISTERS
# A start register whose output the new cones load 40 times and more cannot be sized, since
# sequential start cells are never copied. Its loads with over 80 ps of setup slack go behind one
# buffer, so that the register drives the late loads alone. In a trial on the routed wires of the
# first round, the shift register of stage 8 drove 65 loads at 142 ps of slew, its path missed by
# 6.8 ps, and sizing alone ended at -1.5 ps; with two such splits it reached +5.6 ps.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 40 || ![[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set early {}
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slack_max] > 80} {
      lappend early $pin
    }
  }
  if {[llength $early] > 0} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $early -buffer_name eco_split -net_name eco_split
    utl::info FLW 967 "[$net getName] of [[$driver getInst] getName]: [llength $early] of [llength $loads] loads behind a buffer"
    incr split
  }
}
utl::info FLW 968 "$split register outputs split"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$sizing_only
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
unlock_start_cells
moved_start_cells "placement in the second round"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_final_drc.rpt -verbose 1

# FILL AND SAVE
# The repair's dont_touch marks are stored in the database, and are taken off before it is saved.
unset_dont_touch [get_cells $start_insts]
unset_dont_touch [get_nets $kept_nets]
filler_placement $::env(FILL_CELLS)
global_connect
if {[moved_start_cells "fill"] > 0} {
  utl::error FLW 957 "start cells moved"
}
check_placement
set removed_cells {}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells $name
  }
}
set file [open $::env(RESULTS_DIR)/6_eco_removed.txt w]
puts $file [join [lsort $removed_cells] "\n"]
close $file
utl::info FLW 964 "[llength $removed_cells] start cells removed in all"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
