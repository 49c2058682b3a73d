foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# SPARES
# Spare gates and flops go into highlight group 3 (magenta), the tie cells into group 0, so that
# each group's tie marks its place. Failures are raised with error, since exit 1 under -gui ends
# the program with status 0.
set spares 0
set ties 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match *_tielo* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr ties
  } else {
    gui::highlight_inst [$inst getName] 3
    incr spares
  }
}
if {$ties == 0} {
  error "spare_picture: no spare groups in $::env(PICTURE_DEF)"
}
puts "spare_picture: $ties groups, [expr {$spares + $ties}] spare cells"

# PICTURE
# A margin of 2 um keeps the die's outline in the picture, and room above it takes the legend.
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set left [expr {[$die xMin] / double($micron) - 2}]
set bottom [expr {[$die yMin] / double($micron) - 2}]
set right [expr {[$die xMax] / double($micron) + 2}]
set top [expr {[$die yMax] / double($micron) * 1.06 + 4}]
gui::add_label [expr {($left + $right) / 2}] [expr {$top - 2 - [$die yMax] / double($micron) * 0.02}] \
  "$ties spare groups: tie cells (red), [expr {$spares + $ties}] spare cells (magenta)" center white 12
save_image -width 1200 -area [list $left $bottom $right $top] \
  -display_option {Layers/* 0} \
  -display_option {Instances/Physical/* 0} \
  -display_option {Misc/Scale\ bar 1} \
  $::env(PICTURE_PNG)
