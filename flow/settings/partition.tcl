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

# Views of lower levels: none
proc block_libs {corner} {
    return {}
}

proc block_lefs {} {
    return {}
}
