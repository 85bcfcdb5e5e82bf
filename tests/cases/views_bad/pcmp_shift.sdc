# shift mode of the small bad case
create_clock -name scan_clk -period 50.0 [get_ports core_clk]
