# Partition floorplan: core size, memories, ports, reserved M6 tracks and taps

source [file join [file dirname [info script]] common.tcl]

read_libraries {ss ff}
read_physical_views
read_verilog $level_dir/synth.v
link_design $design_name
read_sdc $::env(SDC_FILE)

# Scan flops first, so that the core is sized for them
source $flow_dir/scan_swap.tcl

# Core size from the synthesized cell area
set cell_area 0.0
set memory_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1.0 + $growth_allowance) + $memory_area) / $core_utilization}]

set site_width 0.054
set row_height 0.270
set core_width [snap [expr {sqrt($core_area / $core_aspect)}] [expr {8 * $site_width}]]
set core_height [snap [expr {$core_width * $core_aspect}] [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]

set handle [open $report_dir/floorplan_size.txt w]
puts $handle [format "standard cells  %10.1f um2" $cell_area]
puts $handle [format "memories        %10.1f um2" $memory_area]
puts $handle [format "core            %10.1f um2 (%.2f x %.2f um)" [expr {$core_width * $core_height}] $core_width $core_height]
puts $handle [format "die             %10.2f x %.2f um" $die_width $die_height]
puts $handle [format "utilization     %10.1f %% without growth" [expr {100 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]
close $handle

# Memories
proc place_memory {inst x y orientation} {
    global macro_grid
    lassign $macro_grid grid_x grid_y
    set x [expr {ceil($x / $grid_x - 1e-6) * $grid_x}]
    set y [expr {ceil($y / $grid_y - 1e-6) * $grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc memory_named {master_name} {
    set found [instances_of $master_name]
    if {[llength $found] != 1} {
        error "expected one $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Code memory on the outer edge, mirrored so that its pins face the lanes
set code_memory [memory_named fakeram_256x128]
set height [microns [[$code_memory getMaster] getHeight]]
place_memory $code_memory $core_left [expr {$core_middle - $height / 2}] MY

# Regfiles beside the spine-edge stations, pins facing the logic to the west.
# The station strip east of them stays wider than 14 um so that its rows get taps.
set station_strip 15.0
set polynomial_buffer [memory_named fakeregfile_64x64]
set subintegration_buffer [memory_named fakeregfile_128x64]
set gap 4.0
foreach {inst side} [list $polynomial_buffer north $subintegration_buffer south] {
    set master [$inst getMaster]
    set x [expr {$core_right - $station_strip - [microns [$master getWidth]] - [lindex $macro_grid 0]}]
    if {$side eq "north"} {
        set y [expr {$core_middle + $gap / 2}]
    } else {
        set y [expr {$core_middle - $gap / 2 - [microns [$master getHeight]]}]
    }
    place_memory $inst $x $y R0
}

# Ports
# Each o_ port lies at the height of the s_ port of the same name, which is
# the pin its net meets on the outer partition, so the crossing is straight.
# The forwarded buses make their jog inside the partition, across a station.
proc partner_of {west_name} {
    return s_[string range $west_name 2 end]
}

# East side from south to north: samples and records at the south end of the
# spine, corrections and residuals in the middle, configuration at the north end.
set east_groups {s_smp_ s_meas_fwd_ s_meas_ clk s_corr_ s_res_fwd_ s_res_ strap_ scan_ s_cfg_resp_ s_cfg_req_}

proc east_rank {name} {
    global east_groups
    set best -1
    set best_length 0
    set index 0
    foreach prefix $east_groups {
        if {[string match $prefix* $name] && [string length $prefix] > $best_length} {
            set best $index
            set best_length [string length $prefix]
        }
        incr index
    }
    return $best
}

proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

set east_ports {}
set west_ports {}
set order 0
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match o_* $name]} {
        lappend west_ports $name
        continue
    }
    set rank [east_rank $name]
    if {$rank < 0} {
        error "port $name has no place on the east edge"
    }
    regsub {\[\d+\]$} $name {} bus
    lappend east_ports [list $rank $order $bus [bit_of $name] $name]
    incr order
}

# Keep each bus together, in declaration order, bit 0 to the south
set bus_first {}
foreach entry $east_ports {
    lassign $entry rank order bus
    if {![dict exists $bus_first $bus]} {
        dict set bus_first $bus $order
    }
}
set keyed {}
foreach entry $east_ports {
    lassign $entry rank order bus bit name
    lappend keyed [list $rank [dict get $bus_first $bus] $bit $name]
}
set east_ports {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend east_ports [lindex $entry 3]
}

set partners {}
foreach west $west_ports {
    set east [partner_of $west]
    if {$east ni $east_ports} {
        error "port $west has no partner $east"
    }
    dict set partners $east $west
}

# Spread the east ports over the core height on M4 tracks
# The top's rows run through the channels and the spine, and each of their
# M1/M2 rails (every 0.27 um) carries an M2-to-M5 via stack under each M5
# strap there. The stacks' M4 landings block the M4 tracks next to the rail:
# in r23 every crossing whose pin lay within 0.045 um of a top rail stepped
# onto M2 and M3 around them (168 of 508), and nearly none further away
# (doc/bus_plan.rst). The top places the partition's origin 0.186 um above
# one of its rails (flow/floorplan_top.tcl, which checks it), so its rails
# meet this edge at top_rail_phase + k x 0.27 um, and the ports take only
# tracks at least rail_clearance from those lines.
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.240
set pin_width 0.024
set first_track [expr {int(ceil(($core_bottom + 1.0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($core_top - 1.0 - $track_offset) / $track_pitch))}]
set free_tracks {}
for {set track $first_track} {$track <= $last_track} {incr track} {
    set y [expr {$track_offset + $track * $track_pitch}]
    set phase [expr {fmod($y - $top_rail_phase + 100 * $row_height, $row_height)}]
    if {min($phase, $row_height - $phase) >= $rail_clearance - 1e-6} {
        lappend free_tracks $track
    }
}
set count [llength $east_ports]
set step [expr {double([llength $free_tracks] - 1) / max($count - 1, 1)}]
if {$step < 2} {
    error "$count ports do not fit on the east edge ([llength $free_tracks] tracks clear of the top's rails)"
}
puts [format "east ports: %d on %d of %d M4 tracks clear of the top's rails" \
    $count [llength $free_tracks] [expr {$last_track - $first_track + 1}]]

set index 0
foreach east $east_ports {
    set track [lindex $free_tracks [expr {int(round($index * $step))}]]
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $east -layer $pin_layer -pin_size [list $pin_length $pin_width] \
        -location [list [expr {$die_width - $pin_length / 2}] $y]
    if {[dict exists $partners $east]} {
        place_pin -pin_name [dict get $partners $east] -layer $pin_layer -pin_size [list $pin_length $pin_width] \
            -location [list [expr {$pin_length / 2}] $y]
    }
    incr index
}

# Reserved M6 tracks
# Every third M6 track over the whole partition belongs to the top. A
# minimum-width routing obstruction on each keeps the partition's router off
# it; the abstract written for the top omits these obstructions and blocks
# the other M6 tracks instead.
set tech_layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set half_width [expr {[microns [$tech_layer getWidth]] / 2}]
set reserved 0
for {set track 0} {$reserved_offset + $track * $reserved_pitch < $die_height} {incr track $reserved_track_step} {
    set y [expr {$reserved_offset + $track * $reserved_pitch}]
    odb::dbObstruction_create [block] $tech_layer 0 [dbu [expr {$y - $half_width}]] \
        [dbu $die_width] [dbu [expr {$y + $half_width}]]
    incr reserved
}
puts "reserved $reserved $reserved_layer tracks"

# Rows and taps, with the kit's tap distance
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tie cells: one per load
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

report_design_area
write_stage floorplan
