# Clock gates split by location: a gate whose loads are too many or too spread to drive itself is cloned, and
# every clone is placed amid its own cluster of loads

proc gate_loads {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $loads
}

proc load_box {loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Cuts the loads across the longer side of their box until every cluster holds at most max_loads within a box of
# max_span on either side. The cut is in proportion to the clusters that each half still needs, so that a gate of
# 33 registers becomes two clones, not four.
proc cluster_loads {loads max_loads max_span} {
    lassign [load_box $loads] x0 y0 x1 y1
    set count [llength $loads]
    set needed [expr {int(ceil($count / double($max_loads)))}]
    if {$needed < 2 && max($x1 - $x0, $y1 - $y0) > $max_span && $count > 1} { set needed 2 }
    if {$needed < 2} { return [list $loads] }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set cut [expr {int(round($count * double($needed / 2) / $needed))}]
    set cut [expr {max(1, min($count - 1, $cut))}]
    return [concat [cluster_loads [lrange $sorted 0 [expr {$cut - 1}]] $max_loads $max_span] \
        [cluster_loads [lrange $sorted $cut end] $max_loads $max_span]]
}

proc load_centre {loads} {
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    return [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
}

# gates of the clocks named
set gates {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate"] {
    set clocks [lmap clock [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks] { get_name $clock }]
    foreach clock $GATE_CLONE_CLOCKS {
        if {$clock in $clocks} {
            lappend gates [sta::sta_to_db_inst $gate]
            break
        }
    }
}
set kept 0
set split 0
set clones 0
set leaf_gates {}
foreach inst $gates {
    set loads [gate_loads $inst]
    if {![llength $loads]} continue
    lappend leaf_gates [$inst getName]
    set clusters [cluster_loads $loads $GATE_CLONE_LOADS $GATE_CLONE_SPAN]

    # the first cluster stays on the gate itself
    place_at $inst {*}[load_centre [lindex $clusters 0]]
    if {[llength $clusters] == 1} {
        incr kept
        continue
    }
    incr split

    # Each clone takes the gate's clock, enable and test enable, so it opens exactly when the gate does.
    set master [$inst getMaster]
    set number 0
    foreach cluster [lrange $clusters 1 end] {
        incr number
        set name "[$inst getName]_clone_$number"
        set clone [odb::dbInst_create $block $master $name]
        foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$clone findITerm GCLK] connect $net
        # Lockup latches are held against the repairs, so they are freed for the move only.
        foreach load $cluster {
            set iterm [lindex $load 0]
            set held [[$iterm getInst] isDoNotTouch]
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            [$iterm getInst] setDoNotTouch $held
        }
        place_at $clone {*}[load_centre $cluster]
        lappend leaf_gates $name
        incr clones
    }
    puts [format "clock gate %s: %d loads in %d clusters" [$inst getName] [llength $loads] [llength $clusters]]
}
global_connect
puts "clock gates amid their loads: $kept kept whole, $split split into $clones clones"
