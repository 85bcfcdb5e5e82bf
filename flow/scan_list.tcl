# Chain list as stitched, traced through the netlist from each scan_in to its scan_out

set list [open $FLOW_DIR/scan_chains.txt w]
puts $list "# Scan chains of pcmp, traced from the stitched layout by flow/scan_list.tcl"
puts $list "# chain position kind instance (flops shift in order, lockup latches add no cycle)"
set total 0
for {set number 0} {$number < $SCAN_CHAINS} {incr number} {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set position 0
    set ended 0
    while {!$ended} {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend next flop $inst Q
            } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $SCAN_LOCKUP_CELL} {
                lappend next lockup $inst Q
            } elseif {$pin eq "A" && [$inst getName] eq "scan_out_buffer_$number"} {
                lappend next end $inst X
            }
        }
        if {[llength $next] != 3} {
            error "scan_list: chain $number breaks after position $position at net [$net getName]"
        }
        lassign $next kind inst pin
        if {$kind eq "end"} {
            set port [lindex [[[$inst findITerm X] getNet] getBTerms] 0]
            if {$port eq "" || [$port getName] ne "scan_out\[$number\]"} {
                error "scan_list: chain $number does not reach scan_out\[$number\]"
            }
            set ended 1
            continue
        }
        puts $list "$number $position $kind [string map {\\ {}} [$inst getName]]"
        if {$kind eq "flop"} { incr total }
        incr position
        set net [[$inst findITerm $pin] getNet]
        if {$position > 100000} { error "scan_list: chain $number loops" }
    }
}
close $list
puts "scan_list: $total flops in $SCAN_CHAINS chains"
