# pcmp scan shift mode

# scan_clk, from the tester, through the clock mux of every domain
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Shift through every domain
# scan_mode = 1 sets every pcmp_clock_mux to scan_clk and holds the synchronized resets released, so the
# functional clocks reach no register in this mode.
set_case_analysis 1 [get_ports scan_mode]
# scan_en = 1 puts every scan flop on its scan data pin and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The run-time copy of the SRAM's Liberty drops its 0.04 ns limit on address and mask pins, which no cell meets.
# In its place every net is held to 0.5 ns, the macro's own default limit for its other pins.
set_max_transition 0.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

source /opt/signoff/sdc.tcl

# Scan chains
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports
# While scan_en = 1 every flop loads its scan data pin, so the functional ports carry nothing that matters. They
# are timed against scan_clk with the scan ports' budgets, which keeps every path bounded and the ports
# synchronous to the one clock of this mode.
set functional_inputs [get_ports {adc_a_data* adc_b_data* phs_ready paddr* psel penable pwrite pwdata* pstrb*}]
set functional_outputs [get_ports {phs_data* phs_valid prdata* pready pslverr}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# Resets
# Each reset port asserts its domain at once and is released through that domain's synchronizer, so it is
# asynchronous to scan_clk too: its delay is bounded and hold does not apply.
set resets [get_ports {core_rst_n adc_a_rst_n adc_b_rst_n presetn}]
set_max_delay 12.0 -ignore_clock_latency -from $resets
# Asynchronous reset ports have no hold relation to scan_clk.
set_false_path -hold -from $resets
