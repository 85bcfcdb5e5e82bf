# functional mode of the small bad case
create_clock -name core_clk -period 12.121 [get_ports core_clk]
