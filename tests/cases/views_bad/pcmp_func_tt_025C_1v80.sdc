# constraints of the small bad case, copied by hand: they source a helper, count a budget from an instance pin,
# give an exception no reason and set no load
source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 12.1210 [get_ports {core_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
set_output_delay 5.5000 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_out.q_reg/CLK}] [get_ports {phs_valid}]

set_false_path -hold -to [get_ports {phs_valid}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin {X} [get_ports {adc_a_data[0]}]
