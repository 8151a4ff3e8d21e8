# Picture of the placed design, without the supply grid

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def build/place/gse.def
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/place/gse.png

