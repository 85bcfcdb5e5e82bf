# Settings, then the technology, cell and macro views at the slow corner

source flow/settings.tcl
source flow/outline.tcl
# a release's own settings, which win over the flow's: one file or several, the later winning
if {[info exists ::env(RELEASE_SETTINGS)]} { foreach file $::env(RELEASE_SETTINGS) { source $file } }
set FLOW_DIR $::env(FLOW_DIR)
set PLATFORM_DIR $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
