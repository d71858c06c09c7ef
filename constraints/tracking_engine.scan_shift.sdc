# tracking_engine, scan shift (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clocks: both run at 100 MHz in shift
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
set_clock_uncertainty -setup 38 [get_clocks {clk clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_axi}]

# Port-to-port skew between clk and clk_axi
# The two clocks enter at opposite ends of the spine and may arrive up to
# 20 ps apart, which no tree inside can remove. Add it to the uncertainty of
# every path between them, in both directions.
set_clock_uncertainty -setup 58 -from [get_clocks clk] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 58 -from [get_clocks clk_axi] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 28 -from [get_clocks clk_axi] -to [get_clocks clk]

# Test controls
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Shift holds the scan enable high. Only sign-off holds it, because a
    # clock gate whose SE is tied high passes no edge in the flow's timer.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port electrical environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets: half the shift period on every port
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {smp_data* smp_valid meas_ready scan_en test_mode scan_in*}]
set core_outputs [get_ports {meas_data* meas_valid}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Each scan_out leaves a lockup latch, which opens on the falling edge, so
# its half of the period counts from that edge.
set_output_delay {*}$core_outside -clock_fall -max 5000 [get_ports scan_out*]
# The minimum is 15 ps below the reference: across the hierarchy the same
# reference takes in the partitions' registers too and comes about 13 ps
# later (flat timing of r15 with r14 missed hold here by 1.8 ps), so the
# top keeps that margin on its scan outputs itself.
set_output_delay {*}$core_outside -clock_fall -min -15 [get_ports scan_out*]

set axi_outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 5000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 5000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Asynchronous resets
set_input_delay {*}$core_outside -max 5000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 5000 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]
# Both resets are asynchronous at the port and enter two-stage synchronizers.
# Bound the wire to the first stage to the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# An asynchronous edge has no hold relation to the clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
