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

detailed_route -output_drc $FLOW_DIR/8_route.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# area before the fill, which would count as cells
report_utilization $FLOW_DIR/8_route.area

filler_placement $FILL_CELLS
global_connect
check_placement
check_antennas -report_file $FLOW_DIR/8_route.antenna.rpt
drt::check_drc -output_file $FLOW_DIR/8_route.check_drc.rpt

# The router's patches are lost once parasitics are extracted, so the layout is written first.
write_db $FLOW_DIR/8_route.odb
write_def $FLOW_DIR/8_route.def
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $FLOW_DIR/8_route.v

extract_for_timing $PLATFORM_DIR/rcx_patterns.rules
set slacks [report_scene_slacks $FLOW_DIR/8_route.slack]
report_figures $FLOW_DIR/8_route.figures detailed_route $slacks - [drc_markers $FLOW_DIR/8_route.check_drc.rpt]
