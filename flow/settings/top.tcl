# Top level (tracking_engine): the spine logic and four partition copies

set design_name tracking_engine
set parameters {}
set blackboxes [concat $macro_names tracking_partition]

# Synthesis: registers kept apart from equal ones
set kept_registers {*.west_smp_* *.east_smp_*}
# Kogge-Stone carry networks and no full adder cells in the top, whose drift
# filter has the level's longest arithmetic paths. ABC cannot see through an
# adder cell, so it maps each stretch of logic between two of them to the
# whole period: in r32 a path through two of them missed setup by 427 ps
# after global routing. Without the adder cells but with Brent-Kung networks,
# the drift accumulator's carry chain still missed by 80 ps at placement.
set adder_map +/choices/kogge-stone.v
set full_adder_cell ""

# Floorplan
set partition_master tracking_partition
set channel_width 8.0
set spine_min_width 36.0
set outer_strip 4.32
set core_utilization 0.54
set growth_allowance 0.15
set core_margin 1.08
set macro_halo 1.0
# A partition origin on a multiple of 0.192 um in y puts its M4 pins and
# its reserved M6 tracks on the top's tracks (M4 pitch 0.048, M6 pitch 0.064)
set macro_grid {0.054 0.192}
set pin_layer M5
set min_route_layer M2
set min_clock_layer M4
set max_layer M7

# Station registers in thirds of the spine, numbered from the south, in the
# order of the data flow (doc/bus_plan.rst)
set spine_stations {
    {0 {u_sample_input.input_*}}
    {0 {u_sample_input.west_smp_* east_smp_*}}
    {0 {u_measurement_merge.* meas_valid_reg meas_data*}}
    {1 {u_residual_receive.*_equal_* residual_valid* residual_ok* residual_freq*}}
    {1 {u_drift_estimator.*}}
    {1 {correction_*}}
    {2 {cfg_req_* east_cfg_req_valid_reg u_register_block.west_cfg_req_valid_reg}}
}

# Placement
set place_density 0.60
set setup_margin 0

# Spare groups (doc/plan.rst, Spare cells): the spine only, whose logic a
# later fix can touch; the channels hold clock buffers and tie cells alone
set spare_region_kind spine
set spare_pitch 24.0
set spare_reach 20.0
set spare_reach_slack 2.0
set spare_unit_reach 30.0
set spare_unit_flops 16
set spare_unit_gates 30
# Units by their registers' names, as in the partition
set spare_units {
    register_block {u_register_block.* acknowledge* start_command_reg swap_command_reg drift_gain*
        drift_write* east_cfg_req_valid_reg cfg_req_*}
    drift_estimator {u_drift_estimator.* drift_carrier* correction_*}
}
set spare_clear_regions {}

# Hold margins in ps over the SDC's uncertainty, by stage, for functional
# and shift paths (doc/plan.rst, Repair margins)
set cts_hold_margin 15
set cts_shift_hold_margin 10
set global_route_hold_margin 25
set global_route_shift_hold_margin 10
set eco_hold_margin 10

# Clock tree
set clock_branch_script $flow_dir/clock_branches_top.tcl

# Partition views
proc block_libs {corner} {
    return [list $::env(BUILD_DIR)/partition/views/tracking_partition_$corner.lib]
}

proc block_lefs {} {
    return [list $::env(BUILD_DIR)/partition/views/tracking_partition.lef]
}
