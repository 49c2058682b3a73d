foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}

# 1.0 CELLS
# Names are kept without DEF escapes, so that they compare equal to the database's names.
set base_cells [dict create]
set stream [open $::env(PICTURE_BASE_DEF)]
set inside 0
while {[gets $stream line] >= 0} {
  if {!$inside} {
    set inside [string match "COMPONENTS *" $line]
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    dict set base_cells [string map {\\ {}} $name] 1
  }
}
close $stream

# Failures are raised with error, since exit 1 under -gui ends the program with status 0.
if {[dict size $base_cells] == 0} {
  error "eco_picture: no components in $::env(PICTURE_BASE_DEF)"
}

read_def $::env(PICTURE_DEF)

# NEW CELLS
# Logic and repair cells go into highlight group 3 (magenta). Fill and decap cells that the ECO
# placed again around them go into group 5 (dark green), so that they stay in the background.
set logic 0
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $base_cells [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    gui::highlight_inst [$inst getName] 5
    incr fill
  } else {
    gui::highlight_inst [$inst getName] 3
    incr logic
  }
}
puts "eco_picture: [dict size $base_cells] cells in 1.0, $logic new logic cells, $fill new fill cells"
if {$logic == 0} {
  error "eco_picture: no new logic cells in $::env(PICTURE_DEF)"
}

# PICTURE
# The offscreen window has no size of its own, so the area is always given. A margin of 2 um
# keeps the die's outline in the picture, and 6 um above it leaves room for the legend.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set left [expr {[$die xMin] / double($micron) - 2}]
set bottom [expr {[$die yMin] / double($micron) - 2}]
set right [expr {[$die xMax] / double($micron) + 2}]
set top [expr {[$die yMax] / double($micron) + 6}]
gui::add_label [expr {($left + $right) / 2}] [expr {$top - 3}] \
  "new logic cells: $logic (magenta), new fill cells: $fill (dark green)" center white 12
save_image -width 1000 -area [list $left $bottom $right $top] \
  -display_option {Layers/* 0} \
  -display_option {Misc/Scale\ bar 1} \
  $::env(PICTURE_PNG)
