foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def 3_place.def

# Cells are drawn as placement density, since single cells vanish at a
# resolution that keeps the file small.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/* false} -display_option {{Misc/Instances/Names} false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE)
