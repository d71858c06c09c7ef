# Electrical and timing repair at the slow corner, legalization and reports

source [file join [file dirname [info script]] common.tcl]

open_stage $level_dir/global_place.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_layer -clock $min_clock_layer-$max_layer
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Legalization
# No optimize_mirroring: it visits nets in the order of a table hashed on
# their addresses, so its result changed from one run to the next (r31)
detailed_placement
check_placement -verbose -report_file_name $report_dir/place_check.txt
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
estimate_parasitics -placement
write_stage place

# Reports
report_slack place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
tee -file $report_dir/place_area.txt {report_design_area}
report_cell_usage -verbose -file $report_dir/place_cells.txt

# Flavour mix
set counts [dict create L 0 R 0 SL 0]
foreach inst [[block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $report_dir/place_vt.txt w]
foreach vt {L R SL} {
    puts $handle [format "%-3s %7d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
close $handle
if {[dict get $counts SL] > $slvt_share_limit * $total} {
    error "SLVT cells are [dict get $counts SL] of $total, over [expr {100 * $slvt_share_limit}]%"
}

# Picture of the placed cells, without the supply grid, the track obstructions and the pin markers
set picture [list \
    {gui::set_display_controls "*" visible true} \
    {gui::set_display_controls "Heat Maps/*" visible false} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Blockages/*" visible false} \
    {gui::set_display_controls "Tracks/*" visible false} \
    {gui::set_display_controls "Misc/*" visible false} \
    {gui::set_display_controls "Shape Types/Pins" visible false} \
    {gui::set_display_controls "Misc/Instances/Names" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {gui::fit} \
    [list save_image -resolution 0.1 $report_dir/place.png]]
gui::show [join $picture \n] false
