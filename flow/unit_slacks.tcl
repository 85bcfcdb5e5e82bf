# Setup slack of every endpoint in one scene, with its start, clocks and unit, on a placed or globally routed
# database: the figures of the speed grade's timing study. UNIT_STAGE names the database, UNIT_WIRES the
# parasitics (placement, or global_route to route it again as the stage did), UNIT_SCENE the scene.

source flow/6_scenes.tcl
source $FLOW_DIR/floorplan_plan.tcl
read_db $FLOW_DIR/$::env(UNIT_STAGE).odb
if {[string match 6_* $::env(UNIT_STAGE)] || [string match 7_* $::env(UNIT_STAGE)] || [string match 8_* $::env(UNIT_STAGE)]} {
    set ::clock_tree_built 1
}
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS

if {$::env(UNIT_WIRES) eq "global_route"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set scene $::env(UNIT_SCENE)
set ends [find_timing_paths -scenes $scene -path_delay max -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $::env(UNIT_SLACK_MAX)]
set table [open $::env(UNIT_OUT) w]
puts $table "# scene $scene, every endpoint with setup slack up to $::env(UNIT_SLACK_MAX) ns, wires $::env(UNIT_WIRES)"
puts $table [join {slack_ns endpoint startpoint launch capture arrival_ns required_ns stages} "\t"]
foreach end $ends {
    set start [get_property $end startpoint]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set points [get_property $end points]
    puts $table [join [list [format %.3f [get_property $end slack]] [get_full_name [get_property $end endpoint]] \
        [get_full_name $start] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
        [expr {$capture eq "" ? "-" : [get_name $capture]}] [format %.3f [get_property $end arrival]] \
        [format %.3f [get_property $end required]] [llength $points]] "\t"]
}
close $table
puts "unit_slacks: [llength $ends] endpoints in $scene up to $::env(UNIT_SLACK_MAX) ns"
