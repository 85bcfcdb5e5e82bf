# Spare cells where the release asks for them, repair and legal placement, then the figures to judge the placement by

source flow/read_views.tcl
source $FLOW_DIR/floorplan_plan.tcl
source flow/checks.tcl
source flow/reports.tcl
read_db $FLOW_DIR/4_place.odb
set SDC_FILE $::env(SDC_FILE)
source flow/read_constraints.tcl
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE_CELLS

if {$SPARE_CELLS && $SPARE_STAGE eq "legalize"} { source flow/spare_cells.tcl }

estimate_parasitics -placement
repair_design
set_placement_padding -masters $TIE_CELL -left 1 -right 1
detailed_placement
check_placement

# slow-corner timing with ideal clocks, utilization
estimate_parasitics -placement
report_group_slacks $FLOW_DIR/5_legal.slack
report_utilization $FLOW_DIR/5_legal.area

# congestion from a trial global route
global_route -allow_congestion -congestion_report_file $FLOW_DIR/5_legal.congestion.rpt -verbose

stop_on_faults legalize [concat [macro_faults] [supply_faults]]

write_db $FLOW_DIR/5_legal.odb
write_def $FLOW_DIR/5_legal.def
