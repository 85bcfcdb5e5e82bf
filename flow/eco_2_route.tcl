# ECO stage 2: repair of the patched logic, incremental route of the changed nets, fill, and the ECO's figures

source flow/6_scenes.tcl
source flow/6_reports.tcl
source flow/checks.tcl
source $::env(START_PLAN)
set start_def $::env(START_DEF)
set stage_start [clock milliseconds]
set step_start $stage_start
set step_times {}

# Plain form of the hold repair; the layout tool's hooks file for the ECO may replace it.
proc repair_eco_hold {margin} {
    repair_timing -hold -hold_margin $margin
}
if {$::env(ECO_ROUTE_HOOKS) ne ""} { source $::env(ECO_ROUTE_HOOKS) }

# the release's own settings, where it has any
set ISOLATE_SLACK ""
set MOVE_SLACK ""
set MOVE_ROUNDS 100
set MOVE_WEIGHT 20.0
set MOVE_SPREAD 0.15
set MOVE_DISTANCE 50.0
set GLOBAL_BLOCKED_CROSSINGS 0
set ROUTED_SETUP_MARGIN ""
set REPAIR_HELD_MISSES 0
set MOVE_FANOUT 40
set MOVE_KEEP_NAMES {isolate* ANTENNA_* antbuf* antload*}
set MOVE_KEEP_MASTERS {*__diode_* *__conb_* *__fill_* *__decap_* *__tapvpwrvgnd_* *dlclkp* *__dlx*}
set MOVE_UNBUFFER {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}
if {$::env(ECO_SETTINGS) ne ""} { source $::env(ECO_SETTINGS) }

proc step_done {name} {
    set now [clock milliseconds]
    lappend ::step_times $name [expr {($now - $::step_start) / 1000.0}]
    puts [format "step %s: %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
}

# Cells of the released layout, by name: master, place and orientation, fill left out
set DEF_ORIENTS {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}

proc read_start_cells {def} {
    set cells [dict create]
    set handle [open $def]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} continue
        if {[string match $::FILL_PATTERN $master]} continue
        dict set cells [string map {\\ ""} $name] [list $master $x $y [dict get $::DEF_ORIENTS $orient]]
    }
    close $handle
    if {![dict size $cells]} { error "no placed cells in $def" }
    return $cells
}

proc cell_state {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient]
}

# An unchanged start cell has its released master, place and orientation.
proc unchanged_start_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq [cell_state $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { $iterm getName }]
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}

# read, views and scenes
set FILL_PATTERN *__fill_*
set start_cells [read_start_cells $start_def]
read_db $FLOW_DIR/1_import.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_dont_use [concat $DONT_USE_CELLS $BACKEND_DONT_USE]
set_placement_padding -masters $TIE_CELL -left 1 -right 1
keep_port_buffers
remove_fillers
step_done read

# Wires as imported, to count the nets that the route changes
set start_wires [dict create]
foreach net [signal_nets] { dict set start_wires [$net getName] [wire_shape $net] }

# The import may leave new cells unplaced. Each is put at the middle of the placed cells it connects to, and
# legalized with the rest.
set core [$block getCoreArea]
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 50} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    } else {
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr unplaced
}
puts "import: $unplaced unplaced cells put amid their nets"

# Nets whose pins the import changed lose their wires, so that the incremental route takes them afresh.
set handle [open $FLOW_DIR/1_import.touched_nets.txt]
set touched_names [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#|$)}]
close $handle
set touched {}
set missing 0
foreach name $touched_names {
    set net [$block findNet [string trim $name]]
    if {$net eq "NULL"} {
        incr missing
    } else {
        lappend touched $net
    }
}
puts "import: [llength $touched] touched nets, $missing no longer in the design, [destroy_wires $touched] wires destroyed"

# Nets into the macros' inputs keep below met4 but where they drop onto the pins, as in the release flow.
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend macro_inputs [[$iterm getNet] getName] }
    }
}
hold_nets_to_layers [lsort -unique $macro_inputs] $MACRO_INPUT_LAYERS
step_done import

# Timing on the routes: the global routes' estimates, with the sign-off's parasitics of the release in place of
# them on every net that still has its released wires and cells
set SPEF_CORNERS {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set spef_dir $::env(START_SPEF_DIR)

proc time_on_routes {path} {
    estimate_parasitics -global_routing
    if {$::spef_dir eq ""} { return [report_scene_slacks $path] }
    set unchanged [dict create]
    foreach inst [unchanged_start_cells] { dict set unchanged [$inst getName] 1 }
    set dropped {}
    foreach net [signal_nets] {
        set keep [expr {[$net getWire] ne "NULL"}]
        foreach iterm [$net getITerms] {
            if {!$keep} break
            set keep [dict exists $unchanged [[$iterm getInst] getName]]
        }
        if {!$keep} { lappend dropped [string map {\\ ""} [$net getName]] }
    }
    set list [file rootname $path].dropped_nets.txt
    set handle [open $list w]
    puts $handle [join $dropped "\n"]
    close $handle
    foreach {corner spef} $::SPEF_CORNERS {
        set copy [file rootname $path].$corner.spef
        puts [exec $::env(PYTHON) scripts/eco_spef.py --spef $::spef_dir/$spef.spef --drop $list --out $copy]
        foreach mode $::SCENE_MODES { read_spef -corner ${mode}_$corner $copy }
        file delete $copy
    }
    puts "[llength $dropped] nets timed on their global routes"
    return [report_scene_slacks $path]
}

# An incremental route that the congestion stops keeps its database and report for a look, and stops the stage.
proc end_incremental_route {report} {
    file delete $report
    if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
        write_db $::FLOW_DIR/2_route.rejected.odb
        stop_on_faults eco_route [list "incremental global route failed: $message, see [file tail $report]"]
    }
}

# timing of the import before any repair
global_route -start_incremental
end_incremental_route $FLOW_DIR/2_route.import.congestion.rpt
set before [time_on_routes $FLOW_DIR/2_route.before_repair.slack]
step_done timing_before

# Re-placement of a timing ECO
# Candidates are cells that the base release lacks, whose worst setup slack is under MOVE_SLACK: logic, inverters and
# buffers, but no register, clock gate, cell on a clock net, tie cell, antenna diode or MOVE_KEEP_NAMES cell. They are
# not held, so the repairs may size and buffer them. In a round of its own (place_movable_cells) the buffers among them
# are removed, a trial puts each at the weighted mean of the pins it connects to (place_at_means), and those that the
# trial takes MOVE_DISTANCE or further are placed so; the others keep their places. The round legalizes the moved
# cells around the held ones and routes their nets again, before the repair rounds. With MOVE_DISTANCE empty there is
# no such round, and the candidates are only free for the repairs.
set moved_cells {}
set unbuffered_cells {}

proc iterm_slack {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { return "" }
    get_property $pin slack_max
}

proc cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set slack [iterm_slack $iterm]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

proc matches_any {text patterns} {
    foreach pattern $patterns { if {[string match $pattern $text]} { return 1 } }
    return 0
}

proc select_movable_cells {base_cells} {
    set ::movable [dict create]
    set ::move_slack [dict create]
    set kept [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $base_cells $name] || ![dict exists $::start_cells $name]} continue
        set master [$inst getMaster]
        set reason ""
        if {[$master isBlock] || [$master isSequential]} {
            set reason sequential
        } elseif {[matches_any [$master getName] $::MOVE_KEEP_MASTERS] || [matches_any $name $::MOVE_KEEP_NAMES]} {
            set reason kept
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set reason clock }
            }
        }
        if {$reason eq ""} {
            set slack [cell_slack $inst]
            if {$slack eq "" || $slack >= $::MOVE_SLACK} { set reason slack }
        }
        if {$reason ne ""} {
            dict incr kept $reason
            continue
        }
        dict set ::movable $name $inst
    }
    # slack of every signal pin on the movable cells' nets, before any change
    foreach inst [dict values $::movable] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set key "[[$other getInst] getName]/[[$other getMTerm] getName]"
                if {![dict exists $::move_slack $key]} { dict set ::move_slack $key [iterm_slack $other] }
            }
        }
    }
    puts "move: [dict size $::movable] added cells under $::MOVE_SLACK ns may move; kept: [dict get [dict merge {sequential 0 kept 0 clock 0 slack 0} $kept]]"
    if {![dict size $::movable]} { error "move: no added cell under $::MOVE_SLACK ns of slack" }
}

proc pin_slack {iterm} {
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    expr {[dict exists $::move_slack $key] ? [dict get $::move_slack $key] : ""}
}

# A connection whose slack is within about MOVE_SPREAD of the cell's worst weighs up to 1 + MOVE_WEIGHT, one with
# more slack nearly 1, so that the critical path through the cell sets its place and the other inputs follow.
proc connection_weight {slack worst} {
    if {$slack eq "" || $worst eq "" || $slack >= $::MOVE_SLACK} { return 1.0 }
    expr {1.0 + $::MOVE_WEIGHT * exp(-max(0.0, $slack - $worst) / $::MOVE_SPREAD)}
}

proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc weighted_mean {pairs} {
    set total 0.0
    set sum 0.0
    foreach pair $pairs {
        lassign $pair value weight
        set total [expr {$total + $weight}]
        set sum [expr {$sum + $value * $weight}]
    }
    expr {$sum / $total}
}

# One pass of MOVE_ROUNDS rounds: each cell of the list, in name order, to the weighted mean of its connections
proc place_at_means {names} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    for {set round 0} {$round < $::MOVE_ROUNDS} {incr round} {
        set travel 0.0
        foreach name $names {
            set inst [dict get $::movable $name]
            # connections as {x y slack}: a load's place for an output, the driver's for an input
            set connections {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set others [$net getITerms]
                if {[llength $others] + [llength [$net getBTerms]] > $::MOVE_FANOUT} continue
                set output [$iterm isOutputSignal]
                foreach other $others {
                    if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} continue
                    lassign [pin_place $other] x y
                    lappend connections [list $x $y [pin_slack [expr {$output ? $other : $iterm}]]]
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend connections [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0}] [pin_slack $iterm]]
                }
            }
            if {![llength $connections]} continue
            set worst ""
            foreach connection $connections {
                set slack [lindex $connection 2]
                if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
            }
            set xs {}
            set ys {}
            foreach connection $connections {
                lassign $connection x y slack
                set weight [connection_weight $slack $worst]
                lappend xs [list $x $weight]
                lappend ys [list $y $weight]
            }
            set master [$inst getMaster]
            set x [expr {round([weighted_mean $xs] - [$master getWidth] / 2.0)}]
            set y [expr {round([weighted_mean $ys] - [$master getHeight] / 2.0)}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            lassign [$inst getLocation] old_x old_y
            set travel [expr {$travel + abs($x - $old_x) + abs($y - $old_y)}]
            $inst setLocation $x $y
        }
        if {$round % 20 == 0 || $round == $::MOVE_ROUNDS - 1} {
            puts [format "move: round %d, %.0f um moved in all" $round [expr {$travel / double([$block getDbUnitsPerMicron])}]]
        }
    }
}

# Buffers among the movable cells that a movable cell drives are removed first, so that the trial sees the logic as
# it connects: a buffer of a long net would hold its driver and loads where they are. The held cells' dont-touch is
# lifted while the buffers go, since the removal only joins the nets of their input pins (RSZ-0097 refuses it
# otherwise); no held cell moves or changes size. The movable cells are then placed at their means in a trial. Only
# those that the trial takes MOVE_DISTANCE or further go on: they lie off their critical paths. The others go back to
# their places, where the repairs may still size and buffer them, and the cells that go on are placed again.
proc remove_movable_buffers {} {
    set block [ord::get_db_block]
    set names {}
    dict for {name inst} $::movable {
        if {![matches_any [[$inst getMaster] getName] $::MOVE_UNBUFFER]} continue
        set input ""
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set input $iterm } }
        if {$input eq "" || [$input getNet] eq "NULL"} continue
        set driver ""
        foreach other [[$input getNet] getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq "" || ![dict exists $::movable [string map {\\ ""} [$driver getName]]]} continue
        lappend names [$inst getName]
    }
    set ::unbuffered_cells {}
    if {![llength $names]} return
    foreach name $names { if {[$block findInst $name] eq "NULL"} { error "move: no buffer $name" } }
    foreach inst $::held { $inst setDoNotTouch 0 }
    remove_buffers {*}$names
    foreach inst $::held { $inst setDoNotTouch 1 }
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} continue
        lappend ::unbuffered_cells $name
        dict unset ::movable [string map {\\ ""} $name]
    }
    puts "move: [llength $::unbuffered_cells] of [llength $names] buffers between movable cells removed"
}

proc place_movable_cells {} {
    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    remove_movable_buffers
    set start [dict create]
    dict for {name inst} $::movable { dict set start $name [$inst getLocation] }
    place_at_means [lsort [dict keys $::movable]]
    set movers [dict create]
    dict for {name inst} $::movable {
        lassign [dict get $start $name] x y
        lassign [$inst getLocation] now_x now_y
        if {(abs($now_x - $x) + abs($now_y - $y)) / $microns >= $::MOVE_DISTANCE} { dict set movers $name $inst }
        $inst setLocation $x $y
    }
    puts "move: [dict size $movers] of [dict size $::movable] movable cells go on, further than $::MOVE_DISTANCE um in the trial"
    if {![dict size $movers]} { error "move: no cell lies $::MOVE_DISTANCE um off its place in the trial" }
    place_at_means [lsort [dict keys $movers]]
    set ::moved_cells [lsort [dict keys $movers]]
    puts "move: [dict size $movers] cells placed at the weighted means of their connections"
}

# A timing ECO may move the cells that releases after a base release added (MOVE_BASE_DEF), where their worst setup
# slack is under MOVE_SLACK: they are then not held, and are placed again in a round of their own.
set movable [dict create]
if {$MOVE_SLACK ne ""} {
    select_movable_cells [read_start_cells $::env(MOVE_BASE_DEF)]
    step_done select_movable
}

# Repair of what the ECO needs
# Every released cell is held in place and size while the repairs run and the new cells are legalized, so that
# the repairs size only new cells and buffer the nets that need it, and no start cell moves but the movable ones.
set held {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $start_cells $name] && ![dict exists $movable $name]} { lappend held $inst }
}
set held_state [dict create]
foreach inst $held { dict set held_state [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]] }
puts "repair: [llength $held] released cells held"

proc hold_start_cells {} {
    foreach inst $::held {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
    }
}

proc release_start_cells {} {
    foreach inst $::held {
        lassign [dict get $::held_state [$inst getName]] status dont_touch
        $inst setPlacementStatus $status
        $inst setDoNotTouch $dont_touch
    }
}

# Both modes hold scan_en and scan_mode by case analysis, so the timer reads no slew on the nets that they hold,
# while the sign-off reads these nets as switching. New scan flops hang on the held scan enable tree, so the slew
# and load repair and the check of the limits run with every such port free, and its case values are set again
# afterwards.
proc free_case_ports {} {
    set ::case_values [dict create]
    foreach mode $::SCENE_MODES {
        set_mode $mode
        foreach port [all_inputs] {
            set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
            if {$value ni {0 1}} continue
            dict set ::case_values $mode [get_full_name $port] $value
            unset_case_analysis $port
        }
    }
    set_scene [lindex [scene_names] 0]
}

proc hold_case_ports {} {
    dict for {mode ports} $::case_values {
        set_mode $mode
        dict for {port value} $ports { set_case_analysis $value [get_ports $port] }
    }
    set_scene [lindex [scene_names] 0]
}

# Nets that keep their released wire and connect only unchanged start cells are left to the slew and load repair as
# they are, since they met every limit in the start layout and a margin would buffer those that met it narrowly.
# With REPAIR_HELD_MISSES set, a kept net whose pins are over a slew or capacitance limit now is not held: an ECO
# that changes the cells ahead of it (a timing ECO) can slow its input so that an unchanged net misses.
proc missing_nets {} {
    set nets [dict create]
    foreach scene [scene_names] {
        foreach option {-max_slew -max_capacitance} {
            with_output_to_variable over { report_check_types -scenes $scene $option -violators -digits 4 }
            foreach {row name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $over] {
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
                if {$pin eq ""} continue
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} { dict set nets [get_full_name $net] 1 }
            }
        }
    }
    return $nets
}

proc hold_released_nets {} {
    set unchanged [dict create]
    foreach inst [unchanged_start_cells] { dict set unchanged [$inst getName] 1 }
    set missing [expr {$::REPAIR_HELD_MISSES ? [missing_nets] : [dict create]}]
    set ::held_nets {}
    foreach net [signal_nets] {
        if {[$net getWire] eq "NULL" || [$net isDoNotTouch]} continue
        if {[dict exists $missing [string map {\\ ""} [$net getName]]]} continue
        set kept 1
        foreach iterm [$net getITerms] {
            if {![dict exists $unchanged [[$iterm getInst] getName]]} {
                set kept 0
                break
            }
        }
        if {$kept} {
            $net setDoNotTouch 1
            lappend ::held_nets $net
        }
    }
    puts "repair: [llength $::held_nets] released nets held"
}

proc release_held_nets {} {
    foreach net $::held_nets { $net setDoNotTouch 0 }
}

# Pins over their slew or capacitance limit in each scene, and pins within LIMIT_CHECK_MARGIN percent of it among
# the LIMIT_CHECK_COUNT worst, as {scene {slew N slew_near N capacitance N capacitance_near N}}. The pins over are
# listed in 2_route.NAME.SCENE.limits.rpt.
# The round on the extracted routes also runs where a pin comes within 8% of its limit, because at the sign-off's
# worst pins the extraction read up to 6% under it on the first import and up to 7% on a later one.
set LIMIT_CHECK_MARGIN 8
set LIMIT_CHECK_COUNT 1000

proc limit_misses {name} {
    free_case_ports
    set misses [dict create]
    foreach scene [scene_names] {
        set handle [open $::FLOW_DIR/2_route.$name.$scene.limits.rpt w]
        foreach {kind option} {slew -max_slew capacitance -max_capacitance} {
            with_output_to_variable over { report_check_types -scenes $scene $option -violators -digits 4 }
            with_output_to_variable worst { report_check_types -scenes $scene $option -max_count $::LIMIT_CHECK_COUNT -digits 4 }
            puts $handle $over
            dict set misses $scene $kind [regexp -all {\(VIOLATED\)} $over]
            set near 0
            set rows [regexp -all -inline -line {^\S+\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((?:MET|VIOLATED)\)$} $worst]
            foreach {row limit value} $rows {
                if {$value > $limit * (1.0 - $::LIMIT_CHECK_MARGIN / 100.0)} { incr near }
            }
            dict set misses $scene ${kind}_near $near
        }
        close $handle
    }
    hold_case_ports
    return $misses
}

proc limit_total {misses kind} {
    set total 0
    dict for {scene counts} $misses { incr total [dict get $counts $kind] }
    return $total
}

# One round: repairs in an incremental session, the new cells legalized around the LOCKED held cells, the wires of
# every net whose pins moved or changed destroyed, and the routes updated; returns the overflow left.
# The incremental route mends only the gcells of the nets it reroutes. Where it leaves overflow, every net is
# routed globally once more: the detailed router keeps the wires that are sound, whatever their new guides.
# The old route's markers are cleared first, since the router copies them into a report of a route that has none.
set changed_nets [dict create]
set incremental_overflow 0

# New loads on a start net leave it where the net's old loads have less than ISOLATE_SLACK of setup slack, the new
# loads have ISOLATE_ROOM more than those and lie over ISOLATE_DISTANCE from the driver. They move to the output of
# an old buffer on the net (ISOLATE_COPIES) whose own loads have ISOLATE_SLACK, or else go behind one new buffer at
# the driver, so that the old loads see no new wire. The new cones' own paths take the buffer's delay.
set isolated_nets {}

proc spare_copy {net_loads threshold} {
    set best ""
    set best_slack $threshold
    foreach iterm $net_loads {
        set inst [$iterm getInst]
        if {![string match $::ISOLATE_COPIES [[$inst getMaster] getName]]} continue
        set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set loads [lmap term [[$output getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        set slack [worst_pin_slack $loads]
        if {$slack >= $best_slack} {
            set best [$output getNet]
            set best_slack $slack
        }
    }
    return $best
}

proc worst_pin_slack {iterms} {
    set worst 1e9
    foreach iterm $iterms {
        set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc isolate_new_loads {threshold} {
    set block [ord::get_db_block]
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    set_scene [lindex [scene_names] 0]
    foreach net [signal_nets] {
        set driver ""
        set old_loads {}
        set new_loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set start [dict exists $::start_cells [string map {\\ ""} [$inst getName]]]
            if {[$iterm isOutputSignal]} {
                if {$start} { set driver $iterm }
            } elseif {$start} {
                lappend old_loads $iterm
            } else {
                lappend new_loads $iterm
            }
        }
        if {$driver eq "" || ![llength $old_loads] || ![llength $new_loads]} continue
        set old_slack [worst_pin_slack $old_loads]
        set new_slack [worst_pin_slack $new_loads]
        if {$old_slack >= $threshold || $new_slack < $old_slack + $::ISOLATE_ROOM} continue
        lassign [[$driver getInst] getLocation] x y
        set far 0
        foreach iterm $new_loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / $microns}]
            if {$distance > $far} { set far $distance }
        }
        if {$far <= $::ISOLATE_DISTANCE} continue
        set copy [spare_copy $old_loads $threshold]
        if {$copy ne ""} {
            foreach iterm $new_loads {
                $iterm disconnect
                $iterm connect $copy
            }
            lappend ::isolated_nets [list [$net getName] [format "old %.3f new %.3f far %.0f um" $old_slack $new_slack $far] \
                [llength $new_loads] "to [$copy getName]"]
            continue
        }
        set loads [lmap iterm $new_loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
        set made [insert_buffer -buffer_cell $::ISOLATE_BUFFER -load_pins $loads \
            -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name isolate -net_name isolate]
        lappend ::isolated_nets [list [$net getName] [format "old %.3f new %.3f far %.0f um" $old_slack $new_slack $far] \
            [llength $new_loads] [get_full_name $made]]
    }
    puts "repair: new loads of [llength $::isolated_nets] nets put behind a buffer"
    foreach entry $::isolated_nets { puts "  isolated [join $entry { }]" }
}

proc repair_round {name slew_margin cap_margin} {
    set block [ord::get_db_block]
    hold_start_cells
    set pins_before [dict create]
    foreach net [signal_nets] { dict set pins_before [$net getName] [net_pins $net] }
    set cells_before [dict create]
    foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }

    global_route -start_incremental
    if {$name eq "move"} {
        # the timing ECO's round: the movable cells placed again, with no repair
        place_movable_cells
    } else {
        if {$::ISOLATE_SLACK ne "" && $name eq "global"} { isolate_new_loads $::ISOLATE_SLACK }
        free_case_ports
        hold_released_nets
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        release_held_nets
        hold_case_ports
        set names_before [cell_names]
        repair_timing -setup -setup_margin [expr {$name eq "routed" ? $::ROUTED_SETUP_MARGIN : $::SETUP_MARGIN}]
        report_new_cells $names_before $::FLOW_DIR/2_route.repair_cells.tsv setup
        set names_before [cell_names]
        repair_eco_hold $::HOLD_MARGIN
        report_new_cells $names_before $::FLOW_DIR/2_route.repair_cells.tsv hold
    }
    step_done ${name}_repair

    detailed_placement
    release_start_cells
    check_placement

    set changed_cells {}
    foreach inst [$block getInsts] {
        set cell [$inst getName]
        if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [cell_state $inst]} {
            lappend changed_cells $inst
        }
    }
    set changed [dict create]
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
        }
    }
    foreach net [signal_nets] {
        set net_name [$net getName]
        if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne [net_pins $net]} {
            dict set changed $net_name $net
        }
    }
    set destroyed [destroy_wires [dict values $changed]]
    set ::changed_nets [dict merge $::changed_nets $changed]
    puts "$name: [llength $changed_cells] cells changed or moved, [dict size $changed] nets changed, $destroyed wires destroyed"

    end_incremental_route $::FLOW_DIR/2_route.$name.incremental.congestion.rpt
    set overflow [congestion_overflow $::FLOW_DIR/2_route.$name.incremental.congestion.rpt]
    incr ::incremental_overflow $overflow
    if {$overflow > 0} {
        set markers [$block findMarkerCategory "Global route"]
        if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
        global_route -congestion_report_file $::FLOW_DIR/2_route.$name.congestion.rpt
        set overflow [congestion_overflow $::FLOW_DIR/2_route.$name.congestion.rpt]
    }
    step_done ${name}_global_route
    return $overflow
}

# detailed route, then antenna repair and routing again while violations are left
# The closing notes needed up to three rounds of antenna repair and routing after an ECO.
set ANTENNA_ROUNDS 3
set antenna_rounds 0

proc route_in_detail {name} {
    detailed_route -output_drc $::FLOW_DIR/2_route.drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
        -top_routing_layer $::MAX_ROUTING_LAYER -verbose 1
    set rounds 0
    set antennas [check_antennas -report_file $::FLOW_DIR/2_route.$name.antenna_0.rpt]
    while {$antennas > 0 && $rounds < $::ANTENNA_ROUNDS} {
        incr rounds
        repair_antennas $::ANTENNA_DIODE -iterations $::ANTENNA_ITERATIONS -ratio_margin $::ANTENNA_MARGIN
        detailed_route -output_drc $::FLOW_DIR/2_route.drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
            -top_routing_layer $::MAX_ROUTING_LAYER -verbose 1
        set antennas [check_antennas -report_file $::FLOW_DIR/2_route.$name.antenna_$rounds.rpt]
    }
    incr ::antenna_rounds $rounds
    step_done ${name}_detailed_route
}

# Detailed routing starts only from a route without overflow whose timing is nearly met, as in the release flow. A round
# on the extracted routes is judged by its overflow alone, and its timing and limits after the route.
proc stop_unless_routable {overflow slacks name {allowed_overflow 0}} {
    set setup_wns inf
    set hold_wns inf
    if {$slacks ne ""} {
        lassign [worst_slack $slacks setup] setup_wns
        lassign [worst_slack $slacks hold] hold_wns
    }
    set faults {}
    if {$overflow > $allowed_overflow} { lappend faults "$overflow congested gcell edges, see 2_route.$name.congestion.rpt" }
    if {$setup_wns < $::ROUTE_SETUP_LIMIT} { lappend faults "setup WNS $setup_wns ns at ${name}_route, under $::ROUTE_SETUP_LIMIT ns" }
    if {$hold_wns < $::ROUTE_HOLD_LIMIT} { lappend faults "hold WNS $hold_wns ns at ${name}_route, under $::ROUTE_HOLD_LIMIT ns" }
    if {[llength $faults]} {
        write_db $::FLOW_DIR/2_route.rejected.odb
        stop_on_faults eco_route $faults
    }
}

# Slew and load repair keeps a share of each limit in hand, in percent. On the global routes the new nets read a
# median 9% and up to 40% under the sign-off's extraction at the pins that missed on the first import.
set GLOBAL_SLEW_MARGIN 20
set GLOBAL_CAP_MARGIN 10
set ROUTED_SLEW_MARGIN 10
set ROUTED_CAP_MARGIN 0

# The round on the extracted routes repairs setup to ROUTED_SETUP_MARGIN where a release sets one, else to the
# first round's margin.
if {$ROUTED_SETUP_MARGIN eq ""} { set ROUTED_SETUP_MARGIN $SETUP_MARGIN }

# first round on the global routes, after the timing ECO's own round where it has one: the movable cells placed
# again and legalized, and their nets routed globally, so that the repairs see the nets as they now run
file delete $FLOW_DIR/2_route.repair_cells.tsv
set moved_slacks ""
if {[dict size $movable] && $MOVE_DISTANCE ne ""} {
    set overflow [repair_round move 0 0]
    set moved_slacks [time_on_routes $FLOW_DIR/2_route.moved.slack]
    step_done moved_timing
}
set overflow [repair_round global $GLOBAL_SLEW_MARGIN $GLOBAL_CAP_MARGIN]
set global [time_on_routes $FLOW_DIR/2_route.global.slack]
set global_limits [limit_misses global]
step_done global_timing
# A timing ECO moves cells into gcells whose edges the routes around them already fill. A gcell edge of no capacity
# that one net must cross (capacity 0, usage 1 in the report) is no congestion that a global route can spread: up to
# GLOBAL_BLOCKED_CROSSINGS of them are left to the detailed router, whose rule check after the route judges them. Any
# other overflow stops the stage.
set allowed 0
if {$overflow > 0 && $GLOBAL_BLOCKED_CROSSINGS > 0} {
    set handle [open $FLOW_DIR/2_route.global.congestion.rpt]
    set crossings [regexp -all -line {^\s*comment: capacity:0 usage:1 congestion:1$} [read $handle]]
    close $handle
    if {$crossings == $overflow && $crossings <= $GLOBAL_BLOCKED_CROSSINGS} { set allowed $crossings }
    puts "global route: $overflow gcell edges over, $crossings of them one net across an edge of no capacity"
}
stop_unless_routable $overflow $global global $allowed
route_in_detail global

# A second round repairs on the extracted routes where they miss timing or come near a slew or capacitance limit,
# since the global routes' estimates of the new nets can be optimistic where the router had to detour.
# Its global route may leave a few gcell edges over, where a rerouted net must cross a blocked gcell. The detailed
# router starts from the first route's wires and cleared two such edges with no rule marker, and the rule check
# after the route judges the layout.
set ROUTED_OVERFLOW_LIMIT 5
extract_for_timing $PLATFORM_DIR/rcx_patterns.rules
set first_routed [report_scene_slacks $FLOW_DIR/2_route.first_routed.slack]
set first_limits [limit_misses first_routed]
step_done first_extraction
set routed_rounds 0
if {[lindex [worst_slack $first_routed setup] 0] < 0 || [lindex [worst_slack $first_routed hold] 0] < 0 ||
        [limit_total $first_limits slew_near] > 0 || [limit_total $first_limits capacitance_near] > 0} {
    incr routed_rounds
    set overflow [repair_round routed $ROUTED_SLEW_MARGIN $ROUTED_CAP_MARGIN]
    stop_unless_routable $overflow "" routed $ROUTED_OVERFLOW_LIMIT
    route_in_detail routed
}

# The router names its new antenna diodes afresh and may take the name of a released cell that the import
# removed. Such a cell is renamed, so that no new cell passes for a moved start cell.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain_name [string map {\\ ""} $name]
    if {[dict exists $held_state $name] || [dict exists $movable $plain_name] || ![dict exists $start_cells $plain_name]} continue
    set fresh eco_$name
    while {[$block findInst $fresh] ne "NULL"} { set fresh eco_$fresh }
    $inst rename $fresh
    incr renamed
}
puts "$renamed new cells renamed off released names"

report_utilization $FLOW_DIR/2_route.area
filler_placement $FILL_CELLS
global_connect
check_placement
set antennas [check_antennas -report_file $FLOW_DIR/2_route.antenna.rpt]
drt::check_drc -output_file $FLOW_DIR/2_route.check_drc.rpt
set markers [drc_markers $FLOW_DIR/2_route.check_drc.rpt]
step_done fill

# Figures against the released layout
set added 0
set resized 0
set moved 0
set moved_unchanged 0
set moved_names {}
set present [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $FILL_PATTERN $master]} continue
    set name [string map {\\ ""} [$inst getName]]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] start_master x y orient
    lassign [cell_state $inst] now_master now_x now_y now_orient
    if {$master ne $start_master} { incr resized }
    if {[list $x $y $orient] ne [list $now_x $now_y $now_orient]} {
        incr moved
        lappend moved_names $name
        if {[dict exists $held_state [$inst getName]]} { incr moved_unchanged }
    }
}
set removed {}
foreach name [dict keys $start_cells] { if {![dict exists $present $name]} { lappend removed $name } }
set handle [open $FLOW_DIR/2_route.removed_cells.txt w]
foreach name [lsort $removed] { puts $handle $name }
close $handle
set handle [open $FLOW_DIR/2_route.moved_cells.txt w]
foreach name [lsort $moved_names] { puts $handle $name }
close $handle
# the cells that the stage was free to move: the movable ones and the buffers removed among them
set handle [open $FLOW_DIR/2_route.movable_cells.txt w]
foreach name [lsort [concat [dict keys $movable] [lmap name $unbuffered_cells { string map {\\ ""} $name }]]] { puts $handle $name }
close $handle
set rerouted 0
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_shape $net]} { incr rerouted }
}
set repair_cells 0
if {[file exists $FLOW_DIR/2_route.repair_cells.tsv]} {
    set handle [open $FLOW_DIR/2_route.repair_cells.tsv]
    set repair_cells [expr {[llength [split [string trim [read $handle]] "\n"]] - 1}]
    close $handle
}

# The router's patches are lost once parasitics are extracted, so the layout is written first.
write_db $FLOW_DIR/2_route.odb
write_def $FLOW_DIR/2_route.def
write_verilog -remove_cells [concat [list $TAP_CELL_NAME] $FILL_CELLS] $FLOW_DIR/2_route.v
step_done write

extract_for_timing $PLATFORM_DIR/rcx_patterns.rules
set after [report_scene_slacks $FLOW_DIR/2_route.slack]
set limits [limit_misses routed]

# the worst ends of each scene, for the run record
set handle [open $FLOW_DIR/2_route.worst_ends.txt w]
puts $handle [format "%-10s %-5s %8s  %s" scene check slack "end, start"]
foreach scene [scene_names] {
    foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -scenes $scene -path_delay $delay -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
            puts $handle [format "%-10s %-5s %8.3f  %s, %s" $scene $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        }
    }
}
close $handle
step_done timing_after

lassign [worst_slack $after setup] setup_wns setup_tns
lassign [worst_slack $after hold] hold_wns hold_tns
set handle [open $FLOW_DIR/2_route.figures w]
puts $handle "stage eco_route"
puts $handle [format "setup_wns_ns %.3f" $setup_wns]
puts $handle [format "setup_tns_ns %.3f" $setup_tns]
puts $handle [format "hold_wns_ns %.3f" $hold_wns]
puts $handle [format "hold_tns_ns %.3f" $hold_tns]
puts $handle "overflow_incremental $incremental_overflow"
puts $handle "overflow $overflow"
puts $handle "drc_markers $markers"
puts $handle "antenna_violations $antennas"
puts $handle "antenna_rounds $antenna_rounds"
puts $handle "cells_added $added"
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved"
puts $handle "movable_cells [expr {[dict size $movable] + [llength $unbuffered_cells]}]"
puts $handle "unbuffered_cells [llength $unbuffered_cells]"
puts $handle "held_cells_moved $moved_unchanged"
puts $handle "repair_cells $repair_cells"
puts $handle "import_unplaced_cells $unplaced"
puts $handle "import_touched_nets [llength $touched]"
puts $handle "stage_changed_nets [dict size $changed_nets]"
foreach {figure misses} [list global $global_limits first_routed $first_limits routed $limits] {
    foreach kind {slew capacitance} {
        puts $handle "${figure}_${kind}_violations [limit_total $misses $kind]"
        puts $handle "${figure}_${kind}_near_limit [limit_total $misses ${kind}_near]"
    }
}
puts $handle "routed_repair_rounds $routed_rounds"
puts $handle "renamed_cells $renamed"
puts $handle "nets_rerouted $rerouted"
foreach {name seconds} $step_times { puts $handle [format "seconds_%s %.1f" $name $seconds] }
puts $handle [format "seconds_total %.1f" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
close $handle

# Slack of every scene next to the release's own routed figures: before repair and at global route on the routes'
# estimates and the release's parasitics, after the first detailed route and at the end on extraction
set release [dict create]
set handle [open $::env(START_SLACK)]
foreach line [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lassign $line scene check wns
    dict set release $scene $check $wns
}
close $handle
set handle [open $FLOW_DIR/2_route.report w]
puts $handle [format "%-10s %-5s %10s %14s %14s %14s %10s" scene check release before_repair global_route \
    first_routed routed]
foreach scene [scene_names] {
    foreach check {setup hold} {
        puts $handle [format "%-10s %-5s %10.3f %14.3f %14.3f %14.3f %10.3f" $scene $check \
            [dict get $release $scene $check] [lindex [dict get $before $scene $check] 0] \
            [lindex [dict get $global $scene $check] 0] [lindex [dict get $first_routed $scene $check] 0] \
            [lindex [dict get $after $scene $check] 0]]
    }
}
close $handle

# A layout with rule violations left, a moved held cell or timing far from met is not kept as the stage's result.
set faults {}
if {$markers > 0} { lappend faults "$markers rule check markers, see 2_route.check_drc.rpt" }
if {$antennas > 0} { lappend faults "$antennas antenna violations, see 2_route.antenna.rpt" }
if {$moved_unchanged > 0} { lappend faults "$moved_unchanged held cells moved" }
if {$setup_wns < $ROUTE_SETUP_LIMIT} { lappend faults "setup WNS $setup_wns ns, under $ROUTE_SETUP_LIMIT ns" }
if {$hold_wns < $ROUTE_HOLD_LIMIT} { lappend faults "hold WNS $hold_wns ns, under $ROUTE_HOLD_LIMIT ns" }
dict for {scene counts} $limits {
    foreach kind {slew capacitance} {
        set count [dict get $counts $kind]
        if {$count > 0} { lappend faults "$count pins over their $kind limit in $scene, see 2_route.routed.$scene.limits.rpt" }
    }
}
if {[llength $faults]} {
    file rename -force $FLOW_DIR/2_route.odb $FLOW_DIR/2_route.rejected.odb
    file delete $FLOW_DIR/2_route.def $FLOW_DIR/2_route.v
    stop_on_faults eco_route $faults
}
