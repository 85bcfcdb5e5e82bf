# Views at the three corners, and both modes' constraints on the loaded design: one scene per mode and corner

source flow/read_views.tcl
source flow/6_settings.tcl
# a release's own settings win over the back-end's too
if {[info exists ::env(RELEASE_SETTINGS)]} { foreach file $::env(RELEASE_SETTINGS) { source $file } }
read_liberty $::env(TYPICAL_LIB)
read_liberty $::env(FAST_LIB)
set corner_libs [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
set mode_sdc [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]

proc read_modes {} {
    foreach mode $::SCENE_MODES { read_sdc -mode $mode [dict get $::mode_sdc $mode] }
}

proc define_scenes {} {
    foreach mode $::SCENE_MODES {
        foreach corner $::SCENE_CORNERS {
            define_scene ${mode}_$corner -mode $mode -liberty [list [dict get $::corner_libs $corner] $::env(SRAM_LIB)]
        }
    }
    set_scene [lindex $::SCENE_MODES 0]_[lindex $::SCENE_CORNERS 0]
}

proc scene_names {} { lmap scene [get_scenes] { get_name $scene } }

# Plain forms of what a layout tool may do better; its hooks file replaces them.
proc build_clock_tree {buffers measure} {
    clock_tree_synthesis -buf_list $buffers
    puts [format "clock trees: %.3f" [$measure]]
}

proc hold_nets_to_layers {nets layers} {
    error "hold_nets_to_layers: the router has no layer range for single nets; give the stages a hooks file"
}

proc keep_port_buffers {} {}

proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules
    set spef [file join $::FLOW_DIR extracted.spef]
    write_spef $spef
    read_spef $spef
}

if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} { source $::env(BACKEND_HOOKS) }
