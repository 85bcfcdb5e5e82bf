# The workload's power on the routed layout: block totals, every cell of the clock network and every clock sink

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)] { read_lef $lef }
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_def $::env(DEF)
# Extracted parasitics, or for a layout before routing, the wires that its placement implies
if {$::env(SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set scene [sta::cmd_scene]

# Workload activity
# The file gives each pin and port by its hierarchical name with dots, as the simulation saw it: transitions
# per second and the share of time at 1.
set activity [dict create]
set source [open $::env(ACTIVITY)]
while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
}
close $source

proc activity_name {object} { string map {\\ {} / .} [get_full_name $object] }

set annotated 0
set missing {}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set name [activity_name $port]
    if {[dict exists $activity $name]} {
        sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    }
}
foreach pin [get_pins -hierarchical *] {
    set name [activity_name $pin]
    if {[dict exists $activity $name]} {
        sta::set_power_pin_activity $pin {*}[dict get $activity $name]
        incr annotated
    } elseif {[get_property $pin direction] ne "internal"} {
        lappend missing $name
    }
}
puts "clock_power: activity on $annotated pins, none on [llength $missing]"
# A pin left at the timer's default activity would make the figures a guess, so any such pin stops the run.
if {[llength $missing]} { error "clock_power: no workload activity for [lrange $missing 0 4]" }

# Block totals: total, sequential, combinational, clock, macro and pad groups, each internal, switching,
# leakage and total in watts
set totals [open $::env(OUT_DIR)/clock_power_totals.tsv w]
puts $totals [join {group internal_w switching_w leakage_w total_w} "\t"]
set power [sta::design_power $scene]
foreach group {total sequential combinational clock macro pad} {
    puts $totals [join [concat $group [lrange $power 0 3]] "\t"]
    set power [lrange $power 4 end]
}
close $totals

# Clock network
# Traced from each clock port through the cells that pass a clock on, and named by the port. A clock mux passes
# only its functional clock on A0, which scan_mode = 0 selects, so the scan clock's own tree ends at the muxes'
# A1 pins. Every other cell that a clock net reaches is a sink: a register, a latch, a macro or an antenna diode.
proc passes_clock {master} {
    regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|inv|clkinv|clkinvlp|mux2|mux2i|sdlclkp|dlclkp)_[0-9]+$} $master
}

set network [dict create]
set sinks [dict create]
foreach port $::env(CLOCK_PORTS) {
    set nets [list [get_nets $port]]
    set seen [dict create]
    set driver [dict create [get_full_name [lindex $nets 0]] port]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {__mux2i?_[0-9]+$} $master] && [get_property $pin lib_pin_name] ne "A0"} continue
            if {![passes_clock $master]} {
                dict set sinks [get_full_name $cell] [list $cell $pin $port [dict get $driver [get_full_name $net]]]
                continue
            }
            dict set network [get_full_name $cell] [list $cell $port]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend nets $next
                    dict set driver [get_full_name $next] [expr {[get_property $cell is_clock_gate] ? "gate" : "tree"}]
                }
            }
        }
    }
}

set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

# capacitance of the net on a cell's output, wire and pins apart, in farads
proc output_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} { return {0.0 0.0} }
    list [$net wire_capacitance $::scene max] [$net pin_capacitance $::scene max]
}

# One row a cell of the network and a sink
set table [open $::env(OUT_DIR)/clock_power_cells.tsv w]
puts $table [join {instance cell role domain internal_w switching_w leakage_w clock_internal_w wire_f pin_f clock_from} "\t"]
set rows [dict create]
dict for {name entry} $network {
    lassign $entry cell port
    set master [get_property $cell ref_name]
    if {[get_property $cell is_clock_gate]} {
        set role gate
    } elseif {[regexp {__mux2i?_[0-9]+$} $master]} {
        set role mux
    } else {
        set role tree
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    dict set rows $name [concat [list $name $master $role $port] [lrange [sta::instance_power $cell $scene] 0 2] \
        [list ""] [output_load $output] [list ""]]
}
dict for {name sink} $sinks {
    lassign $sink cell clock_pin port clock_from
    if {[get_property $cell is_memory]} {
        set role macro
    } elseif {[dict exists $registers $name]} {
        set role register
    } else {
        set role other
    }
    dict set rows $name [concat [list $name [get_property $cell ref_name] $role $port] \
        [lrange [sta::instance_power $cell $scene] 0 2] [list "" "" "" $clock_from]]
}

# Clock part of the registers' internal power
# With every pin of a register but its clock held still, what its internal power keeps is drawn by the clock.
# The duty comes from the workload's table, because reading a pin's activity back after a change makes the
# timer propagate every activity again.
dict for {name sink} $sinks {
    lassign $sink cell clock_pin
    if {[lindex [dict get $rows $name] 2] ne "register"} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_full_name $pin] eq [get_full_name $clock_pin] || [get_property $pin direction] ni {input output}} continue
        sta::set_power_pin_activity $pin 0.0 [lindex [dict get $activity [activity_name $pin]] 1]
    }
}
dict for {name sink} $sinks {
    set row [dict get $rows $name]
    if {[lindex $row 2] ne "register"} continue
    lset row 7 [lindex [sta::instance_power [lindex $sink 0] $scene] 0]
    dict set rows $name $row
}

dict for {name row} $rows { puts $table [join $row "\t"] }
close $table

# Clock nets that a port drives, whose switching no cell's power holds
set voltage $::env(VOLTAGE)
set ports [open $::env(OUT_DIR)/clock_power_ports.tsv w]
puts $ports [join {port density wire_f pin_f switching_w} "\t"]
foreach port $::env(CLOCK_PORTS) {
    set net [get_nets $port]
    set density [lindex [dict get $activity $port] 0]
    set wire [$net wire_capacitance $scene max]
    set pins [$net pin_capacitance $scene max]
    set power [expr {0.5 * ($wire + $pins) * $voltage * $voltage * $density}]
    puts $ports [join [list $port $density $wire $pins $power] "\t"]
}
close $ports

# Cells that a pattern names (the spare cells, say), one row each
if {[info exists ::env(NAMED_CELLS)] && $::env(NAMED_CELLS) ne ""} {
    set named [open $::env(OUT_DIR)/clock_power_named.tsv w]
    puts $named [join {instance cell internal_w switching_w leakage_w} "\t"]
    foreach cell [get_cells -quiet $::env(NAMED_CELLS)] {
        puts $named [join [concat [list [get_full_name $cell] [get_property $cell ref_name]] \
            [lrange [sta::instance_power $cell $scene] 0 2]] "\t"]
    }
    close $named
}
puts "clock_power: [dict size $network] cells on the clock network, [dict size $sinks] sinks, tables in $::env(OUT_DIR)"
