# Detailed routing stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
set ::clock_tree_built 1
load_stage 12_global_route

# Route, then repair antennas and route again, at most three rounds
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set route_args [list -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $build/reports/route_antennas.txt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
global_connect

# Count what is left: router markers, antenna violations, unrouted nets
set markers 0
foreach line [split [exec cat $build/reports/route_drc.rpt] \n] {
  if {[string match "*violation type*" $line]} { incr markers }
}
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
puts "detail_route: drc_markers $markers antenna_nets $antennas antenna_rounds $rounds"
if {![design_is_routed]} { error "nets are left unrouted" }
save_stage 13_detail_route
