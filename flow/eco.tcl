# Electrical and timing ECO on the routed database (route.odb to eco.odb).
# Repair on the routed parasitics, legalise only the new and resized cells,
# and route again only the nets whose pins were added, moved or resized.
# With nothing to repair, eco.odb is route.odb unchanged.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $level_dir/route.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach corner $loaded_corners {
    read_spef -corner $corner $level_dir/route.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_slack eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_before_electrical.txt

# Every cell as routed
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
proc unchanged {inst} {
    global before
    set name [$inst getName]
    return [expr {[dict exists $before $name] &&
                  [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]}]
}

global_route -start_incremental
# Memory clock pins that share a register leaf get a buffer of their own
# (built into the clock tree stage since r21, whose routed partition lacked it)
puts "memory clock buffers: [buffer_memory_clocks BUFx12f_ASAP7_75t_${flop_vt}]"
# Slew and capacitance first: the extracted wires break Liberty limits that
# the global-route estimate still met (r14: 80 pins on 5 nets)
repair_design -slew_margin 10
unset_dont_use $hold_cells
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin
set_dont_use $hold_cells

# Only new and resized cells may move: every unchanged cell is locked while
# they are legalised, and gets its own status back after
set locked {}
foreach inst [[block] getInsts] {
    if {[unchanged $inst]} {
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on a new, moved or resized cell lose their wires and are routed again
set touched [dict create]
set changed 0
foreach inst [[block] getInsts] {
    if {[unchanged $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set handle [open $report_dir/eco_changes.txt w]
puts $handle "eco: $changed cells new, moved or resized; [dict size $touched] nets routed again"
foreach name [lsort [dict keys $touched]] {
    puts $handle "  $name"
}
close $handle
puts "eco: $changed cells new, moved or resized; [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# A fresh session's detailed router walks the whole block in every pass and
# finds its own old wires in conflict (r16: 615 markers after the first
# pass over 12 rerouted nets, 533 after the second, 20 minutes a pass). So
# once anything has changed, every signal wire goes and the whole block is
# routed again on its guides, which only the touched nets have changed.
if {[dict size $touched]} {
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

if {[dict size $touched]} {
    set drc_report $report_dir/eco_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
    set markers 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report r]
        foreach line [split [read $handle] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $handle
    }
    puts "eco detailed router markers: $markers"
    set handle [open $report_dir/eco_markers.txt w]
    puts $handle "detailed router markers after the ECO: $markers"
    close $handle
}
check_placement -verbose -report_file_name $report_dir/eco_check.txt
global_connect
write_stage eco
