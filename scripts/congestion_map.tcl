# Congestion map of a globally routed database: for each gcell and routing layer, the tracks that the gcell offers
# and those that the global route uses in it (macros and obstructions count as used), as a table for
# scripts/congestion_map.py
# Env: DB (a database saved after global route), OUT (the table)

source flow/read_views.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion_map: $::env(DB) has no gcell grid: it was not saved after global route" }
set xs [$grid getGridX]
set ys [$grid getGridY]
set nx [llength $xs]
set ny [llength $ys]
set step_x [expr {([lindex $xs 1] - [lindex $xs 0]) / 1000.0}]
set step_y [expr {([lindex $ys 1] - [lindex $ys 0]) / 1000.0}]

set handle [open $::env(OUT) w]
puts $handle "# step_x_um $step_x step_y_um $step_y nx $nx ny $ny"
puts $handle "layer\tx\ty\tcapacity\tusage"
set used 0
foreach layer {met1 met2 met3 met4} {
    set object [$tech findLayer $layer]
    for {set x 0} {$x < $nx} {incr x} {
        for {set y 0} {$y < $ny} {incr y} {
            set usage [$grid getUsage $object $x $y]
            if {$usage > 0} { incr used }
            puts $handle "$layer\t$x\t$y\t[$grid getCapacity $object $x $y]\t$usage"
        }
    }
}
close $handle
if {$used == 0} { error "congestion_map: no gcell of $::env(DB) has any usage: it holds no global route" }
puts "congestion_map: $nx x $ny gcells, $used with usage"
