foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ECO CELLS AND NETS
# The spares that the ECO used go into highlight group 3 (magenta), the stream error register and
# its AO32 into group 1 (yellow), and the nets routed again into group 2 (cyan). Failures are
# raised with error, since exit 1 under -gui ends the program with status 0.
set box ""
proc grow {rect} {
  if {$::box eq ""} {
    set ::box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  } else {
    lassign $::box x0 y0 x1 y1
    set ::box [list [expr {min($x0, [$rect xMin])}] [expr {min($y0, [$rect yMin])}] \
      [expr {max($x1, [$rect xMax])}] [expr {max($y1, [$rect yMax])}]]
  }
}
foreach {list group} [list $::env(PICTURE_SPARES) 3 $::env(PICTURE_NETS) 2] {
  set stream [open $list]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $names {
    if {$group == 3} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "stream_picture: no spare $name"
      }
      gui::highlight_inst $name 3
      grow [$inst getBBox]
    } else {
      if {[$block findNet $name] eq "NULL"} {
        error "stream_picture: no net $name"
      }
      gui::highlight_net $name 2
    }
  }
}
set flop [$block findInst {u_west.stream_error$_SDFF_PP0_}]
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
foreach inst [list $flop $gate] {
  gui::highlight_inst [$inst getName] 1
  grow [$inst getBBox]
}

# PICTURE
# The cells with 15 um round them, and room above for the legend.
set micron [expr {double([$block getDbUnitsPerMicron])}]
lassign $box x0 y0 x1 y1
set left [expr {$x0 / $micron - 15}]
set bottom [expr {$y0 / $micron - 15}]
set right [expr {$x1 / $micron + 15}]
set top [expr {$y1 / $micron + 22}]
gui::add_label [expr {($left + $right) / 2}] [expr {$top - 3}] \
  "stream ECO: spares used (magenta), register and AO32 (yellow), nets routed again (cyan)" center white 12
save_image -width 1200 -area [list $left $bottom $right $top] \
  -display_option {Layers/* 0} \
  -display_option {Instances/Physical/* 0} \
  -display_option {Misc/Scale\ bar 1} \
  $::env(PICTURE_PNG)
