# Spare cells for metal-only ECOs, sourced by the legalization or the clock tree stage (SPARE_STAGE) when
# SPARE_CELLS is 1
# Each region gets its number of groups of SPARE_GROUP, spread over the places of its registers. Every input is
# tied low by the group's own tie cell and every output is left open. The scan stitch is done by then, so the
# spares join no chain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cuts the points across their wider side, in the ratio of the groups that each part takes, until a part holds
# one group, which goes to the median of its points.
proc spread {points groups} {
    set count [llength $points]
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    if {$groups == 1} {
        return [list [list [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]]]]
    }

    # the spread of the middle 80%, so that a stray register does not turn the cut
    set low [expr {$count / 10}]
    set high [expr {$count - 1 - $count / 10}]
    set width [expr {[lindex $xs $high] - [lindex $xs $low]}]
    set height [expr {[lindex $ys $high] - [lindex $ys $low]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {$groups / 2}]
    set cut [expr {round(double($count) * $first / $groups)}]
    return [concat [spread [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [spread [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# registers by region, the first region that matches taking a register
set places [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach region $SPARE_REGIONS {
        lassign $region region_name groups patterns
        set hits [lmap pattern $patterns {string match $pattern $name}]
        if {1 ni $hits} continue
        set box [[sta::sta_to_db_inst $cell] getBBox]
        dict lappend places $region_name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        break
    }
}

set tie_master [$db findMaster $TIE_CELL]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spares 0
set area 0.0
foreach region $SPARE_REGIONS {
    lassign $region region_name groups patterns
    set points [expr {[dict exists $places $region_name] ? [dict get $places $region_name] : {}}]
    if {[llength $points] < $groups} {
        error "spare_cells: region $region_name has [llength $points] registers for $groups groups"
    }
    set number 0
    foreach place [spread $points $groups] {
        lassign $place x y
        set prefix $SPARE_PREFIX${region_name}_$number
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm LO] connect $low
        set cells [list $tie]
        set kinds [dict create]
        foreach master_name $SPARE_GROUP {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spare_cells: no cell $master_name" }
            # named by function and a count within the group: spare_engine_3_nand2_1
            set kind [regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} $master_name ""] ""]
            set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict set kinds $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { $iterm connect $low }
            }
            lappend cells $inst
        }

        # side by side on the row through the group's place; the legalizer takes them from there
        set width 0
        foreach inst $cells { incr width [[$inst getMaster] getWidth] }
        set left [expr {[$core xMin] + (round($x * $dbu - $width / 2.0) - [$core xMin]) / $site_width * $site_width}]
        set bottom [expr {[$core yMin] + (round($y * $dbu) - [$core yMin]) / $row_height * $row_height}]
        foreach inst $cells {
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
            incr spares
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        puts [format "spare_cells: %s at (%.1f, %.1f)" $prefix $x $y]
        incr number
    }
}

# The repairs leave the gates and ties alone. The flops stay free, since a held flop stops the tree builder, and
# nothing else touches a flop that has no load.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $SPARE_PREFIX* $name] || [[$inst getMaster] findMTerm SCD] ne "NULL"} continue
    set_dont_touch [get_cells $name]
}
foreach net [$block getNets] {
    if {[string match $SPARE_PREFIX* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
global_connect
puts [format "spare_cells: %d cells of %.1f um2 in %d regions" $spares $area [llength $SPARE_REGIONS]]
