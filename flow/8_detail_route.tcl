# Detailed route, fill, the routed database, DEF and netlist, then the routed design's figures

source flow/6_scenes.tcl
source flow/6_reports.tcl
source $FLOW_DIR/floorplan_plan.tcl
read_db $FLOW_DIR/7_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_dont_use [concat $DONT_USE_CELLS $BACKEND_DONT_USE]

route_and_write 8_route detailed_route
