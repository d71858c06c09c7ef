# tracking_partition, functional mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Shift is off in functional operation. Only sign-off holds it, because a
    # clock gate whose SE is tied high passes no edge in the flow's timer.
    set_case_analysis 0 [get_ports scan_en]
}

# Derates: the memories have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]

# Port electrical environment
set_load 4 [all_outputs]
# Leave the drivers out when the block's timing views are written, because
# write_timing_model would add the clock port's driver to every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Boundary budgets: every port is registered on both sides of the boundary
set outside [at_mean_arrival clk]
set boundary_inputs [get_ports -filter "direction == input" {s_* o_* strap_* scan_en scan_in*}]
set boundary_outputs [get_ports -filter "direction == output" {s_* o_*}]
set_input_delay {*}$outside -max 500 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 500 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# Each scan_out leaves a lockup latch, which opens on the falling edge, so
# its budget counts from that edge.
set_output_delay {*}$outside -clock_fall -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports scan_out*]
