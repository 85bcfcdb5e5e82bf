# Clock trees: clock muxes amid their sinks, clock gates split amid their loads, the core clock's trunk from its pin
# to the core's mux, the trees below the muxes, then timing repair at every corner in both modes against the built tree

source flow/6_scenes.tcl
source flow/6_reports.tcl
source $FLOW_DIR/floorplan_plan.tcl
read_db $FLOW_DIR/5_legal.odb
read_modes
define_scenes
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_dont_use [concat $DONT_USE_CELLS $BACKEND_DONT_USE]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
keep_port_buffers

# A net that carries an instance's name reads as that instance in a SPEF file, and loses its parasitics.
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# cells that the rule deck refuses beside others, for their twins of the same footprint
set swapped 0
foreach {cell twin} $BACKEND_SWAPS {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        incr swapped
    }
}
puts "cells swapped for their twins: $swapped"

# ports
# Every input that switches gets a buffer of its own, and the buffers that drive outputs may be sized and
# joined by repeaters, so that the ports' slew and load limits can be met.
buffer_ports -inputs -buffer_cell $PORT_BUFFER
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} { unset_dont_touch [[$iterm getInst] getName] }
    }
}

proc mux_clock {mux} {
    set net [[[ord::get_db_block] findInst $mux] findITerm A0]
    set port [lindex [[$net getNet] getBTerms] 0]
    return [$port getName]
}

proc sink_box {clock} {
    set xs {}
    set ys {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin [all_registers -clock $clock -clock_pins] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# clock muxes at the middle of their sinks
foreach mux [concat [list $CORE_CLOCK_MUX] $DOMAIN_CLOCK_MUXES] {
    set clock [mux_clock $mux]
    lassign [sink_box $clock] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    place_at [$block findInst $mux] $x $y
    puts [format "clock mux %s of %s at (%.1f, %.1f), its sinks within (%.1f, %.1f) (%.1f, %.1f)" $mux $clock $x $y $x0 $y0 $x1 $y1]
}

# The core clock's mux takes a slow edge from the 1.6 mm trunk; the stronger size of the same cell is quicker, and
# it is held, since the repairs would size it down again.
replace_cell $CORE_CLOCK_MUX [lindex [get_lib_cells */$CORE_CLOCK_MUX_CELL] 0]
set_dont_touch $CORE_CLOCK_MUX

source flow/6_gate_clones.tcl

# The split gates and their clones drive their registers themselves at the size that the split assumes, so they are
# held, or the tree builder and the repairs size them down and buffer behind them.
foreach gate $leaf_gates { set_dont_touch $gate }

set core_clock [mux_clock $CORE_CLOCK_MUX]

# Core clock trunk
# The pin stands on the north edge beside the keep-out, far from the sinks. The trunk runs south from the pin to
# the mux's row, then west to the mux, with a strong buffer at the pin and then at least every TRUNK_SPACING,
# so that its edges stay sharp at the slow corner.
set core_port [$block findBTerm $core_clock]
set pin_box [[lindex [$core_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set start_y [expr {$core_y1 - $TRUNK_INSET}]
set mux_box [[$block findInst $CORE_CLOCK_MUX] getBBox]
set mux_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2.0 / $dbu}]
set mux_y [expr {([$mux_box yMin] + [$mux_box yMax]) / 2.0 / $dbu}]
set south [expr {$start_y - $mux_y}]
set west [expr {$pin_x - $mux_x}]
set length [expr {$south + abs($west)}]
set stages [expr {int(ceil($length / $TRUNK_SPACING))}]
set step [expr {$length / $stages}]
set net [$core_port getNet]
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $step}]
    if {$along <= $south} {
        set x $pin_x
        set y [expr {$start_y - $along}]
    } else {
        set x [expr {$pin_x - ($along - $south) * ($west < 0 ? -1 : 1)}]
        set y $mux_y
    }
    set name core_clk_trunk_$stage
    set made [insert_buffer -net [$net getName] -buffer_cell $TRUNK_BUFFER -location [list $x $y] \
        -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $made]]
    set net [[$buffer findITerm X] getNet]
    lappend trunk $buffer
    puts [format "trunk buffer %s at (%.1f, %.1f)" [$buffer getName] $x $y]
}
foreach buffer $trunk {
    set_dont_touch [$buffer getName]
    set_dont_touch [[[$buffer findITerm X] getNet] getName]
}
set_dont_touch [$core_port getName]

set_placement_padding -masters $TIE_CELL -left 1 -right 1
detailed_placement
check_placement

# trees below the muxes
# The figure logged is the largest share of its target that a tree's insertion or skew takes at the slow corner.
proc tree_figure {} {
    estimate_parasitics -placement
    set worst 0.0
    foreach target $::env(CLOCK_TREE_TARGETS) {
        lassign [split $target :] clock insertion skew
        lassign [clock_arrivals [lindex $::SCENE_MODES 0]_ss [get_clocks $clock]] earliest latest
        set worst [expr {max($worst, $latest / $insertion, ($latest - $earliest) / $skew)}]
    }
    return $worst
}
build_clock_tree $CLOCK_BUFFERS tree_figure
report_cts -out_file $FLOW_DIR/6_clock.cts.rpt

# The trunk's nets are held only while the tree is built, so that antenna repair may still add diodes to them.
foreach buffer $trunk { unset_dont_touch [[[$buffer findITerm X] getNet] getName] }
unset_dont_touch [$core_port getName]

# spare cells, where the release places them after the tree; the repair's legalization takes them in
if {$SPARE_CELLS && $SPARE_STAGE eq "clock_tree"} { source flow/spare_cells.tcl }

# Port budgets follow the built tree, so both modes' constraints are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_scene_slacks $FLOW_DIR/6_clock.before_repair.slack

# repair at every corner in both modes
# The setup repair may add hold buffers too, so the cells of both repairs are recorded for the hold-buffer check.
repair_design
file delete $FLOW_DIR/6_clock.repair_cells.tsv
set cells_before [cell_names]
repair_timing -setup -setup_margin $SETUP_MARGIN
report_new_cells $cells_before $FLOW_DIR/6_clock.repair_cells.tsv setup
set cells_before [cell_names]
repair_timing -hold -hold_margin $HOLD_MARGIN
report_new_cells $cells_before $FLOW_DIR/6_clock.repair_cells.tsv hold

detailed_placement
check_placement
estimate_parasitics -placement
set slacks [report_scene_slacks $FLOW_DIR/6_clock.slack]
report_utilization $FLOW_DIR/6_clock.area
report_figures $FLOW_DIR/6_clock.figures clock_tree $slacks - -

write_db $FLOW_DIR/6_clock.odb
write_verilog -remove_cells [list $TAP_CELL_NAME] $FLOW_DIR/6_clock.v
