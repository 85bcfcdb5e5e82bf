# Slack of every scene, the cells that a repair added, and each stage's figures for the run table

source flow/reports.tcl

# {scene {setup {wns tns failing} hold {wns tns failing}}}, also written as a table
proc report_scene_slacks {path} {
    set slacks [dict create]
    set handle [open $path w]
    puts $handle [format "%-10s %-5s %10s %12s %9s" scene check wns_ns tns_ns failing]
    foreach scene [scene_names] {
        foreach {check delay} {setup max hold min} {
            set worst [lindex [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 1] 0]
            set wns [expr {$worst eq "" ? "inf" : [get_property $worst slack]}]
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
                set total [expr {$total + [get_property $end slack]}]
                incr failing
            }
            dict set slacks $scene $check [list $wns $total $failing]
            puts $handle [format "%-10s %-5s %10.3f %12.3f %9d" $scene $check $wns $total $failing]
        }
    }
    close $handle
    return $slacks
}

# the worst WNS and TNS of a check over the scenes
proc worst_slack {slacks check} {
    set wns inf
    set tns 0.0
    dict for {scene checks} $slacks {
        lassign [dict get $checks $check] scene_wns scene_tns
        set wns [expr {min($wns, $scene_wns)}]
        set tns [expr {min($tns, $scene_tns)}]
    }
    return [list $wns $tns]
}

# The arrival of the transition that the clock's rising edge makes at the pin, early and late.
proc rise_arrival {scene clock pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set mark [string map {( \\( ) \\) ^ \\^} "([get_name $clock] ^)"]
    foreach edge {r f} {
        if {[regexp "$mark r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
            if {$rise_late ne "---"} { return [list $rise_early $rise_late] }
            if {$fall_late ne "---"} { return [list $fall_early $fall_late] }
        }
    }
    return {"" ""}
}

# earliest and latest arrival of a clock at its sinks in a scene, late and derated, clock gates left out
proc clock_arrivals {scene clock} {
    set earliest inf
    set latest -inf
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
        lassign [rise_arrival $scene $clock $pin] early late
        if {$late eq ""} continue
        set earliest [expr {min($earliest, $late)}]
        set latest [expr {max($latest, $late)}]
    }
    return [list $earliest $latest]
}

proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# Appends the cells that a repair made since the names in before were taken, with the repair's name.
proc report_new_cells {before path repair} {
    set fresh [expr {![file exists $path]}]
    set handle [open $path a]
    if {$fresh} { puts $handle "instance\tmaster\trepair" }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t$repair"
        }
    }
    close $handle
}

# Congested gcell edges in a report that global_route wrote; it writes none when nothing overflows.
proc congestion_overflow {path} {
    if {![file exists $path]} { return 0 }
    set handle [open $path]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Markers of the router's rule check, in its report
proc drc_markers {path} {
    set handle [open $path]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

proc report_figures {path stage slacks overflow markers} {
    lassign [worst_slack $slacks setup] setup_wns setup_tns
    lassign [worst_slack $slacks hold] hold_wns hold_tns
    set cells 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set handle [open $path w]
    puts $handle "stage $stage"
    puts $handle [format "setup_wns_ns %.3f" $setup_wns]
    puts $handle [format "setup_tns_ns %.3f" $setup_tns]
    puts $handle [format "hold_wns_ns %.3f" $hold_wns]
    puts $handle [format "hold_tns_ns %.3f" $hold_tns]
    puts $handle "overflow $overflow"
    puts $handle "drc_markers $markers"
    puts $handle [format "cell_area_um2 %.1f" $cells]
    close $handle
}

# Detailed route, fill, and a routed stage's database, DEF, netlist and figures (8_route, 8_eco)
proc route_and_write {name stage} {
    set dir $::FLOW_DIR
    detailed_route -output_drc $dir/$name.drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
        -top_routing_layer $::MAX_ROUTING_LAYER -verbose 1

    # area before the fill, which would count as cells
    report_utilization $dir/$name.area

    filler_placement $::FILL_CELLS
    global_connect
    check_placement
    check_antennas -report_file $dir/$name.antenna.rpt
    drt::check_drc -output_file $dir/$name.check_drc.rpt

    # The router's patches are lost once parasitics are extracted, so the layout is written first.
    write_db $dir/$name.odb
    write_def $dir/$name.def
    write_verilog -remove_cells [concat [list $::TAP_CELL_NAME] $::FILL_CELLS] $dir/$name.v

    extract_for_timing $::PLATFORM_DIR/rcx_patterns.rules
    set slacks [report_scene_slacks $dir/$name.slack]
    report_figures $dir/$name.figures $stage $slacks - [drc_markers $dir/$name.check_drc.rpt]
}
