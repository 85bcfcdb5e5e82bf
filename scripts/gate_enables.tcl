# Setup slack at the enables of the clock gates that a pattern names, on a layout and its parasitics at one corner,
# with the sign-off's 5% OCV; one row a gate with its worst path's start
#
# Environment: TECH_LEF SC_LEF SRAM_LEF LIBERTY SRAM_LIB DEF SPEF SDC, PINS (a pin pattern), OUT (a file).

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)] { read_lef $lef }
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_def $::env(DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_timing_derate -late 1.05
set_timing_derate -early 0.95

set pins [get_pins $::env(PINS)]
if {![llength $pins]} { error "gate_enables: no pin matches $::env(PINS)" }
set rows {}
foreach pin $pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} { error "gate_enables: no setup path to [get_full_name $pin]" }
    lappend rows [list [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
}
set out [open $::env(OUT) w]
puts $out [format "%-48s %10s  %s" enable slack_ns start]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack pin start
    puts $out [format "%-48s %10.4f  %s" $pin $slack $start]
}
close $out
puts "gate_enables: [llength $rows] enables, worst [format %.4f [lindex [lsort -real -index 0 $rows] 0 0]] ns"
