# Global routing, then setup and hold repair on its parasitics at both corners

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $level_dir/cts.odb
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_route_layer-$max_layer 0.25

# Routing. An overflow that remains stops the stage here, with the congestion report.
proc route_globally {name} {
    global report_dir
    tee -file $report_dir/${name}.txt \
        "global_route -congestion_iterations 50 -congestion_report_file $report_dir/${name}_congestion.rpt -verbose"
}
route_globally global_route
estimate_parasitics -global_routing

# The mean clock arrival moves with the routed clock nets
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_slack global_route_unrepaired

# Repair, with the moved cells routed again incrementally. Shift paths (a
# scan flop's output into the next one's scan input) get a smaller hold
# margin than functional paths: r14 spent over an hour here taking 9,045
# shift paths to 25 ps, and ended at 58% utilization from it.
global_route -start_incremental
# Extracted wires of the routed r14 read up to 15% more slew than this
# estimate (80 pins over the Liberty limit on 5 long nets), so repair to 20% below it
repair_design -slew_margin 20
repair_with_hold_margins $setup_margin $global_route_hold_margin $global_route_shift_hold_margin -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_repair_congestion.rpt
check_placement -verbose -report_file_name $report_dir/global_route_check.txt
global_connect
estimate_parasitics -global_routing
write_stage global_route

# Reports
report_slack global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt
tee -file $report_dir/global_route_area.txt {report_design_area}
