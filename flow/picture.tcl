foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The longer side of the picture is 1600 pixels, unless PICTURE_SIZE gives another. Routed
# layouts are drawn smaller, since their wires compress badly.
set size [expr {[info exists ::env(PICTURE_SIZE)] ? $::env(PICTURE_SIZE) : 1600}]
set die [[ord::get_db_block] getDieArea]
set width [expr {int($size * min(1.0, double([$die dx]) / [$die dy]))}]
set supplies [info exists ::env(PICTURE_SUPPLIES)]
save_image -width $width \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option {Instances/Physical/* 0} \
  -display_option {Misc/Scale\ bar 1} \
  $::env(PICTURE_PNG)
