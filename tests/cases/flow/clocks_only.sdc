# Bad constraints: clocks without port budgets, so every port path is unconstrained

create_clock -name clk -period 8.138 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
