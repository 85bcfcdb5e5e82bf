# Hold endpoints and their paths' facts at each corner of both modes, the paths through the hold buffers, and the
# worst hold and setup paths, on the extracted routed layout

source flow/6_scenes.tcl
source flow/6_reports.tcl
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$FLOW_DIR/8_route.odb"}]
set ::clock_tree_built 1
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
extract_for_timing $PLATFORM_DIR/rcx_patterns.rules

# A search cut off at this count would drop endpoints, so reaching it stops the stage.
set PATH_LIMIT 1000000

# Domains
# A cell's domain is the functional clock at its clock pins. The shift mode clocks every domain from scan_clk, so
# the domains are read in the functional mode.
set_scene func_ss
set domains [dict create]
foreach cell [concat [all_registers -cells] [get_cells -hierarchical -filter "is_clock_gate"]] {
    set clocks {}
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_clock]} continue
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    }
    dict set domains [get_full_name $cell] [join [lsort -unique $clocks] ,]
}

# kind and domain of a path's start or end pin
proc pin_facts {pin} {
    if {[get_property $pin is_port]} { return {port -} }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set domain [expr {[dict exists $::domains $name] ? [dict get $::domains $name] : ""}]
    if {$domain eq ""} { set domain - }
    if {[get_property $cell ref_name] eq $::SCAN_LOCKUP_CELL} {
        set kind lockup
    } elseif {[get_property $cell is_memory]} {
        set kind memory
    } elseif {[get_property $cell is_clock_gate]} {
        set kind clock_gate
    } else {
        set kind register
    }
    return [list $kind $domain]
}

proc lockup_on_path {path_end} {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::SCAN_LOCKUP_CELL} { return 1 }
    }
    return 0
}

proc path_row {scene path_end} {
    set start [$path_end startpoint]
    set end [$path_end endpoint]
    lassign [split $scene _] mode corner
    return [concat [list $scene $mode $corner [get_full_name $end]] [pin_facts $end] [list [get_full_name $start]] \
        [pin_facts $start] [list [string map {" " _} [$path_end check_role]] \
        [format %.4f [get_property $path_end slack]] [lockup_on_path $path_end]]]
}

set columns {scene mode corner endpoint end_kind end_domain startpoint start_kind start_domain check slack_ns lockup}

# Every hold endpoint, with its worst path
set table [open $FLOW_DIR/11_hold_endpoints.tsv w]
puts $table [join $columns "\t"]
foreach scene [scene_names] {
    set ends [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count $PATH_LIMIT \
        -endpoint_path_count 1]
    if {[llength $ends] >= $PATH_LIMIT} { error "$scene: $PATH_LIMIT hold paths or more, the search was cut off" }
    foreach path_end $ends { puts $table [join [path_row $scene $path_end] "\t"] }
    puts "$scene: [llength $ends] hold endpoints"
}
close $table

# Hold buffers by the repairs' records
# The setup repair can add a few hold buffers too, so a cell counts when the hold repair made it or when it carries
# the hold repair's names. Each is taken with the worst hold path through it over the six scenes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table [open $FLOW_DIR/11_hold_buffers.tsv w]
puts $table [join [concat {buffer master stage repair area_um2} $columns] "\t"]
foreach record $::env(HOLD_RECORDS) {
    set stage [lindex [split [file tail $record] .] 0]
    set handle [open $record]
    set rows [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $rows 0] ne "instance\tmaster\trepair"} { error "$record: not a record of instance, master and repair" }
    foreach row [lrange $rows 1 end] {
        lassign [split $row "\t"] name master repair
        if {[llength [split $row "\t"]] != 3 || $repair ni {setup hold}} { error "$record: unparsed line '$row'" }
        if {$repair ne "hold" && ![regexp $::env(HOLD_BUFFER_NAME) $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts $table [join [list $name $master $stage $repair removed] "\t"]
            continue
        }
        set master [[$inst getMaster] getName]
        set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set worst ""
        foreach scene [scene_names] {
            set path_end [lindex [find_timing_paths -through $output -scenes $scene -path_delay min -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path_end eq ""} continue
            if {$worst eq "" || [get_property $path_end slack] < [lindex $worst end-1]} {
                set worst [path_row $scene $path_end]
            }
        }
        puts $table [join [concat [list $name $master $stage $repair [format %.4f $area]] $worst] "\t"]
    }
}
close $table

# standard-cell area, fill and taps left out, as the stages' figures count it
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set handle [open $FLOW_DIR/11_hold_area.txt w]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
close $handle

# Worst paths: hold of each mode at ff, setup of each clock at ss
proc report_worst {handle scene delay group count} {
    set_scene $scene
    set options [list -scenes $scene -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1]
    if {$group ne ""} { lappend options -path_group [list $group] }
    set rank 0
    foreach path_end [lrange [find_timing_paths {*}$options] 0 [expr {$count - 1}]] {
        incr rank
        with_output_to_variable text {
            report_checks -scenes $scene -path_delay $delay -path_group [$path_end path_group_name] \
                -to [$path_end endpoint] -format full -digits 3
        }
        puts $handle "== $scene $delay [expr {$group eq "" ? "all" : $group}] $rank"
        puts $handle [string trim $text "\n"]
    }
}

set handle [open $FLOW_DIR/11_hold_paths.rpt w]
foreach mode $SCENE_MODES { report_worst $handle ${mode}_ff min "" $::env(HOLD_WORST_PATHS) }
close $handle

set handle [open $FLOW_DIR/11_hold_setup_paths.rpt w]
foreach mode $SCENE_MODES {
    set_scene ${mode}_ss
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    foreach clock $clocks { report_worst $handle ${mode}_ss max $clock $::env(HOLD_WORST_PATHS) }
}
close $handle
