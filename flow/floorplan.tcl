# Floorplan: outline, macros, PLL keep-out, rows and taps, power grid, pins and scan flops

source flow/read_views.tcl
read_verilog $::env(NETLIST)
link_design pcmp
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# outline and macros
source $FLOW_DIR/floorplan_plan.tcl
initialize_floorplan -die_area $DIE_AREA -core_area $CORE_AREA -site $PLACE_SITE
source $PLATFORM_DIR/make_tracks.tcl
foreach place $MACRO_PLACES {
    lassign $place name orient x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# PLL keep-out: no cell, no signal wire and no strap of this block
lassign [lmap value $KEEPOUT_BOX {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
foreach layer $KEEPOUT_LAYERS {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

# Rows that reach into the keep-out, or touch it with their rail, end at its west edge, or KEEPOUT_ROW_GAP short of
# it, since the tap and row cutters only see macros. A cell that stands flush with the keep-out can have a met1 pin
# closer to the keep-out's obstruction than the spacing rule allows.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $keep_y0 || [$box xMax] <= $keep_x0} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {max(0, ($keep_x0 - round($KEEPOUT_ROW_GAP * $dbu) - $row_x) / $site_width)}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
    }
}

# rows around the macros, taps
cut_rows -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO -row_min_width $ROW_MIN_WIDTH
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME

# channels beside the macros
foreach box $CHANNEL_BOXES {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}

source flow/grid.tcl

# pins
source $FLOW_DIR/pins.tcl

source flow/scan_swap.tcl

write_db $FLOW_DIR/1_floorplan.odb
