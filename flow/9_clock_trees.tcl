# Clock arrival at every sink of every tree, at each corner of both modes, on the extracted routed layout

source flow/6_scenes.tcl
source flow/6_reports.tcl
read_db $FLOW_DIR/8_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
extract_for_timing $PLATFORM_DIR/rcx_patterns.rules

proc is_block {cell} { [[sta::sta_to_db_inst $cell] getMaster] isBlock }

set table [open $FLOW_DIR/9_clock_trees.tsv w]
puts $table [join {scene mode corner clock kind pin early_ns late_ns} "\t"]
foreach mode $SCENE_MODES {
    foreach corner $SCENE_CORNERS {
        set scene ${mode}_$corner
        set_scene $scene
        set reached [dict create]
        foreach clock [all_clocks] {
            foreach pin [all_registers -clock $clock -clock_pins] {
                set cell [get_cells -of_objects $pin]
                # A clock gate passes the clock on, so its clock pin is a node of the tree, not a sink.
                if {[get_property $cell is_clock_gate]} continue
                set kind [expr {[is_block $cell] ? "macro" : "register"}]
                dict set reached [get_full_name $pin] 1
                lassign [rise_arrival $scene $clock $pin] early late
                puts $table [join [list $scene $mode $corner [get_name $clock] $kind [get_full_name $pin] $early $late] "\t"]
            }
        }
        # Macro clock pins that no clock reaches are listed without a clock, so that the check sees them.
        foreach pin [all_registers -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![is_block $cell] || [dict exists $reached [get_full_name $pin]]} continue
            puts $table [join [list $scene $mode $corner "" macro [get_full_name $pin] "" ""] "\t"]
        }
    }
}
close $table
