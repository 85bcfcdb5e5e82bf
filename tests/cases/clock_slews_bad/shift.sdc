# Planted faults for the clock slew check: no limit covers the clock paths
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_max_transition 0.4 -data_path [all_clocks]
