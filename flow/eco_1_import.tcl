# Functional ECO: the patched cones brought into the routed database of the release before, placed among its held cells,
# the old logic swept, and the new flops stitched into the scan chains and clocked from the trees

source flow/read_views.tcl
source flow/6_settings.tcl
set eco_dir $::env(ECO_IMPORT_DIR)

# the release's own settings, where it has any
set SWEEP_DEAD 1
if {$::env(ECO_SETTINGS) ne ""} { source $::env(ECO_SETTINGS) }

read_db $::env(ECO_IMPORT_START)
source $::env(ECO_IMPORT_EDIT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

proc um {value} { return [expr {$value / double($::dbu)}] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# buffers and inverters by master, from the Liberty
set cell_roles [dict create]
proc role {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::cell_roles $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set kind other
        if {$cell ne "" && [get_property $cell is_buffer]} { set kind buffer }
        if {$cell ne "" && [get_property $cell is_inverter]} { set kind inverter }
        dict set ::cell_roles $master $kind
    }
    return [dict get $::cell_roles $master]
}

proc is_diode {inst} { return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { lappend loads $iterm }
    }
    return $loads
}

# Nets that carry the signal of a net through buffers and inverters below it, each with its inversion. Delay
# cells and the hold repair's buffers are followed only where asked, so that a new load never sits behind another
# path's padding.
proc copies_of {net {through_delays 0}} {
    set found [list [list $net 0]]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current inverted
        set queue [lrange $queue 1 end]
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            set kind [role $inst]
            if {$kind eq "other"} continue
            if {!$through_delays && ([string match hold* [$inst getName]] || [string match *dly* [[$inst getMaster] getName]])} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set copy [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
                lappend found $copy
                lappend queue $copy
            }
        }
    }
    return $found
}

proc nearest_net {nets point} {
    set best NULL
    set best_distance 1e12
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set d [distance [centre [$driver getInst]] $point]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# Nets that carry a signal uninverted and already drive a pin of the given name on cells of the given masters
proc leaf_nets {net pin masters} {
    set leaves {}
    foreach copy [copies_of $net 1] {
        lassign $copy candidate inverted
        if {$inverted} continue
        foreach iterm [loads_of $candidate] {
            if {[[$iterm getMTerm] getName] eq $pin && [string match $masters [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $candidate
                break
            }
        }
    }
    return $leaves
}

# Held cells (clock gates, lockups) are freed for the change of one pin only, as the clone step does.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $held
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# start placement
set start_place [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $FILL_CELLS} continue
    dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_cells [dict size $start_place]
set fill_count [expr {[llength [$block getInsts]] - $start_cells}]
remove_fillers
puts "eco import: $start_cells cells kept in place, $fill_count fill cells removed"

# cone inputs, each found in the database
# An input port is taken behind its port buffer, where it has one, since the buffer drives the port's logic.
set input_nets [dict create]
set missing {}
foreach input $eco_inputs {
    lassign $input key kind name pin
    switch $kind {
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                lappend missing "port $name"
                continue
            }
            set net [$bterm getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [role [[lindex $loads 0] getInst]] eq "buffer"} {
                set net [[[lindex $loads 0] getInst] findITerm X]
                set net [$net getNet]
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                lappend missing "pin $name/$pin"
                continue
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${eco_prefix}_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
                $iterm connect $net
            }
        }
        default {
            lappend missing "$kind $name (constants come from tie cells of the cones)"
            continue
        }
    }
    dict set input_nets $key $net
}
if {[llength $missing]} {
    error "eco import: [llength $missing] cone inputs are not in the database:\n  [join $missing "\n  "]"
}

# new nets and cells
set new_nets [dict create]
foreach entry $eco_nets {
    lassign $entry key name
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "eco import: net $name exists already" }
    dict set new_nets $key $net
    touch $net
}
set added {}
set roles [dict create]
foreach entry $eco_cells {
    lassign $entry name master role
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} { error "eco import: no master $master for $name" }
    set inst [odb::dbInst_create $block $lib_master $name]
    if {$inst eq "NULL"} { error "eco import: cell $name exists already" }
    lappend added $inst
    dict set roles $name $role
}
proc net_of {key} {
    if {[dict exists $::new_nets $key]} { return [dict get $::new_nets $key] }
    if {[dict exists $::input_nets $key]} { return [dict get $::input_nets $key] }
    error "eco import: no net for $key"
}
foreach entry $eco_pins {
    lassign $entry name pin key
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco import: $name ([[[$block findInst $name] getMaster] getName]) has no pin $pin" }
    $iterm connect [net_of $key]
}

# data pins of the changed registers and gates
set reconnected {}
set sweep_from {}
foreach entry $eco_rewires {
    lassign $entry name pin key
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    set net [net_of $key]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        set driver [driver_of $old]
        if {$driver ne "NULL"} { lappend sweep_from [[$driver getInst] getName] }
    }
    reconnect $iterm $net
    touch $old
    touch $net
    lappend reconnected [list $name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}
puts "eco import: [llength $added] cells and [dict size $new_nets] nets added, [llength $reconnected] pins reconnected"

# dead gates
# Only plain logic and its repair buffers go: never a register, gate, macro, clock tree cell, tap, held cell or
# a cell on a port.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} { return 0 }
    if {[string match *clk* [$master getName]] || [string match clk* [$inst getName]]} { return 0 }
    if {[string match "$::eco_prefix*" [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]]} { return 0 }
    }
    return 1
}

proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [loads_of [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]]} { return 0 }
    }
    return 1
}

set removed {}
proc sweep {names} {
    upvar #0 removed removed touched touched block block
    while {[llength $names]} {
        set inst [$block findInst [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$inst eq "NULL" || ![sweepable $inst] || ![unloaded $inst]} continue
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} { lappend outputs $net } else { lappend inputs $net }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[centre $inst]]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            foreach iterm [$net getITerms] {
                if {[is_diode [$iterm getInst]]} {
                    lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] {*}[centre [$iterm getInst]]]
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        foreach net $inputs {
            touch $net
            set driver [driver_of $net]
            if {$driver ne "NULL"} { lappend names [[$driver getInst] getName] }
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
    }
}
if {$SWEEP_DEAD} {
    sweep $sweep_from
    puts "eco import: [llength $removed] dead cells removed"
} else {
    puts "eco import: dead cells kept in place"
}

# first places
# Each new cell starts at the middle of the pins that it connects, taken again and again as its neighbours move.
# Nets of over 40 pins (clocks, resets, enables) pull too evenly to tell a place.
set movers [dict create]
foreach inst $added { dict set movers [$inst getName] [list 0 0] }
set pulls [dict create]
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach inst $added {
    set pull {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 40} continue
        set xs 0.0
        set ys 0.0
        set count 0
        set others {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $movers [$other_inst getName]]} {
                lappend others [$other_inst getName]
            } else {
                lassign [$other getAvgXY] found x y
                if {!$found} continue
                set xs [expr {$xs + [um $x]}]
                set ys [expr {$ys + [um $y]}]
                incr count
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {!$found} continue
            set xs [expr {$xs + [um $x]}]
            set ys [expr {$ys + [um $y]}]
            incr count
        }
        set fixed_x [expr {$fixed_x + $xs}]
        set fixed_y [expr {$fixed_y + $ys}]
        incr fixed_count $count
        if {$count || [llength $others]} { lappend pull [list $xs $ys $count $others] }
    }
    dict set pulls [$inst getName] $pull
}
set start [list [expr {$fixed_x / max(1, $fixed_count)}] [expr {$fixed_y / max(1, $fixed_count)}]]
foreach name [dict keys $movers] { dict set movers $name $start }
for {set round 0} {$round < 60} {incr round} {
    dict for {name pull} $pulls {
        set sx 0.0
        set sy 0.0
        set weight 0
        foreach net_pull $pull {
            lassign $net_pull xs ys count others
            foreach other $others {
                lassign [dict get $movers $other] x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
            set sx [expr {$sx + $xs / $count}]
            set sy [expr {$sy + $ys / $count}]
            incr weight
        }
        if {$weight} { dict set movers $name [list [expr {$sx / $weight}] [expr {$sy / $weight}]] }
    }
}
foreach inst $added { place_at $inst {*}[dict get $movers [$inst getName]] }

# Legal places with every other cell held
# The new cells are first spread at the placement's density, each padded by a site on either side, with the held
# cells as obstacles. At the middle of their pins alone, the read multiplexer's cells piled up beside the core
# registers and asked for nearly three times the routing there, and without the padding some edges there still
# overflowed after detailed routing.
proc legalize {spread} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::movers [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters $::TIE_CELL -left 1 -right 1
    if {$spread} { global_placement -incremental -skip_io -density $::PLACE_DENSITY -pad_left 1 -pad_right 1 }
    detailed_placement
    check_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst $::added {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}
legalize 1

# clock gates of the new registers, split amid their loads
proc load_box {loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc cluster_loads {loads max_loads max_span} {
    lassign [load_box $loads] x0 y0 x1 y1
    set count [llength $loads]
    set needed [expr {int(ceil($count / double($max_loads)))}]
    if {$needed < 2 && max($x1 - $x0, $y1 - $y0) > $max_span && $count > 1} { set needed 2 }
    if {$needed < 2} { return [list $loads] }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set cut [expr {max(1, min($count - 1, int(round($count * double($needed / 2) / $needed))))}]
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

set scan_enable [$block findNet $SCAN_ENABLE_PORT]
set enable_leaves [leaf_nets $scan_enable SCE sky130_fd_sc_hd__s*]

# The nearest leaf of the scan enable tree with a load to spare. The tree's nets keep to the release's fanout, and
# one import that took the nearest leaf alone put 28 loads on one of them.
proc enable_leaf {point} {
    set open_leaves [lmap net $::enable_leaves {
        expr {[llength [$net getITerms]] - 1 < $::SCAN_ENABLE_FANOUT ? $net : [continue]}
    }]
    if {![llength $open_leaves]} { error "eco import: every leaf of the scan enable tree holds $::SCAN_ENABLE_FANOUT loads" }
    return [nearest_net $open_leaves $point]
}
set gate_loads [dict create]
set gate_trees [dict create]
set clones {}
set movers [dict create]
foreach entry $eco_clocks {
    lassign $entry name pin kind source source_pin
    set inst [$block findInst $name]
    if {$kind eq "tree"} {
        # A new gate, and each of its clones, hangs on the nearest leaf of its clock's tree that already drives
        # gates, once they stand amid their loads. A new register takes the nearest leaf that drives registers.
        set root [[[$block findInst $source] findITerm $source_pin] getNet]
        set sinks [expr {[dict get $roles $name] eq "gate" ? "sky130_fd_sc_hd__sdlclkp_*" : "sky130_fd_sc_hd__sdf*"}]
        set leaves [leaf_nets $root CLK $sinks]
        if {![llength $leaves]} { error "eco import: the tree of [$root getName] drives no $sinks" }
        dict set gate_trees $name [list $pin $leaves]
    } elseif {[dict get $roles $source] eq "gate"} {
        dict lappend gate_loads $source [list [$inst findITerm $pin] {*}[centre $inst]]
    } else {
        # a new register behind an existing gate takes the nearest of the gate and its clones
        set outputs [list [[[$block findInst $source] findITerm GCLK] getNet]]
        for {set number 1} {[$block findInst "${source}_clone_$number"] ne "NULL"} {incr number} {
            lappend outputs [[[$block findInst "${source}_clone_$number"] findITerm GCLK] getNet]
        }
        set net [nearest_net $outputs [centre $inst]]
        [$inst findITerm $pin] connect $net
        touch $net
        lappend reconnected [list $name $pin - [$net getName]]
    }
}
dict for {name loads} $gate_loads {
    set gate [$block findInst $name]
    set clusters [cluster_loads $loads $GATE_CLONE_LOADS $GATE_CLONE_SPAN]
    set number 0
    foreach cluster $clusters {
        if {$number == 0} {
            set cell $gate
            set net [[$gate findITerm GCLK] getNet]
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] "${name}_clone_$number"]
            [$cell findITerm GATE] connect [[$gate findITerm GATE] getNet]
            set net [odb::dbNet_create $block "${name}_clone_${number}_gclk"]
            [$cell findITerm GCLK] connect $net
            lappend clones $cell
            lappend added $cell
            dict set roles [$cell getName] clone
            touch $net
        }
        foreach load $cluster { [lindex $load 0] connect $net }
        place_at $cell {*}[load_centre $cluster]
        dict set movers [$cell getName] 1
        incr number
    }
    puts "eco import: clock gate $name drives [llength $loads] loads in [llength $clusters] clusters"
}
if {[dict size $movers]} { legalize 0 }

# clock and test enable of each new gate and clone, from the nearest leaves
dict for {name tree} $gate_trees {
    lassign $tree pin leaves
    set cells [list [$block findInst $name]]
    for {set number 1} {[$block findInst "${name}_clone_$number"] ne "NULL"} {incr number} {
        lappend cells [$block findInst "${name}_clone_$number"]
    }
    foreach cell $cells {
        set leaf [nearest_net $leaves [centre $cell]]
        [$cell findITerm $pin] connect $leaf
        touch $leaf
        lappend reconnected [list [$cell getName] $pin - [$leaf getName]]
        if {[dict get $roles $name] eq "gate"} {
            set enable [enable_leaf [centre $cell]]
            [$cell findITerm SCE] connect $enable
            touch $enable
        }
    }
}
foreach gate [concat [dict keys $gate_loads] [lmap clone $clones { $clone getName }]] { set_dont_touch $gate }

# Inputs from the database's buffer trees
# A cone input that feeds several new pins and that the database drives through a buffer tree (a reset, a
# register with many loads) is taken from the copy of the tree whose driver stands nearest each pin, as the tree's
# own loads are. An input of a pin or two stays on its root net, which saves a rerouted net.
set COPY_MIN_LOADS 4
set copied 0
set copies [dict create]
set new_loads [dict create]
foreach entry $eco_pins { dict incr new_loads [lindex $entry 2] }
foreach entry $eco_pins {
    lassign $entry name pin key
    if {![dict exists $input_nets $key] || [dict get $new_loads $key] < $COPY_MIN_LOADS} continue
    set root [dict get $input_nets $key]
    if {![dict exists $copies $key]} {
        dict set copies $key [lmap copy [copies_of $root] { expr {[lindex $copy 1] ? [continue] : [lindex $copy 0]} }]
    }
    set candidates [dict get $copies $key]
    if {[llength $candidates] < 2} continue
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set nearest [nearest_net $candidates [list [um $x] [um $y]]]
    if {$nearest eq [$iterm getNet]} continue
    touch [$iterm getNet]
    reconnect $iterm $nearest
    touch $nearest
    incr copied
}
puts "eco import: $copied cone inputs taken from a nearer copy in a buffer tree"

# no start cell moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name]} continue
    lassign [dict get $start_place $name] x y status
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y || $status ne [$inst getPlacementStatus]} { lappend moved $name }
}
if {[llength $moved]} { error "eco import: [llength $moved] start cells moved, such as [lrange $moved 0 9]" }

# scan chains as stitched, traced through buffers
# From each scan_in the chain passes through the flops' SCD pins and the lockup latches to its scan_out
# buffer. Hold and port buffers may stand on the way, so each net's buffer tree is searched for the next stage.
proc next_stage {net number} {
    set found {}
    foreach copy [copies_of $net 1] {
        set candidate [lindex $copy 0]
        foreach iterm [loads_of $candidate] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst Q]
            } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::SCAN_LOCKUP_CELL} {
                lappend found [list lockup $inst Q]
            } elseif {$pin eq "A" && [$inst getName] eq "scan_out_buffer_$number"} {
                lappend found [list end $inst X]
            }
        }
    }
    if {[llength $found] != 1} { error "eco import: chain $number has [llength $found] stages after net [$net getName]" }
    return [lindex $found 0]
}

proc trace_chains {} {
    set chains {}
    for {set number 0} {$number < $::SCAN_CHAINS} {incr number} {
        set net [[$::block findBTerm "scan_in\[$number\]"] getNet]
        set chain {}
        while 1 {
            lassign [next_stage $net $number] kind inst pin
            if {$kind eq "end"} break
            lappend chain [list $kind $inst]
            set net [[$inst findITerm $pin] getNet]
            if {[llength $chain] > 100000} { error "eco import: chain $number loops" }
        }
        lappend chains $chain
    }
    return $chains
}

proc flop_count {chain} {
    set count 0
    foreach stage $chain { if {[lindex $stage 0] eq "flop"} { incr count } }
    return $count
}

# A flop's domain is the clock mux at the root of its clock, with the inversions on the way.
set domains [dict create]
proc domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    set path {}
    while {$net ne "NULL"} {
        if {[dict exists $::domains [$net getName]]} {
            lassign [dict get $::domains [$net getName]] root parity
            set result [list $root [expr {$parity ^ $inverted}]]
            break
        }
        lappend path [list [$net getName] $inverted]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set result [list "port:[[lindex [$net getBTerms] 0] getName]" $inverted]
            break
        }
        set cell [$driver getInst]
        if {[string match $::CLOCK_MUX_PATTERN [$cell getName]]} {
            set result [list [$cell getName] $inverted]
            break
        }
        switch [role $cell] {
            inverter { set inverted [expr {!$inverted}] ; set input A }
            buffer { set input A }
            default {
                if {[$cell findITerm CLK] eq "NULL"} { error "eco import: the clock of [$inst getName] passes [$cell getName]" }
                set input CLK
            }
        }
        set net [[$cell findITerm $input] getNet]
    }
    if {$net eq "NULL"} { error "eco import: the clock of [$inst getName] is open" }
    foreach step $path {
        lassign $step name parity
        dict set ::domains $name [list [lindex $result 0] [expr {[lindex $result 1] ^ $parity}]]
    }
    return $result
}

set chains [trace_chains]
set lengths_before [lmap chain $chains { flop_count $chain }]
puts "eco import: chains before [join $lengths_before { }]"

# hops of a chain between two flops of one domain: index, both ends' centres, their distance and whether the
# first flop is new
proc chain_hops {chain} {
    set hops {}
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        lassign [lindex $chain $index] kind_a a
        lassign [lindex $chain [expr {$index + 1}]] kind_b b
        if {$kind_a ne "flop" || $kind_b ne "flop" || [domain $a] ne [domain $b]} continue
        set from [centre $a]
        set to [centre $b]
        lappend hops [list $index [domain $a] $from $to [distance $from $to] [dict exists $::planned [$a getName]]]
    }
    return $hops
}

# A new flop that follows a start flop puts its scan input on that flop's output net, which then has to be
# routed again. Behind another new flop it costs no released net, so a hop from a released flop is priced as this
# much more wire, and the new flops of a chain tend to go in as a few runs.
set SCAN_JOIN_COST 100.0

proc best_hop {flop hops} {
    set domain [domain $flop]
    set point [centre $flop]
    set best {}
    set best_cost 1e12
    foreach hop $hops {
        lassign $hop index hop_domain from to length after_new
        if {$hop_domain ne $domain} continue
        set cost [expr {[distance $from $point] + [distance $point $to] - $length + ($after_new ? 0 : $::SCAN_JOIN_COST)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $index
        }
    }
    return [list $best_cost $best]
}

proc plan_insert {flop number index cost} {
    dict set ::planned [$flop getName] [list $number $cost]
    lset ::chains $number [linsert [lindex $::chains $number] [expr {$index + 1}] [list flop $flop]]
    lset ::hops $number [chain_hops [lindex $::chains $number]]
}

# Each chain takes exactly as many new flops as keep the chains equal within one flop, so that no start flop
# changes chain. The flops are given out nearest first: every pair of a new flop and a chain is priced by the
# cheapest hop of the flop's domain in that chain, and a chain takes flops while it has room. Within a chain the
# flops then go in one at a time, the cheapest first, each into the hop that costs least at that point.
set new_flops {}
foreach entry $eco_cells {
    lassign $entry name master role
    if {$role eq "register"} { lappend new_flops [$block findInst $name] }
}
set planned [dict create]
set hops [lmap chain $chains { chain_hops $chain }]

set total [expr {[tcl::mathop::+ {*}$lengths_before] + [llength $new_flops]}]
set base [expr {$total / $SCAN_CHAINS}]
set longer [expr {$total % $SCAN_CHAINS}]
set room {}
foreach length $lengths_before {
    if {$length > $base + 1} { error "eco import: a chain of $length flops is longer than the $base or [expr {$base + 1}] that all take" }
    if {$length == $base + 1} { incr longer -1 }
    lappend room [expr {max(0, $base - $length)}]
}
if {$longer < 0} { error "eco import: more chains than [expr {$total % $SCAN_CHAINS}] already hold [expr {$base + 1}] flops" }
set took_longer [lrepeat $SCAN_CHAINS 0]

set pairs {}
foreach flop $new_flops {
    for {set number 0} {$number < $SCAN_CHAINS} {incr number} {
        lassign [best_hop $flop [lindex $hops $number]] cost index
        if {$index ne ""} { lappend pairs [list $cost $number $flop] }
    }
}
set assigned [dict create]
set given [lrepeat $SCAN_CHAINS {}]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair cost number flop
    if {[dict exists $assigned [$flop getName]]} continue
    if {[lindex $room $number] > 0} {
        lset room $number [expr {[lindex $room $number] - 1}]
    } elseif {$longer > 0 && ![lindex $took_longer $number]} {
        lset took_longer $number 1
        incr longer -1
    } else {
        continue
    }
    dict set assigned [$flop getName] $number
    lset given $number [concat [lindex $given $number] [list $flop]]
}
foreach flop $new_flops {
    if {![dict exists $assigned [$flop getName]]} { error "eco import: no chain with room has a hop of the domain of [$flop getName]" }
}

for {set number 0} {$number < $SCAN_CHAINS} {incr number} {
    set waiting [lindex $given $number]
    while {[llength $waiting]} {
        set choice {}
        foreach flop $waiting {
            lassign [best_hop $flop [lindex $hops $number]] cost index
            if {![llength $choice] || $cost < [lindex $choice 0]} { set choice [list $cost $index $flop] }
        }
        lassign $choice cost index flop
        plan_insert $flop $number $index $cost
        set waiting [lsearch -all -inline -not -exact $waiting $flop]
    }
}

# the insertions, from the end of each chain backwards, so that each new flop goes in front of a linked stage
set stitched {}
for {set number 0} {$number < $SCAN_CHAINS} {incr number} {
    set chain [lindex $chains $number]
    for {set index [expr {[llength $chain] - 2}]} {$index >= 1} {incr index -1} {
        set flop [lindex $chain $index 1]
        if {![dict exists $planned [$flop getName]]} continue
        set after [lindex $chain [expr {$index + 1}] 1]
        set scan_data [$after findITerm SCD]
        [$flop findITerm SCD] connect [$scan_data getNet]
        touch [$scan_data getNet]
        reconnect $scan_data [[$flop findITerm Q] getNet]
        touch [[$flop findITerm Q] getNet]
        set enable [enable_leaf [centre $flop]]
        [$flop findITerm SCE] connect $enable
        touch $enable
        lappend stitched [list [$flop getName] $number [[lindex $chain [expr {$index - 1}] 1] getName] [$after getName] \
            [format %.1f [lindex [dict get $planned [$flop getName]] 1]]]
    }
}

set chains [trace_chains]
set lengths_after [lmap chain $chains { flop_count $chain }]
puts "eco import: chains after [join $lengths_after { }]"
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 1} {
    error "eco import: the chains differ by more than one flop"
}

# checks before writing
set open_inputs {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend open_inputs "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $open_inputs]} { error "eco import: [llength $open_inputs] inputs are open, such as [lrange $open_inputs 0 19]" }

set cone_cells 0
foreach entry $eco_cells {
    if {[lindex $entry 2] in {cone tie}} { incr cone_cells }
}
set found_cells 0
foreach inst [$block getInsts] {
    if {[string match "${eco_prefix}_*" [$inst getName]]} { incr found_cells }
}
if {$found_cells != $cone_cells} { error "eco import: $found_cells cells of the cones in the database, $cone_cells in the edit" }

set without {}
foreach entry $eco_targets {
    lassign $entry name state count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend without "$name (missing)"
        continue
    }
    if {$count == 0} continue
    set driven 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL" && [string match "${eco_prefix}_*" [[$driver getInst] getName]]} { set driven 1 }
    }
    if {!$driven} { lappend without $name }
}
foreach entry $eco_rewires {
    lassign $entry name pin key
    if {[[[$block findInst $name] findITerm $pin] getNet] ne [net_of $key]} { lappend without "$name/$pin" }
}
if {[llength $without]} { error "eco import: registers without their cones: [lrange $without 0 19]" }

# records
set handle [open $eco_dir/1_import.added.tsv w]
puts $handle "cell\tmaster\trole\tx\ty"
foreach inst $added {
    puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [dict get $roles [$inst getName]] {*}[lmap value [centre $inst] { format %.2f $value }]] "\t"]
}
close $handle
set handle [open $eco_dir/1_import.removed.tsv w]
puts $handle "cell\tmaster\tx\ty"
foreach entry $removed { puts $handle [join [list {*}[lrange $entry 0 1] {*}[lmap value [lrange $entry 2 3] { format %.2f $value }]] "\t"] }
close $handle
set handle [open $eco_dir/1_import.reconnected.tsv w]
puts $handle "cell\tpin\told_net\tnew_net"
foreach entry $reconnected { puts $handle [join $entry "\t"] }
close $handle
set handle [open $eco_dir/1_import.stitched.tsv w]
puts $handle "flop\tchain\tafter\tbefore\tcost_um"
foreach entry $stitched { puts $handle [join $entry "\t"] }
close $handle
set handle [open $eco_dir/1_import.touched_nets.txt w]
set touched_count 0
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] eq "NULL"} continue
    puts $handle $name
    incr touched_count
}
close $handle

set list [open $eco_dir/scan_chains.txt w]
puts $list "# Scan chains of pcmp after the ECO's import, traced from its database by flow/eco_1_import.tcl"
puts $list "# chain position kind instance (flops shift in order, lockup latches add no cycle)"
set number 0
foreach chain $chains {
    set position 0
    foreach stage $chain {
        lassign $stage kind inst
        puts $list "$number $position $kind [string map {\\ {}} [$inst getName]]"
        incr position
    }
    incr number
}
close $list

set kinds [dict create]
foreach inst $added { dict incr kinds [dict get $roles [$inst getName]] }
set summary [open $eco_dir/1_import.summary.txt w]
foreach line [list \
    "cells added [llength $added] ([join [lmap {kind count} $kinds { list $count $kind }] {, }])" \
    "cells removed [llength $removed]" \
    "fill cells removed $fill_count" \
    "pins reconnected [llength $reconnected]" \
    "nets touched $touched_count" \
    "start cells moved [llength $moved]" \
    "chains before [join $lengths_before { }]" \
    "chains after [join $lengths_after { }]" \
    "seconds [expr {[clock seconds] - $started}]"] {
    puts $summary $line
    puts "eco import: $line"
}
close $summary

write_db $eco_dir/1_import.odb
write_def $eco_dir/1_import.def
write_verilog -remove_cells [list $TAP_CELL_NAME] $eco_dir/1_import.v
