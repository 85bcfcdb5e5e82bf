# Constraints of one mode at one corner on the routed block: the project's own, read with the built trees and
# written back with the arrivals that resolve their port budgets, or the hand-off copy read back. Either way the
# slack of every port and the worst slack are recorded, so that the two readings can be compared.

set FLOW_DIR $::env(FLOW_DIR)
set HANDOFF $::env(HANDOFF)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$FLOW_DIR/8_route.odb"}]
read_spef $::env(SPEF_FILE)

# The hand-off copy must stand alone: it is read without the tree flag, which only the project's own
# constraints look at.
if {!$HANDOFF} {
    set ::clock_tree_built 1
}
set SDC_FILE $::env(CONSTRAINTS)
source flow/read_constraints.tcl
if {[llength $constraint_misses]} {
    error "queries that match nothing in $SDC_FILE: [join $constraint_misses {; }]"
}

# written constraints, and the arrival at each reference pin that they name
if {!$HANDOFF} {
    write_sdc -no_timestamp $::env(WRITTEN_SDC)
    set source [open $::env(WRITTEN_SDC)]
    set text [read $source]
    close $source
    set pairs {}
    foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set pairs "$clock $pin" [list $clock $pin]
    }
    set table [open $::env(ARRIVALS_FILE) w]
    puts $table [join {clock pin early_ns late_ns} "\t"]
    foreach {key pair} $pairs {
        lassign $pair clock pin
        with_output_to_variable report { report_arrival -digits 6 [get_pins $pin] }
        set head "($clock ^) r "
        set at [string first $head $report]
        if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no rising arrival of $clock at $pin"
        }
        puts $table [join [list $clock $pin $early $late] "\t"]
    }
    close $table
}

# figures: worst slack, then each port's worst slack on both sides
proc slack_of {ends} {
    if {![llength $ends]} { return none }
    format %.4f [get_property [lindex $ends 0] slack]
}
set figures [open $::env(FIGURES_FILE) w]
foreach side {max min} {
    puts $figures "worst\t$side\t[slack_of [find_timing_paths -path_delay $side -group_path_count 1]]"
}
foreach port [all_inputs -no_clocks] {
    foreach side {max min} {
        puts $figures "from\t[get_full_name $port]\t$side\t[slack_of [find_timing_paths -from $port -path_delay $side -group_path_count 1]]"
    }
}
foreach port [all_outputs] {
    foreach side {max min} {
        puts $figures "to\t[get_full_name $port]\t$side\t[slack_of [find_timing_paths -to $port -path_delay $side -group_path_count 1]]"
    }
}
with_output_to_variable warnings { check_setup -verbose }
set warnings [string trim $warnings]
puts $figures "check_setup\t[expr {$warnings eq "" ? 0 : [llength [split $warnings "\n"]]}]"
close $figures
