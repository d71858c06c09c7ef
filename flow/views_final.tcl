# Views of the routed partition for the top: abstract LEF, or the Liberty model of one corner

source [file join [file dirname [info script]] common.tcl]

set view_dir $level_dir/views
file mkdir $view_dir
set corner $::env(VIEW_CORNER)

if {$corner eq "lef"} {
    read_db $level_dir/final.odb

    # Every layer the partition uses is blocked whole, then M6 is redrawn so
    # that only its own tracks are blocked and the reserved ones stay open.
    # Each blocked track is a rectangle of minimum width of its own. Two
    # tracks under one rectangle make it wide metal, which must keep 0.072 um
    # from any wire, so the reserved track between could not be used (r24:
    # no top wire crossed a partition on M6, and the outer partitions' clock
    # branches went round the inner ones through the core's bottom strip).
    set draft $view_dir/$design_name.draft.lef
    write_abstract_lef -bloat_occupied_layers $draft

    set die [[block] getDieArea]
    set width [microns [$die xMax]]
    set height [microns [$die yMax]]
    set half_width [expr {[microns [[[[ord::get_db] getTech] findLayer $reserved_layer] getWidth]] / 2}]
    set stripes {}
    for {set track 0} {$reserved_offset + $track * $reserved_pitch < $height} {incr track $reserved_track_step} {
        for {set step 1} {$step < $reserved_track_step} {incr step} {
            set y [expr {$reserved_offset + ($track + $step) * $reserved_pitch}]
            if {$y + $half_width <= $height} {
                lappend stripes [format "     RECT  0 %.3f %.3f %.3f ;" \
                    [expr {$y - $half_width}] $width [expr {$y + $half_width}]]
            }
        }
    }

    set input [open $draft r]
    set lines [split [read $input] \n]
    close $input
    set output [open $view_dir/$design_name.lef w]
    set in_obstruction 0
    set skipping 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skipping [expr {$layer eq $reserved_layer}]
            if {$skipping} {
                puts $output $line
                puts $output [join $stripes \n]
                continue
            }
        }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skipping 0
        }
        if {!$skipping} {
            puts $output $line
        }
        if {[regexp {^\s*CLASS\s+BLOCK\s*;} $line]} {
            puts $output "  SYMMETRY X Y ;"
        }
    }
    close $output
    file delete $draft
    puts "abstract: [llength $stripes] $reserved_layer stripes blocked"
} else {
    # One corner per session, with the routed parasitics and the clock tree
    # as built, so that the top balances against the real insertion delay
    read_libraries [list $corner]
    read_db $level_dir/final.odb
    set ::timing_model 1
    set ::clock_tree_built 1
    read_spef $level_dir/final.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
        $view_dir/${design_name}_$corner.lib

    # Mean register clock latency behind the clock port, which the top's
    # clock branches add to their own delay
    set handle [open $view_dir/${design_name}_$corner.latency w]
    puts $handle [format "%.1f" [mean_clock_arrival clk]]
    close $handle
}
