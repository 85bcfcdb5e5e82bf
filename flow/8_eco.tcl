# ECO on the routed database: slew, load and fanout repair on the extracted routes, with scan_en switching, and
# setup repair where the release asks for it, then an incremental route of the nets that the repairs touched, fill,
# and the routed design's figures
# The detailed router can take a long way round a crowded channel where the global route went through it. No
# repair before it sees that wire, so the nets that it leaves over a limit are mended here on their own wires.

source flow/6_scenes.tcl
source flow/6_reports.tcl
source flow/scan_enable_tree.tcl
source $FLOW_DIR/floorplan_plan.tcl
read_db $FLOW_DIR/8_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_dont_use [concat $DONT_USE_CELLS $BACKEND_DONT_USE]
set_placement_padding -masters $TIE_CELL -left 1 -right 1
set block [ord::get_db_block]

# scan_en switching, as in the scan enable stage, with its tree free for the repair
foreach mode $SCENE_MODES {
    set_mode $mode
    unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
}
set_scene [lindex $SCENE_MODES 0]_[lindex $SCENE_CORNERS 0]
set tree [enable_tree $SCAN_ENABLE_PORT]
foreach inst $tree { unset_dont_touch [$inst getName] }

# cells as routed
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

remove_fillers
set before [cell_states]
extract_for_timing $PLATFORM_DIR/rcx_patterns.rules
global_route -start_incremental
repair_design

# each mode's own value of scan_en again, for the setup repair and the figures
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports $SCAN_ENABLE_PORT]
}
set_scene [lindex $SCENE_MODES 0]_[lindex $SCENE_CORNERS 0]
foreach inst [enable_tree $SCAN_ENABLE_PORT] { set_dont_touch [$inst getName] }

# setup repair on the extracted routes, where a release aims at a margin there
if {[info exists ROUTED_SETUP_MARGIN]} {
    repair_timing -setup -setup_margin $ROUTED_SETUP_MARGIN
}

# Only new, resized and moved cells may move while they are legalized.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
puts "routed repair: [llength $changed] new, resized or moved cells"

# the touched nets lose their wires, so that the incremental route takes them afresh
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "routed repair: [dict size $touched] nets routed again"
global_route -end_incremental
route_and_write 8_eco routed_repair
