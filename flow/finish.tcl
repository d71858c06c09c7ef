# Fill, final database and DEF, extraction and sign-off style reports

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage $level_dir/eco.odb

# Fill every gap in the rows; the taps stay where they are.
# The placer fills each gap with the flavour of its neighbours, so every flavour is offered.
set fillers {}
foreach vt $vt_flavors {
    foreach size {FILLER FILLERxp5} {
        lappend fillers ${size}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose -report_file_name $report_dir/finish_check.txt
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The database and the DEF go out before extraction, which drops the router's patches
write_stage final
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# Parasitics from the kit's extraction rules, one set for every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
foreach corner $loaded_corners {
    read_spef -corner $corner $level_dir/final.spef
}

# The mean clock arrival once more, now on extracted wires
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Reports
report_slack final
file delete $report_dir/final_clock.txt
foreach scene $loaded_corners {
    tee -quiet -append -file $report_dir/final_clock.txt "report_clock_skew -setup -scenes $scene -digits 1"
    tee -quiet -append -file $report_dir/final_clock.txt "report_clock_skew -hold -scenes $scene -digits 1"
    tee -quiet -append -file $report_dir/final_clock.txt "report_clock_latency -scenes $scene -digits 1"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
tee -file $report_dir/final_area.txt {report_design_area}
report_cell_usage -verbose -file $report_dir/final_cells.txt

# Picture of the routed layout, without the supply grid, the track obstructions and the fill
set picture [list \
    {gui::set_display_controls "*" visible true} \
    {gui::set_display_controls "Heat Maps/*" visible false} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Blockages/*" visible false} \
    {gui::set_display_controls "Tracks/*" visible false} \
    {gui::set_display_controls "Misc/*" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    {gui::set_display_controls "Instances/Physical/Fill cell" visible false} \
    {gui::fit} \
    [list save_image -resolution 0.1 $report_dir/final.png]]
gui::show [join $picture \n] false
