# Stage by stage listing of the worst path from FROM to TO on a placed or routed layout, with each cell's place

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)] { read_lef $lef }
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_def $::env(DEF)

# Parasitics: a SPEF file, or the placement estimate where SPEF is "estimate"
if {$::env(SPEF) eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {pin} {
    if {[get_property $pin is_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set path_end [lindex [find_timing_paths -path_delay max -from [get_ports $::env(FROM)] -to [get_pins $::env(TO)]] 0]
if {$path_end eq ""} { error "path_stages: no path from $::env(FROM) to $::env(TO)" }

# One row a cell: the wire into it, its own delay, its output's slew, and its distance from the last cell
set table [open $::env(OUT) w]
puts $table [join {stage instance cell x_um y_um hop_um wire_ns cell_ns arrival_ns slew_ns} "\t"]
set points [get_property $path_end points]
set previous ""
set stage 0
for {set i 0} {$i < [llength $points]} {incr i} {
    set point [lindex $points $i]
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    lassign [centre $pin] x y
    if {[get_property $pin is_port]} {
        set name [get_full_name $pin]
        set cell port
        set wire 0.0
        set delay $arrival
        set out_pin $pin
    } else {
        set name [get_full_name [get_cells -of_objects $pin]]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set wire [expr {$arrival - $last_arrival}]
        set delay 0.0
        set out_pin $pin
        if {$i + 1 < [llength $points]} {
            set next [lindex $points [expr {$i + 1}]]
            set next_pin [get_property $next pin]
            if {![get_property $next_pin is_port] && [get_full_name [get_cells -of_objects $next_pin]] eq $name} {
                set delay [expr {[get_property $next arrival] - $arrival}]
                set arrival [get_property $next arrival]
                set out_pin $next_pin
                incr i
            }
        }
    }
    set hop [expr {$previous eq "" ? 0.0 : abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    puts $table [join [list $stage $name $cell [format %.1f $x] [format %.1f $y] [format %.1f $hop] [format %.4f $wire] \
        [format %.4f $delay] [format %.4f $arrival] [format %.4f [get_property $out_pin slew_max]]] "\t"]
    set previous [list $x $y]
    set last_arrival $arrival
    incr stage
}
close $table

puts "path_stages: slack [format %.4f [get_property $path_end slack]], arrival [format %.4f $last_arrival],\
    required [format %.4f [expr {[get_property $path_end slack] + $last_arrival}]], $stage rows in $::env(OUT)"

# The same path as the timer reports it, with loads and fanout
report_checks -path_delay max -from [get_ports $::env(FROM)] -to [get_pins $::env(TO)] -fields {cap slew fanout} \
    -digits 4 > [file rootname $::env(OUT)].rpt
