# Parasitics and timing model of the routed block at one corner

# Only this corner's cell library is read. With several corners loaded, a model can carry another corner's delays
# or conditions, which hides hold misses in the parent.
set FLOW_DIR $::env(FLOW_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set CORNER $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $FLOW_DIR/8_route.odb

# functional constraints without the input driver, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# the flow's own extraction rules
source $PLATFORM_DIR/setRC.tcl
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name pcmp_$CORNER -cell_name pcmp $::env(LIB_FILE)

# a few paths for the run's log
report_checks -path_delay max -to [get_ports {phs_data[0]}] -format full_clock_expanded
report_checks -path_delay min -from [get_ports {adc_a_data[0]}] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min
