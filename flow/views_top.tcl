# Hand-off views of the routed top: abstract LEF, or the Liberty model of one corner

source [file join [file dirname [info script]] common.tcl]

set view_dir $level_dir/views
file mkdir $view_dir
set corner $::env(VIEW_CORNER)

if {$corner eq "lef"} {
    read_db $level_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
} else {
    # One corner per session, with the routed parasitics and the tree as built.
    # write_timing_model would add a port's driving cell to every arc, so the
    # SDC's drivers are left out here.
    read_libraries [list $corner]
    read_db $level_dir/final.odb
    set ::clock_tree_built 1
    read_spef $level_dir/final.spef
    proc set_driving_cell {args} {}
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
        $view_dir/${design_name}_$corner.lib
}
