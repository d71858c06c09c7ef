# Timing ECO on the routed database: repair on extracted parasitics, then
# reroute only what changed. Rewrites route.odb in place.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $level_dir/route.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_layer -clock $min_clock_layer-$max_layer

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/eco.spef
foreach corner $loaded_corners {
    read_spef -corner $corner $level_dir/eco.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_slack eco_before

# Where every cell stands now, to find what the repair touches
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

set hold_margin 10
global_route -start_incremental
# Slew and capacitance first: the extracted wires of a crowded layout break
# the Liberty limits that the global-route estimate still met (r14)
repair_design -slew_margin 10
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement

# New, moved or resized cells lose the wires on their nets
set touched [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set drc_report $report_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 30 -verbose 1
check_placement -verbose -report_file_name $report_dir/eco_check.txt
global_connect
write_stage route
