# Timing-driven global placement of the stitched design

source flow/read_views.tcl
source $FLOW_DIR/floorplan_plan.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $FLOW_DIR/3_scan.odb
set SDC_FILE $::env(SDC_FILE)
source flow/read_constraints.tcl
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

global_placement -timing_driven -density $PLACE_DENSITY

estimate_parasitics -placement
report_group_slacks $FLOW_DIR/4_place.slack
report_utilization $FLOW_DIR/4_place.area

stop_on_faults place [concat [constraint_faults] [macro_faults] [supply_faults -floorplanning]]

write_db $FLOW_DIR/4_place.odb
write_def $FLOW_DIR/4_place.def
# Taps carry no logic, so the netlist for equivalence and simulation leaves them out.
write_verilog -remove_cells [list $TAP_CELL_NAME] $FLOW_DIR/4_place.v
