# Picture of a placed or routed design, without the supply grid

source flow/settings.tcl
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def build/$stage/gse.def
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/$stage/gse.png
