# Global placement, timing-driven, with the ports buffered

source [file join [file dirname [info script]] common.tcl]

open_stage $level_dir/pdn.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_layer -clock $min_clock_layer-$max_layer

# Synthesis buffers go; repair_design sizes the nets again from the placement.
# Without arguments remove_buffers strips every buffer, so it stays ahead of the clock tree.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1
# Partition stations into their bus plan regions. The top has no regions
# here, since the floorplan stage placed and fixed its stations.
if {[info exists station_regions]} {
    source $flow_dir/stations.tcl
}
source $flow_dir/scan_stitch.tcl
# Spares after the stitch, which stops on a scan flop whose clock is tied
source $flow_dir/spares.tcl
estimate_parasitics -placement

# New buffers, lockup latches and spares join the supply nets
global_connect
write_stage global_place

report_slack global_place
report_design_area
