# Power grid stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
load_stage 5_scan_replace

# Connect the supplies of cells and SRAMs, VDDARRAY to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/$design/pdn.tcl
pdngen

# Every supply net must reach its pins
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
save_stage 6_pdn
