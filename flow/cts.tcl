# Clock tree, post-tree timing repair at both corners and legalization

source [file join [file dirname [info script]] common.tcl]

open_stage $level_dir/place.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_layer -clock $min_clock_layer-$max_layer
# The platform estimates clock wires at 51 ohm/um, over twice what the M5/M6
# trunks really have, so the tree is built and timed with M5 values.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Memory clock pins
# The tree builder would put the memories on a separate macro tree with its
# own, shorter latency, which costs hold buffers on every memory input. We
# take them off the clock before the tree and hang each one on the nearest
# register leaf afterwards.
set memory_clocks {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $macro_names} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend memory_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "memory clock pins taken off the tree: [llength $memory_clocks]"

# Clock pins that the level feeds over branches of its own stay off the tree
if {[info exists clock_branch_script]} {
    source $clock_branch_script
    clock_branches_before_tree
}

# Tree
# Sign-off holds every clock pin to 60 ps of slew at the typical corner, and
# r12 missed it on two pins behind the FFT's clock gate with the builder's own
# target, so the tree is built and repaired to 60 ps at the slow corner.
set_max_transition 60 -clock_path [all_clocks]
set clock_root_buffer BUFx16f_ASAP7_75t_${flop_vt}
set clock_buffers [list BUFx12f_ASAP7_75t_${flop_vt}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets

# Memory clock pins back on the tree
# A leaf qualifies if its chain of tree buffers leads straight to the root
# net, so no memory ends up behind a clock gate.
proc tree_root {net} {
    global clock_buffers clock_root_buffer
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} {
            return [$net getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set leaves {}
foreach inst [[block] getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}
set handle [open $report_dir/cts_memory_clocks.txt w]
foreach entry $memory_clocks {
    lassign $entry iterm root_name
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[tree_root [[$leaf findITerm A] getNet]] ne $root_name} continue
        set best $leaf
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no leaf of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set net [[$best findITerm Y] getNet]
    $iterm connect $net
    puts $handle [format "%-50s %-6s %-30s %6.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$net getName] [microns $best_distance]]
}
close $handle
puts "memory clock buffers: [buffer_memory_clocks [lindex $clock_buffers 0]]"

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Level's own clock branches, built once the tree stands
if {[info exists clock_branch_script]} {
    clock_branches_after_tree
}

# Balance the other clocks to the first
# Every path between clk and clk_axi is timed synchronously. The level that
# has a second clock balances it in its clock branch script, at both corners.
if {[llength [all_clocks]] > 1} {
    if {![llength [info procs balance_other_clocks]]} {
        error "[llength [all_clocks]] clocks and no balance_other_clocks in the level's clock branch script"
    }
    balance_other_clocks $report_dir/cts_balance.txt
}

# Port budgets now follow the tree: read the constraints again with it built
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack cts_unrepaired

# Repair at both corners, with hold margin for the routed parasitics
# (margins by level in flow/settings)
repair_design
repair_with_hold_margins $setup_margin $cts_hold_margin $cts_shift_hold_margin -repair_tns 100

# Legalization
# No optimize_mirroring, whose result depends on memory addresses (r31)
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check.txt
global_connect
estimate_parasitics -placement
write_stage cts

# Reports
report_slack cts
report_cts -out_file $report_dir/cts_tree.txt
file delete $report_dir/cts_clock.txt
foreach scene $loaded_corners {
    tee -quiet -append -file $report_dir/cts_clock.txt "report_clock_skew -setup -scenes $scene -digits 1"
    tee -quiet -append -file $report_dir/cts_clock.txt "report_clock_skew -hold -scenes $scene -digits 1"
    tee -quiet -append -file $report_dir/cts_clock.txt "report_clock_latency -scenes $scene -digits 1"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
tee -file $report_dir/cts_area.txt {report_design_area}
