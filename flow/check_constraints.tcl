# Constraints of one mode against the placed design

source flow/read_views.tcl
source $FLOW_DIR/floorplan_plan.tcl
source flow/checks.tcl
read_db $FLOW_DIR/4_place.odb
set SDC_FILE $::env(MODE_SDC)
source flow/read_constraints.tcl
stop_on_faults "constraints [file tail $SDC_FILE]" [constraint_faults]
puts "constraints [file tail $SDC_FILE]: every endpoint constrained, every query matched"
