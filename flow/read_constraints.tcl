# Constraints of one mode, with every object query that matches nothing recorded in constraint_misses

set constraint_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::matching_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::matching_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::constraint_misses "QUERY $args" }
        return $found
    }]
}
read_sdc $SDC_FILE
foreach query $queries {
    rename $query ""
    rename ::matching_$query $query
}
