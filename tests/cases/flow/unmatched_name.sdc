# Bad constraints: the partition's own, plus a budget on a port that does not exist

source sdc/cfr_stage.sdc
set_input_delay -clock clk -max 4.0 [get_ports smp_in_valid_q]
