# Clock arrival at every sink of every tree, at each corner of both modes, on the extracted routed layout

source flow/6_scenes.tcl
source flow/6_reports.tcl
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$FLOW_DIR/8_route.odb"}]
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

# Clock network pins, traced from each clock's source ports through buffers, inverters, muxes and gates
proc passes_clock {master} {
    regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|inv|clkinv|clkinvlp|mux2|mux2i|sdlclkp|dlclkp)_[0-9]+$} $master
}

proc clock_network_pins {} {
    set block [ord::get_db_block]
    set pins [dict create]
    set seen [dict create]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            dict set pins [$iterm getName] 1
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![passes_clock [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [dict keys $pins]
}

# Slew at every pin of the clock network, worst of rise and fall, at each corner of both modes
set network [clock_network_pins]
set table [open $FLOW_DIR/9_clock_slews.tsv w]
puts $table [join {scene mode corner pin rise_ns fall_ns} "\t"]
foreach mode $SCENE_MODES {
    foreach corner $SCENE_CORNERS {
        set scene ${mode}_$corner
        foreach name $network {
            with_output_to_variable text { report_slews -scenes $scene -digits 4 [get_pins $name] }
            set rise ""
            set fall ""
            regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall
            puts $table [join [list $scene $mode $corner $name $rise $fall] "\t"]
        }
    }
}
close $table
