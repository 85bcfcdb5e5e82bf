# Global route on met1 to met4, timing repair on the routes, antenna repair, and the figures that decide whether
# detailed routing starts

source flow/6_scenes.tcl
source flow/6_reports.tcl
source flow/checks.tcl
source $FLOW_DIR/floorplan_plan.tcl
read_db $FLOW_DIR/7_enable.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_dont_use [concat $DONT_USE_CELLS $BACKEND_DONT_USE]
set_placement_padding -masters $TIE_CELL -left 1 -right 1

# Nets into the macros' inputs keep below met4 but where they drop onto the pins, which lie on met4: a long met4
# wire on such a net breaks the side-area antenna rule at the pin, as the sign-off's check counts it, and the
# router's own check does not see it.
set macro_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend macro_inputs [[$iterm getNet] getName] }
    }
}
set macro_inputs [lsort -unique $macro_inputs]
hold_nets_to_layers $macro_inputs $MACRO_INPUT_LAYERS
puts "nets into macro inputs kept to $MACRO_INPUT_LAYERS: [llength $macro_inputs]"

file delete $FLOW_DIR/7_route.first.congestion.rpt $FLOW_DIR/7_route.congestion.rpt
global_route -allow_congestion -congestion_report_file $FLOW_DIR/7_route.first.congestion.rpt -verbose
set first_overflow [congestion_overflow $FLOW_DIR/7_route.first.congestion.rpt]
puts "global route: $first_overflow congested gcell edges before repair"

# repair on the routes' parasitics
estimate_parasitics -global_routing
report_scene_slacks $FLOW_DIR/7_route.before_repair.slack
global_route -start_incremental
repair_design
file delete $FLOW_DIR/7_route.repair_cells.tsv
set cells_before [cell_names]
# a release may aim the repair on the routes apart from the tree stage's
set route_setup_margin [expr {[info exists ROUTE_SETUP_MARGIN] ? $ROUTE_SETUP_MARGIN : $SETUP_MARGIN}]
repair_timing -setup -setup_margin $route_setup_margin
report_new_cells $cells_before $FLOW_DIR/7_route.repair_cells.tsv setup
set cells_before [cell_names]
repair_timing -hold -hold_margin $HOLD_MARGIN
report_new_cells $cells_before $FLOW_DIR/7_route.repair_cells.tsv hold
detailed_placement
global_route -end_incremental -congestion_report_file $FLOW_DIR/7_route.congestion.rpt

# antennas
repair_antennas $ANTENNA_DIODE -iterations $ANTENNA_ITERATIONS -ratio_margin $ANTENNA_MARGIN
check_antennas -report_file $FLOW_DIR/7_route.antenna.rpt
check_placement

estimate_parasitics -global_routing
set slacks [report_scene_slacks $FLOW_DIR/7_route.slack]
report_utilization $FLOW_DIR/7_route.area
set overflow [congestion_overflow $FLOW_DIR/7_route.congestion.rpt]
report_figures $FLOW_DIR/7_route.figures global_route $slacks $overflow -

# Detailed routing starts only from a route without overflow whose timing is nearly met.
lassign [worst_slack $slacks setup] setup_wns
lassign [worst_slack $slacks hold] hold_wns
set faults {}
if {$overflow > 0} { lappend faults "$overflow congested gcell edges, see 7_route.congestion.rpt" }
if {$setup_wns < $ROUTE_SETUP_LIMIT} { lappend faults "setup WNS $setup_wns ns, under $ROUTE_SETUP_LIMIT ns" }
if {$hold_wns < $ROUTE_HOLD_LIMIT} { lappend faults "hold WNS $hold_wns ns, under $ROUTE_HOLD_LIMIT ns" }
if {[llength $faults]} {
    write_db $FLOW_DIR/7_route.rejected.odb
    stop_on_faults global_route $faults
}
write_db $FLOW_DIR/7_route.odb
