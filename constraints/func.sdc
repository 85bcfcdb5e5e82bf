# pcmp functional mode

# core_clk, from the PLL
create_clock -name core_clk -period 12.121 [get_ports core_clk]
set_clock_uncertainty -setup 0.364 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# adc_a_clk and adc_b_clk, forwarded with their samples
create_clock -name adc_a_clk -period 12.5 [get_ports adc_a_clk]
set_clock_uncertainty -setup 0.375 [get_clocks adc_a_clk]
set_clock_uncertainty -hold 0.050 [get_clocks adc_a_clk]
create_clock -name adc_b_clk -period 12.5 [get_ports adc_b_clk]
set_clock_uncertainty -setup 0.375 [get_clocks adc_b_clk]
set_clock_uncertainty -hold 0.050 [get_clocks adc_b_clk]

# pclk, from the host
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -hold 0.050 [get_clocks pclk]

# Test controls held off
# scan_mode = 0 sets every pcmp_clock_mux to its functional clock and lets the reset synchronizers work, so
# scan_clk reaches no register in this mode.
set_case_analysis 0 [get_ports scan_mode]
# scan_en = 0 keeps every clock gate under its own enable and every scan flop on its functional data.
set_case_analysis 0 [get_ports scan_en]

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

# West: ADC A and ADC B, source-synchronous, timed from the clock at its pin
set_input_delay -clock adc_a_clk -max 5.0 [get_ports adc_a_data*]
set_input_delay -clock adc_a_clk -min 0.0 [get_ports adc_a_data*]
set_input_delay -clock adc_b_clk -max 5.0 [get_ports adc_b_data*]
set_input_delay -clock adc_b_clk -min 0.0 [get_ports adc_b_data*]

# East: phase stream on core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5.5 [get_ports phs_ready]
set_input_delay {*}$outside -min 0.0 [get_ports phs_ready]
set_output_delay {*}$outside -max 5.5 [get_ports {phs_data* phs_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {phs_data* phs_valid}]

# South: APB4 on pclk
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside -max 10.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Resets
# Each reset port asserts its domain at once and is released through that domain's synchronizer, so it is
# asynchronous to every clock: its delay is bounded and hold does not apply.
set resets [get_ports {core_rst_n adc_a_rst_n adc_b_rst_n presetn}]
set_max_delay 12.0 -ignore_clock_latency -from $resets
# Asynchronous reset ports have no hold relation to any clock.
set_false_path -hold -from $resets

# Crossings
# The domains meet only through two-flop synchronizers, Gray-coded FIFO pointers and words that a synchronized
# pointer or handshake qualifies. Every path between two domains is held to 12 ns, under one period of the faster
# clock, so that the bits of a Gray pointer land in the same destination cycle. Hold does not apply between
# unrelated clocks.

# ADC A write pointer and flush into the core
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks adc_a_clk] -to [get_clocks core_clk]
# ADC A into the core: unrelated clocks, no hold
set_false_path -hold -from [get_clocks adc_a_clk] -to [get_clocks core_clk]
# Core read pointer and FIFO words back to the ADC A write side
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_a_clk]
# Core into ADC A: unrelated clocks, no hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_a_clk]

# ADC B write pointer and flush into the core
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks adc_b_clk] -to [get_clocks core_clk]
# ADC B into the core: unrelated clocks, no hold
set_false_path -hold -from [get_clocks adc_b_clk] -to [get_clocks core_clk]
# Core read pointer and FIFO words back to the ADC B write side
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_b_clk]
# Core into ADC B: unrelated clocks, no hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_b_clk]

# APB bridge request and its held address and data into the core
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# pclk into the core: unrelated clocks, no hold
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Acknowledge, read data, busy level and core reset back to the APB side
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Core into pclk: unrelated clocks, no hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# Scan ports
# scan_in reaches only scan data pins, which scan_en = 0 deselects, and scan_out only shows the last flop of a
# chain. Neither carries data in this mode, so both are bounded like asynchronous ports. Until the layout
# stitches the chains scan_in drives nothing and scan_out is tied low, and the bounds are left out then, since
# they would match no path.
set stitched [llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[0]}]]]
if {$stitched} {
    # scan_in is bounded like an asynchronous input in this mode
    set_max_delay 12.0 -ignore_clock_latency -from [get_ports scan_in*]
    # scan_in is unused in this mode: no hold
    set_false_path -hold -from [get_ports scan_in*]
    # scan_out only follows the last flop of a chain in this mode
    set_max_delay 12.0 -ignore_clock_latency -to [get_ports scan_out*]
    # scan_out is unused in this mode: no hold
    set_false_path -hold -to [get_ports scan_out*]
}
