# laypnr's own steps at named points of the layout flow
# The make include points LAYOUT_HOOKS here, and flow/settings.tcl calls each proc by its point's name.

# Clock nets keep to their layers in both routers: the trunk to M6 and M7, the leaf nets to M2 to M5.
proc hook_clock_layers {trunk_nets trunk_layers leaf_nets leaf_layers} {
  set_net_routing -layers $trunk_layers [get_nets [lmap net $trunk_nets {$net getName}]]
  set_net_routing -layers $leaf_layers [get_nets [lmap net $leaf_nets {$net getName}]]
}

# Estimates forecast the extraction from its rules, in place of the platform's one wire value.
proc hook_estimates {rules} {
  set_extraction_rules_file $rules
}
