# Integration trial at one corner in one mode: the parent netlist linked against the block's timing model, the
# parent's constraints, and the state of every block pin

set TRIAL_DIR $::env(TRIAL_DIR)

read_liberty $::env(CORNER_LIB)
read_liberty $::env(BLOCK_LIB)
read_verilog $TRIAL_DIR/parent.v
link_design pcmp_parent

set SDC_FILE $::env(PARENT_SDC)
source flow/read_constraints.tcl
if {[llength $constraint_misses]} {
    error "queries that match nothing in $SDC_FILE: [join $constraint_misses {; }]"
}
check_setup -verbose

# Each block pin is a clock, a constant, or on a timed path; its worst slack on both sides is kept.
proc slack_through {pin side} {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $ends]} { return none }
    format %.4f [get_property [lindex $ends 0] slack]
}
set table [open $::env(PINS_FILE) w]
puts $table [join {instance pin direction state max_slack_ns min_slack_ns} "\t"]
foreach instance [get_cells *] {
    foreach pin [get_pins -of_objects $instance] {
        set max [slack_through $pin max]
        set min [slack_through $pin min]
        if {[llength [get_property $pin clocks]]} {
            set state clock
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            set state constant
        } elseif {$max ne "none" || $min ne "none"} {
            set state timed
        } else {
            set state open
        }
        puts $table [join [list [get_full_name $instance] [get_property [get_property $pin liberty_port] name] \
            [get_property $pin direction] $state $max $min] "\t"]
    }
}
close $table

report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min
