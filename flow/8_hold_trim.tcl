# ECO on the routed database: hold delay cells between the ports that HOLD_TRIM_PORTS names and their first
# registers come out where every scene keeps HOLD_TRIM_MARGIN of hold beyond the cell's own delay, then the
# touched nets are routed again
# The hold repair of the tree stage mends the ADC ports' hold misses at ss, but its delay cells there came out
# about 1.3 ns longer at ss than hold needs at any corner, and that delay is taken from the ports' setup.

source flow/6_scenes.tcl
source flow/6_reports.tcl
source $FLOW_DIR/floorplan_plan.tcl
read_db $FLOW_DIR/8_route.odb
set ::clock_tree_built 1
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_dont_use [concat $DONT_USE_CELLS $BACKEND_DONT_USE]
set block [ord::get_db_block]

remove_fillers
extract_for_timing $PLATFORM_DIR/rcx_patterns.rules
global_route -start_incremental

# single-input cells from a port to its first registers: the repairs' buffers, inverters and delay cells
proc port_chain {bterm} {
    set cells [dict create]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inputs 0
            set output NULL
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { incr inputs }
                if {[$pin isOutputSignal]} { set output $pin }
            }
            if {$inputs != 1 || $output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            lappend nets [$output getNet]
        }
    }
    return [dict keys $cells]
}

# the worst hold slack through a cell's output in a scene, and the cell's delay on that path
proc hold_through {name scene} {
    set path [lindex [find_timing_paths -through [get_pins $name/X] -path_delay min -scenes $scene \
        -group_path_count 1] 0]
    if {$path eq ""} { return {} }
    set in ""
    set out ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} { set in [get_property $point arrival] }
        if {$pin eq "$name/X"} { set out [get_property $point arrival] }
    }
    if {$in eq "" || $out eq ""} { error "hold_trim: no arrival at $name on its own path in $scene" }
    return [list [get_property $path slack] [expr {$out - $in}]]
}

set chains [dict create]
set cells 0
foreach bterm [$block getBTerms] {
    foreach pattern $HOLD_TRIM_PORTS {
        if {![string match $pattern [$bterm getName]]} continue
        set chain [port_chain $bterm]
        incr cells [llength $chain]
        dict set chains [$bterm getName] [lsearch -all -inline -regexp $chain {^hold[0-9]+$}]
    }
}
puts "hold trim: [dict size $chains] ports, $cells single-input cells behind them, [llength [concat {*}[dict values $chains]]] hold cells"

# Each round takes from every port's chain the hold cell with the most delay to spare, since a removal changes the
# slack of the others in its chain. The ports' chains share no cell.
set removed {}
set touched [dict create]
while 1 {
    set round {}
    dict for {port names} $chains {
        set best ""
        set best_spare 0.0
        foreach name $names {
            if {$name in $removed} continue
            set spare inf
            foreach scene [scene_names] {
                set figures [hold_through $name $scene]
                if {![llength $figures]} continue
                lassign $figures slack delay
                set spare [expr {min($spare, $slack - $delay - $HOLD_TRIM_MARGIN)}]
            }
            if {$spare ne "inf" && $spare > $best_spare} {
                set best $name
                set best_spare $spare
            }
        }
        if {$best ne ""} { lappend round $best }
    }
    if {![llength $round]} break
    foreach name $round {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} { error "hold_trim: $name was not removed" }
        lappend removed $name
    }
    puts "hold trim: round of [llength $round] cells"
}
puts "hold trim: removed [llength $removed] hold cells: $removed"

# the touched nets lose their wires, so that the incremental route takes them afresh
set routed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr routed
}
puts "hold trim: $routed nets routed again"
global_route -end_incremental
route_and_write 8_trim hold_trim
