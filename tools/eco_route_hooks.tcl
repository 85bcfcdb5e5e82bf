# The layout tool's own options in the ECO's route stage (flow/eco_2_route.tcl), in place of the plain forms there

# Hold repair pads only the ends that miss the margin. Without -hold_missed_only the tool also pads ends that
# meet it narrowly, which in an ECO puts buffers on paths that the change leaves alone.
proc repair_eco_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
