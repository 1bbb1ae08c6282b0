# Global placement stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 6_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

global_connect
report_placement global_place
save_stage 7_global_place
