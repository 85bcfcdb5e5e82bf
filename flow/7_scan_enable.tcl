# Slew repair of the scan enable tree on global routes, with scan_en switching
# Both modes hold scan_en constant, so the timer reads no slew anywhere on its tree and no repair sees it, while
# the sign-off reads the tree as switching nets. The tree is repaired here with scan_en free, and held again so
# that later repairs, which see it as constant, leave it alone.

source flow/6_scenes.tcl
read_db $FLOW_DIR/6_clock.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_dont_use [concat $DONT_USE_CELLS $BACKEND_DONT_USE]
set_placement_padding -masters $TIE_CELL -left 1 -right 1
set block [ord::get_db_block]

source flow/scan_enable_tree.tcl

foreach mode $SCENE_MODES {
    set_mode $mode
    unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
}
set_scene [lindex $SCENE_MODES 0]_[lindex $SCENE_CORNERS 0]
set tree [enable_tree $SCAN_ENABLE_PORT]
foreach inst $tree { unset_dont_touch [$inst getName] }
puts "scan enable tree: [llength $tree] buffers"

global_route -allow_congestion
estimate_parasitics -global_routing
repair_design
detailed_placement
check_placement

set tree [enable_tree $SCAN_ENABLE_PORT]
foreach inst $tree { set_dont_touch [$inst getName] }
puts "scan enable tree after repair: [llength $tree] buffers, held"
write_db $FLOW_DIR/7_enable.odb
