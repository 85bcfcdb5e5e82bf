# Parasitics of the routed block at one corner

set FLOW_DIR $::env(FLOW_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$FLOW_DIR/8_route.odb"}]

# the flow's own extraction rules
source $PLATFORM_DIR/setRC.tcl
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
