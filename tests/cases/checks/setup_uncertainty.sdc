# Top constraints with a setup uncertainty that no path can meet

source sdc/cfr_top.sdc

# Take more than the shift period, so that setup fails in both modes
set_clock_uncertainty -setup 45.0 [all_clocks]
