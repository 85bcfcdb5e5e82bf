# Cause report of a timing ECO: the setup ends of a routed layout at one mode and corner, sorted into classes
# against the base release, with the worst path of each class stage by stage and the fan-in cone of named registers.
#
# Environment: TECH_LEF SC_LEF SRAM_LEF LIBERTY SRAM_LIB DEF SPEF SDC (the layout, its sign-off parasitics and the
# mode's constraints), ADDED and LOADED (scripts/eco_classes.py), THRESHOLD (ns), CONE (register name pattern),
# OUT (folder).
# Classes of an end's worst path:
#   added   a cell on it, its launching or capturing register included, was added after the base release
#   loaded  no added cell, but a net on it joins a base cell to a pin that the base net lacked
#   other   neither

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)] { read_lef $lef }
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_def $::env(DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(OUT)
file mkdir $out

proc read_names {path} {
    set names [dict create]
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        dict set names $line 1
    }
    close $handle
    return $names
}
set added [read_names $::env(ADDED)]
set loaded [read_names $::env(LOADED)]
if {![dict size $added] || ![dict size $loaded]} { error "eco_timing_report: empty class list" }

proc plain {name} { string map {\\ ""} $name }

proc centre {pin} {
    if {[get_property $pin is_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Stages of a path end: one row a cell with the wire delay into it and its own delay
proc stages {path_end} {
    set rows {}
    set points [get_property $path_end points]
    set last_arrival 0.0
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
                set next_pin [get_property [lindex $points [expr {$i + 1}]] pin]
                if {![get_property $next_pin is_port] && [get_full_name [get_cells -of_objects $next_pin]] eq $name} {
                    set delay [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] - $arrival}]
                    set arrival [get_property [lindex $points [expr {$i + 1}]] arrival]
                    set out_pin $next_pin
                    incr i
                }
            }
        }
        set net [get_nets -quiet -of_objects $out_pin]
        set net_name ""
        set fanout 0
        if {$net ni {"" NULL}} {
            set net_name [plain [get_full_name $net]]
            set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
        lappend rows [list [plain $name] $cell $x $y $wire $delay $arrival [get_property $out_pin slew_max] $net_name $fanout]
        set last_arrival $arrival
    }
    return $rows
}

proc classify {rows} {
    set new 0
    set new_loads 0
    foreach row $rows {
        lassign $row name cell x y wire delay arrival slew net fanout
        if {$cell ne "port" && [dict exists $::added $name]} { incr new }
        if {$net ne "" && [dict exists $::loaded $net]} { incr new_loads }
    }
    if {$new} { return [list added $new $new_loads] }
    if {$new_loads} { return [list loaded $new $new_loads] }
    return [list other $new $new_loads]
}

proc write_stages {handle rows} {
    puts $handle [join {stage instance cell added x_um y_um hop_um wire_ns cell_ns arrival_ns slew_ns fanout net loaded_net} "\t"]
    set previous ""
    set stage 0
    foreach row $rows {
        lassign $row name cell x y wire delay arrival slew net fanout
        set hop [expr {$previous eq "" ? 0.0 : abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        puts $handle [join [list $stage $name $cell [expr {$cell ne "port" && [dict exists $::added $name]}] \
            [format %.1f $x] [format %.1f $y] [format %.1f $hop] [format %.4f $wire] [format %.4f $delay] \
            [format %.4f $arrival] [format %.4f $slew] $fanout $net [expr {$net ne "" && [dict exists $::loaded $net]}]] "\t"]
        set previous [list $x $y]
        incr stage
    }
}

# Every setup end under the threshold, its worst path
set threshold $::env(THRESHOLD)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
if {![llength $ends]} { error "eco_timing_report: no setup end under $threshold ns" }
set table [open $out/ends.tsv w]
puts $table [join {end start slack_ns class added_cells loaded_nets depth wire_ns cell_ns required_ns clock} "\t"]
set worst [dict create]
set worst_pins [dict create]
set counts [dict create added 0 loaded 0 other 0]
foreach path_end $ends {
    set rows [stages $path_end]
    lassign [classify $rows] class new new_loads
    set wire 0.0
    set cells 0.0
    set depth 0
    foreach row [lrange $rows 1 end] {
        lassign $row name cell x y w d
        set wire [expr {$wire + $w}]
        set cells [expr {$cells + $d}]
        if {$d > 0} { incr depth }
    }
    set slack [get_property $path_end slack]
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    set required [expr {$slack + [lindex [lindex $rows end] 6]}]
    if {[catch {get_full_name [get_property $path_end endpoint_clock]} clock]} { set clock - }
    puts $table [join [list [plain [get_full_name $end_pin]] [plain [get_full_name $start_pin]] [format %.4f $slack] $class \
        $new $new_loads $depth [format %.4f $wire] [format %.4f $cells] [format %.4f $required] $clock] "\t"]
    dict incr counts $class
    if {![dict exists $worst $class]} {
        dict set worst $class $slack
        set handle [open $out/worst_$class.tsv w]
        puts $handle "# [plain [get_full_name $start_pin]] to [plain [get_full_name $end_pin]], slack [format %.4f $slack] ns, required [format %.4f $required] ns"
        write_stages $handle $rows
        close $handle
        dict set worst_pins $class [list $start_pin $end_pin]
    }
}
close $table
# the full reports once the list is done, since a new search drops the path ends found before
dict for {class pins} $worst_pins {
    sta::redirect_file_begin $out/worst_$class.rpt
    report_checks -path_delay max -from [lindex $pins 0] -to [lindex $pins 1] -fields {cap slew fanout} -digits 3
    sta::redirect_file_end
}
set handle [open $out/classes.txt w]
puts $handle [format "%-8s %6s %10s" class ends worst_ns]
foreach class {added loaded other} {
    set slack [expr {[dict exists $worst $class] ? [format %.4f [dict get $worst $class]] : "-"}]
    puts $handle [format "%-8s %6d %10s" $class [dict get $counts $class] $slack]
}
puts $handle [format "%-8s %6d" total [llength $ends]]
close $handle

# Fan-in cone of the named registers back to registers, ports and macros: every cell with its place, whether it
# was added, and its distance from the cone's registers' centre
set cone_regs [get_cells $::env(CONE)]
if {![llength $cone_regs]} { error "eco_timing_report: no register matches $::env(CONE)" }
set xs {}
set ys {}
set seeds {}
foreach reg $cone_regs {
    lassign [centre [lindex [get_pins -of_objects $reg] 0]] x y
    lappend xs $x
    lappend ys $y
    foreach pin [get_pins -of_objects $reg -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "D"} { lappend seeds $pin }
    }
}
set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
set cone [dict create]
foreach reg $cone_regs { dict set cone [plain [get_full_name $reg]] register }
# backwards over the netlist from the data inputs, stopping at sequential cells, macros and ports
set fanin {}
set seen [dict create]
foreach reg $cone_regs { dict set seen [[sta::sta_to_db_inst $reg] getName] 1 }
set queue [lmap pin $seeds { list [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_property $pin lib_pin_name] }]
while {[llength $queue]} {
    lassign [lindex $queue 0] inst term
    set queue [lrange $queue 1 end]
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend fanin $source
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach input [$source getITerms] {
            if {[$input isInputSignal]} { lappend queue [list $source [[$input getMTerm] getName]] }
        }
    }
}
set handle [open $out/cone.tsv w]
puts $handle "# fan-in cone of $::env(CONE): [llength $cone_regs] registers centred at [format %.1f $cx] [format %.1f $cy] um"
puts $handle [join {instance cell added role x_um y_um from_centre_um} "\t"]
foreach inst [concat [lmap reg $cone_regs { sta::sta_to_db_inst $reg }] $fanin] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set role [expr {[dict exists $cone $name] ? "register" : ([[$inst getMaster] isSequential] ? "start" : "logic")}]
    if {[[$inst getMaster] isBlock]} { set role macro }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $handle [join [list $name $master [dict exists $added $name] $role [format %.1f $x] [format %.1f $y] \
        [format %.1f [expr {abs($x - $cx) + abs($y - $cy)}]]] "\t"]
}
close $handle
puts "eco_timing_report: [llength $ends] ends under $threshold ns; [join [lmap c {added loaded other} { format "%s %d" $c [dict get $counts $c] }] {, }]"

# Every added cell with its kind and the worst setup slack at its pins: the candidates of a re-placement
set handle [open $out/added_cells.tsv w]
puts $handle [join {instance cell kind slack_ns x_um y_um} "\t"]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $added $name]} continue
    set master [$inst getMaster]
    set cell [$master getName]
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {[$master isSequential]} {
        set kind register
    } elseif {$clocked} {
        set kind clock
    } elseif {[regexp {__(buf|clkbuf)_} $cell]} {
        set kind buffer
    } elseif {[regexp {__(inv|clkinv)_} $cell]} {
        set kind inverter
    } elseif {[regexp {__(diode|conb)_} $cell]} {
        set kind other
    } else {
        set kind logic
    }
    set worst ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set slack [get_property [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    set box [$inst getBBox]
    puts $handle [join [list $name $cell $kind [expr {$worst eq "" ? "-" : [format %.4f $worst]}] \
        [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]] "\t"]
}
close $handle
