# Row cutting stage; the kit has no tap or end cells

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 3_pins

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
save_stage 4_tapcells
