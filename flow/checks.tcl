# Checks that stop the flow: unconstrained endpoints, constraints that match nothing, macros out of place,
# supply pins off the grid

# The timer's own list also names endpoints that only a set_max_delay bounds; those count as constrained here.
proc unconstrained_endpoints {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set report [sta::redirect_string_end]
    set unconstrained {}
    set listing 0
    foreach line [split $report "\n"] {
        if {[regexp {unconstrained endpoint} $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || ![llength [find_timing_paths -to $pin -group_path_count 1]]} { lappend unconstrained $name }
        } else {
            set listing 0
        }
    }
    return $unconstrained
}

proc constraint_faults {} {
    set faults {}
    foreach name [unconstrained_endpoints] { lappend faults "unconstrained endpoint $name" }
    foreach miss $::constraint_misses { lappend faults "constraint matches nothing: $miss" }
    return $faults
}

proc macro_faults {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % 5 || $y % 5} { lappend faults "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lassign [lmap value $::KEEPOUT_BOX {expr {round($value * [$block getDbUnitsPerMicron])}}] kx0 ky0 kx1 ky1
        if {[$box xMin] < $kx1 && $kx0 < [$box xMax] && [$box yMin] < $ky1 && $ky0 < [$box yMax]} {
            lappend faults "$name reaches into the keep-out"
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $faults
}

proc supply_faults {{grid_check ""}} {
    set faults {}
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 5} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
                incr open
            }
        }
    }
    if {$open > 5} { lappend faults "[expr {$open - 5}] more supply pins are on no net" }
    foreach net [list $::POWER_NET $::GROUND_NET] {
        if {[catch {check_power_grid -net $net {*}$grid_check} message]} { lappend faults "grid of $net: $message" }
    }
    return $faults
}

proc stop_on_faults {stage faults} {
    foreach fault $faults { puts "$stage: $fault" }
    if {[llength $faults]} { error "$stage: [llength $faults] faults" }
}
