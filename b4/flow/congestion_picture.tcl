# Routing congestion of the placed gse_b4 over its layout, from a global route of this session

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def build/place/gse.def

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -allow_congestion

save_image -resolution 0.2 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} build/place/congestion.png

# The map holds data only once it has been drawn
gui::dump_heatmap Routing build/place/congestion.csv
