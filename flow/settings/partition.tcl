# Partition master (tracking_partition)

set design_name tracking_partition
set parameters [list LANES $::env(LANES)]
set blackboxes $macro_names

# Synthesis: registers kept apart from equal ones; Yosys's Brent-Kung carry
# networks; full adders as the kit's cell
set kept_registers {*.o_cfg_req_*}
set adder_map ""
set full_adder_cell FAx1_ASAP7_75t_R

# Floorplan
set core_utilization 0.54
# Cell area added after synthesis by the tree, port and hold buffers and
# repair, over the scan flops' area: 15% in r30, 20.5% in r32 (whose full
# adder cells and smaller netlist left more to repair and hold), so the core
# is sized for 22% and lands near 54%
set growth_allowance 0.22
set core_aspect [expr {104.0 / 93.0}]
set core_margin 1.08
set macro_halo 2.0
# A memory origin on this grid keeps its M4 pins on the M4 tracks
set macro_grid {0.048 0.048}
set pin_layer M4
# The top's rails cross the east and west edges at this height plus a
# multiple of the row height (partition coordinates, um); ports keep
# rail_clearance from them (flow/floorplan_partition.tcl)
set top_rail_phase 0.084
set rail_clearance 0.048
set min_route_layer M2
set min_clock_layer M4
set max_layer M6
set reserved_layer M6
set reserved_offset 0.016
set reserved_pitch 0.064
set reserved_track_step 3

# Placement
# Bus stations are held to the strip along the spine edge (doc/bus_plan.rst)
set station_regions [list \
    [list spine_edge {east 8.0} {o_smp_* u_sample_station.station_b* o_corr_* u_correction_station.station_b*
        s_res_* s_meas_* o_meas_ready_reg u_measurement_fifo.u_outer_skid.* o_cfg_req_* s_cfg_resp_*}]]
set place_density 0.65
set setup_margin 0

# Spare groups (doc/plan.rst, Spare cells): a group within 20 um of every
# site of the core, and at least 16 flops and 30 gates within 30 um of the
# units that a later fix is most likely to touch
set spare_region_kind core
set spare_pitch 24.0
set spare_reach 20.0
set spare_reach_slack 2.0
set spare_unit_reach 30.0
set spare_unit_flops 16
set spare_unit_gates 30
# Units by their registers' names; synthesis names a register after the
# wire that it drives, so a unit's output registers carry the parent's
# names. The configuration endpoint's lane start values stand beside the
# lanes and are left out of its centre.
set spare_units {
    config_endpoint {u_config_endpoint.* o_cfg_req_* s_cfg_resp_* code_wdata* poly_wdata*
        poly_read_reg poly_write_reg code_request_reg channel_enable* threshold*}
    measurement_fifo {u_measurement_fifo.* s_meas_* drop_count*}
}
set spare_clear_regions {spine_edge}

# Hold margins in ps over the SDC's uncertainty, by stage, for functional
# and shift paths (doc/plan.rst, Repair margins)
set cts_hold_margin 8
set cts_shift_hold_margin 5
set global_route_hold_margin 8
set global_route_shift_hold_margin 4
set eco_hold_margin 12

# Views of lower levels: none
proc block_libs {corner} {
    return {}
}

proc block_lefs {} {
    return {}
}
