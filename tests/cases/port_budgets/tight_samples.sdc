# Bad constraints: the partition's own, with sample input budgets of 0.3 ns, less than a hop station register's clock to output

source sdc/cfr_stage.sdc
if {$mode ne "shift"} {
  set_input_delay {*}$at_clk -max 0.3 [get_ports smp_in_*]
}
