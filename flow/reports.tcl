# Slack by path group, utilization and placement density, for the stage's report

proc report_group_slacks {path} {
    set handle [open $path w]
    puts $handle [format "%-16s %10s %12s %9s" group wns_ns tns_ns failing]
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set ends [find_timing_paths -path_group [list $group] -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} continue
        set worst [get_property [lindex $ends 0] slack]
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $handle [format "%-16s %10.3f %12.3f %9d" [string map {" " _} $group] $worst $total $failing]
    }
    close $handle
}

proc report_utilization {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lassign $::KEEPOUT_BOX kx0 ky0 kx1 ky1
    set keepout [expr {max(0.0, min($kx1, [$core xMax] / double($dbu)) - max($kx0, [$core xMin] / double($dbu)))
                       * max(0.0, min($ky1, [$core yMax] / double($dbu)) - max($ky0, [$core yMin] / double($dbu)))}]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set handle [open $path w]
    puts $handle [format "core_um2 %.1f" $core_area]
    puts $handle [format "keepout_um2 %.1f" $keepout]
    puts $handle [format "standard_cells %d" $count]
    puts $handle [format "cell_um2 %.1f" $cells]
    puts $handle [format "tap_um2 %.1f" $taps]
    puts $handle [format "macro_um2 %.1f" $macros]
    puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($cells + $macros) / ($core_area - $keepout)}]]
    puts $handle [format "utilization_with_taps_pct %.2f" [expr {100.0 * ($cells + $taps + $macros) / ($core_area - $keepout)}]]
    close $handle
}
