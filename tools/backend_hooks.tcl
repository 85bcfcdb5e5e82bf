# The layout tool's own options and commands in the back end's stages (flow/6_* to 9_*), in place of the plain
# OpenROAD forms that flow/6_scenes.tcl defines

# Trees held to the skew limit, built under each slew aim of CLOCK_LOAD_RATIOS; the aim whose tree measure finds
# shortest is built again and kept. A restored snapshot drops the newer ones, so the best tree is rebuilt.
proc build_clock_tree {buffers measure} {
    save_snapshot -replace before_tree
    set best ""
    foreach ratio $::CLOCK_LOAD_RATIOS {
        restore_snapshot before_tree
        clock_tree_synthesis -buf_list $buffers -max_skew $::CLOCK_MAX_SKEW -load_ratio $ratio
        set figure [$measure]
        puts [format "clock trees at load ratio %s: %.3f" $ratio $figure]
        if {$best eq "" || $figure < $best} {
            set best $figure
            set kept $ratio
        }
    }
    if {$kept ne $ratio} {
        restore_snapshot before_tree
        clock_tree_synthesis -buf_list $buffers -max_skew $::CLOCK_MAX_SKEW -load_ratio $kept
        set best [$measure]
    }
    puts [format "clock trees kept: load ratio %s, %.3f" $kept $best]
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
