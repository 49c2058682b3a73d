source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_stream_edited.odb 6_stream_level.sdc
set block [ord::get_db_block]

# SCRATCH SESSION
# As for the spare cells' tie nets: every other net becomes a special net that keeps its wires
# and vias as shapes of its own, so that the router routes the ECO's nets alone and moves no
# other wire. Only the ECO nets' wiring is taken from this session (stream_load.tcl).
set stream [open $::env(RESULTS_DIR)/6_stream_nets.txt]
set eco_nets [split [string trim [read $stream]] "\n"]
close $stream
set routed [dict create]
foreach name $eco_nets {
  dict set routed $name 1
}

set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 1010 "$held nets held as special nets, [llength $eco_nets] ECO nets to route"

# ROUTE
# The ECO nets get every layer of the flow. Kept to M2 to M4 like the tie nets, the register's A1
# net, which ran on M5 to M7 before, took 32 fF and a slew of 220 ps, and a path from pix_valid
# missed by 24 ps. A violation left after the router's iterations stops the stage: no cell may
# move to make room.
#
# They are routed at twice the layers' spacing. At the usual spacing the new wires beside the
# register's cone raised a neighbouring net's capacitance by 2 fF, and a path from pix_valid to
# line_index lost 6 ps. The rule only places the wires: their widths are the usual ones, and the
# final layout takes them as plain wires.
create_ndr -name stream_eco_spacing -spacing *2
foreach name $eco_nets {
  assign_ndr -ndr stream_eco_spacing -net $name
}
set report $::env(REPORTS_DIR)/6_stream_route_drc.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $report -droute_end_iter 20 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set stream [open $report]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
if {$violations > 0} {
  utl::error FLW 1011 "$violations routing violations left on the ECO nets ($report)"
}
foreach name $eco_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    utl::error FLW 1012 "ECO net $name has no wiring"
  }
}
write_def $::env(RESULTS_DIR)/6_stream_scratch.def
