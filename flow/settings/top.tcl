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

# Clock tree
set clock_branch_script $flow_dir/clock_branches_top.tcl

# Partition views
proc block_libs {corner} {
    return [list $::env(BUILD_DIR)/partition/views/tracking_partition_$corner.lib]
}

proc block_lefs {} {
    return [list $::env(BUILD_DIR)/partition/views/tracking_partition.lef]
}
