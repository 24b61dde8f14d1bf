# sift_fe hand-off views

source flow/settings.tcl
set final_odb build/back/final/sift_fe.odb
set views_dir build/back/final/views
file mkdir $views_dir
set step $::env(VIEW_STEP)

if {$step eq "abstract"} {
    # Write the block's LEF
    read_db $final_odb
    write_abstract_lef -bloat_occupied_layers $views_dir/sift_fe.lef
    puts "sift_fe: wrote $views_dir/sift_fe.lef"
} elseif {$step eq "spef"} {
    # Extract the routed layout
    # This session writes nothing else, because extraction drops the router's patches from the database.
    read_db $final_odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views_dir/sift_fe.spef
    puts "sift_fe: wrote $views_dir/sift_fe.spef"
} elseif {$step eq "liberty"} {
    # Write one mode's timing view at one corner
    # Load only that corner, since with both loaded the fast view takes the slow corner's clock-to-output.
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    define_corners $corner
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_db $final_odb
    source $rc_script
    read_spef $views_dir/sift_fe.spef
    set ::clock_tree_built 1
    source flow/sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    if {$corner eq "slow"} {
        write_sdc $views_dir/sift_fe_${mode}.sdc
        puts "sift_fe: wrote $views_dir/sift_fe_${mode}.sdc"
    }

    # Drop the port drivers
    # The chip drives the block's pins with its own cells, so each arc starts from an ideal edge.
    set_input_transition 0 [all_inputs]
    write_timing_model -library_name sift_fe_${mode}_${corner} -cell_name sift_fe $views_dir/sift_fe_${mode}_${corner}.lib
    puts "sift_fe: wrote $views_dir/sift_fe_${mode}_${corner}.lib"
} else {
    error "sift_fe: VIEW_STEP must be abstract, spef or liberty, not $step"
}
