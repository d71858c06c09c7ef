# Fault case of the views check: the partition's FF view written in a session
# with all three corners loaded, as flow/views_final.tcl must not do. With
# several corners, write_timing_model gave the fast view the slow corner's
# clock-to-output; the views check must fail on the result.
#   LEVEL=partition LEVEL_DIR=... SDC_FILE=... OUT=DIR openroad checks/faults/views_several_corners.tcl

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_libraries {ss tt ff}
read_db $level_dir/final.odb
set ::timing_model 1
set ::clock_tree_built 1
read_spef $level_dir/final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -scene ff -library_name ${design_name}_ff -cell_name $design_name \
    $::env(OUT)/${design_name}_ff.lib
puts "written $::env(OUT)/${design_name}_ff.lib with corners ss tt ff loaded"
