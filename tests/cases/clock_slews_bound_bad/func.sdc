# Planted faults for the clock slew check under a bound: the SDC's limit is 0.5 ns, the bound 0.429 ns
create_clock -name core_clk -period 12.121 [get_ports core_clk]
set_max_transition 0.5 [current_design]
