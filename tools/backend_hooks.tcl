# The layout tool's own options and commands in the back end's stages (flow/6_* to 9_*), in place of the plain
# OpenROAD forms that flow/6_scenes.tcl defines

# Trees held to the skew limit, built once; measure reports the result. The split gates and their clones are
# leaves of the tree, so that it neither resizes them nor buffers behind them, and the leaf clusters of the other
# sinks are held to the clones' own count and span.
proc build_clock_tree {buffers measure} {
    if {[info exists ::leaf_gates] && [llength $::leaf_gates]} { set_cts_config -leaf_gates $::leaf_gates }
    clock_tree_synthesis -buf_list $buffers -max_skew $::CLOCK_MAX_SKEW \
        -sink_clustering_size $::CLOCK_CLUSTER_SIZE -sink_clustering_max_diameter $::CLOCK_CLUSTER_DIAMETER
    puts [format "clock trees: %.3f" [$measure]]
}

proc hold_nets_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Repairs keep the buffers at the ports.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}
