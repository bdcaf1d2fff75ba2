foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "3_place.def"}]
read_def $def

# Cells are drawn as placement density, since single cells vanish at a
# resolution that keeps the file small. The routed layout shows its wires
# from met2 up, since met1 and li1 cover the rows at that scale.
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Misc/Instances/Names} false} -display_option {{Shape Types/Pins} false} \
    -display_option {Layers/li1 false} -display_option {Layers/met1 false} $::env(PICTURE)
} else {
  save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/* false} -display_option {{Misc/Instances/Names} false} \
    -display_option {{Heat Maps/Placement Density} true} $::env(PICTURE)
}
