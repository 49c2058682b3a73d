foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The longer side of the picture is 1600 pixels.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(1600 * min(1.0, double([$die dx]) / [$die dy]))}]
set supplies [info exists ::env(PICTURE_SUPPLIES)]
save_image -width $width \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option {Instances/Physical/* 0} \
  -display_option {Misc/Scale\ bar 1} \
  $::env(PICTURE_PNG)
