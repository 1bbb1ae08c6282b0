# Filler stage

source $::env(FLOW_DIR)/scripts/load.tcl
set ::clock_tree_built 1
load_stage 13_eco

# Fill the rows with plain fillers. Decap cells placed after routing break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage 14_fill
