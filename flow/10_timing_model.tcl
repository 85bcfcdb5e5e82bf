# Timing model of the routed block in one mode at one corner

# Only this corner's cell library is read. With several corners loaded, a model can carry another corner's delays
# or conditions, which hides hold misses in the parent.
set FLOW_DIR $::env(FLOW_DIR)
set CORNER $::env(VIEW_CORNER)
set MODE $::env(VIEW_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$FLOW_DIR/8_route.odb"}]
read_spef $::env(SPEF_FILE)

# the mode's constraints without the input driver, which the model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name pcmp_${MODE}_$CORNER -cell_name pcmp $::env(LIB_FILE)

# a few paths for the run's log
foreach port $::env(LOG_OUTPUTS) {
    report_checks -path_delay max -to [get_ports $port] -format full_clock_expanded
}
foreach port $::env(LOG_INPUTS) {
    report_checks -path_delay min -from [get_ports $port] -format full_clock_expanded
}
report_worst_slack -max
report_worst_slack -min
