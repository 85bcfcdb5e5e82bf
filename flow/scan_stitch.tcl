# Scan stitch on the first placement: chains in the planned order, lockup latches at domain hops, the scan
# ports, and a buffer tree for scan_en

source flow/read_views.tcl
read_db $FLOW_DIR/2_first_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc read_table {path} {
    set handle [open $path]
    set header [split [gets $handle] "\t"]
    set rows {}
    while {[gets $handle line] >= 0} {
        set row {}
        foreach key $header value [split $line "\t"] { dict set row $key $value }
        lappend rows $row
    }
    close $handle
    return $rows
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc place_beside {inst other} {
    set box [$other getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set out_master [$db findMaster $SCAN_OUT_BUFFER]

# chains
set orphans {}
set chains [dict create]
foreach row [read_table $FLOW_DIR/scan_plan.tsv] {
    dict lappend chains [dict get $row chain] $row
}
dict for {number rows} $chains {
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no scan_in or scan_out port for chain $number" }
    set previous [$scan_in getNet]
    set previous_inst NULL
    foreach row $rows {
        set name [dict get $row instance]
        if {[dict get $row kind] eq "flop"} {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "scan_stitch: no flop $name" }
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst Q]
            set previous_inst $inst
        } else {
            # The latch is open while the launching flop's clock is low, so it holds the launched bit through
            # the high phase and the next domain's capture cannot race it.
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            place_beside $latch $previous_inst
            set previous [output_net $latch Q]
            set_dont_touch [get_cells [$latch getName]]
        }
    }

    # scan_out: whatever tied it low goes, and a buffer drives it from the chain's last flop
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend orphans [$iterm getInst]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    place_beside $buffer $previous_inst
    set_dont_touch [get_cells [$buffer getName]]
}

# scan_en tree, from the root down
set scan_en [$block findNet scan_en]
foreach row [read_table $FLOW_DIR/scan_enable_tree.tsv] {
    set driver [dict get $row driver]
    set driver_net [expr {$driver eq "scan_en" ? $scan_en : [$block findNet $driver]}]
    if {[dict get $row kind] eq "buffer"} {
        set name [dict get $row name]
        set master [$db findMaster [expr {$driver eq "scan_en" ? $SCAN_ENABLE_TRUNK_BUFFER : $SCAN_ENABLE_BUFFER}]]
        set buffer [odb::dbInst_create $block $master $name]
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm X] connect [odb::dbNet_create $block $name]
        place_near $buffer [dict get $row x] [dict get $row y]
        set_dont_touch [get_cells $name]
    } else {
        set iterm [[$block findInst [dict get $row name]] findITerm [dict get $row pin]]
        $iterm disconnect
        $iterm connect $driver_net
    }
}

# ties and buffers that drove scan_out, once nothing else loads them
while {[llength $orphans]} {
    set inst [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[lsearch -exact [$block getInsts] $inst] < 0} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads > 0} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend orphans [$driver getInst] }
            }
        }
    }
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
global_connect

source flow/scan_list.tcl
write_db $FLOW_DIR/3_scan.odb
