# Top floorplan: four partitions in a row, the spine between the inner two, ports at the spine's ends

source [file join [file dirname [info script]] common.tcl]

read_libraries {ss ff}
read_physical_views
read_verilog $level_dir/synth.v
link_design $design_name
read_sdc $::env(SDC_FILE)

# Scan flops first, so that the spine is sized for them
source $flow_dir/scan_swap.tcl

set site_width 0.054
set row_height 0.270

# Partition copies, west to east by their number
set partitions [lsort -dictionary [lmap inst [instances_of $partition_master] {$inst getName}]]
if {[llength $partitions] != 4} {
    error "expected four $partition_master instances, found [llength $partitions]"
}
set master [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# Spine width from the top's own cell area, at least the planned width
set cell_area 0.0
foreach inst [[block] getInsts] {
    set inst_master [$inst getMaster]
    if {![$inst_master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$inst_master getWidth]] * [microns [$inst_master getHeight]]}]
    }
}
set spine_needed [expr {$cell_area * (1.0 + $growth_allowance) / $core_utilization / $partition_height}]
set spine_width [expr {ceil(max($spine_min_width, $spine_needed) / (8 * $site_width)) * 8 * $site_width}]

lassign $macro_grid grid_x grid_y
set partition_bottom [expr {ceil(($core_margin + $row_height) / $grid_y) * $grid_y}]
set core_height [expr {ceil(($partition_bottom - $core_margin + $partition_height + $row_height) / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {ceil((2 * $outer_strip + 4 * $partition_width + 2 * $channel_width + $spine_width) / (8 * $site_width)) * 8 * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# West to east: strip, P0, channel, P1, spine, P2, channel, P3, strip
set x [expr {$core_margin + $outer_strip}]
set spine_left 0
set spine_right 0
set index 0
foreach name $partitions {
    set orientation [expr {$index < 2 ? "R0" : "MY"}]
    set left [expr {ceil($x / $grid_x - 1e-6) * $grid_x}]
    place_macro -macro_name $name -location [list $left $partition_bottom] -orientation $orientation
    [[block] findInst $name] setPlacementStatus FIRM
    set x [expr {$left + $partition_width}]
    if {$index == 1} {
        set spine_left $x
        set x [expr {$x + $spine_width}]
        set spine_right $x
    } elseif {$index != 3} {
        set x [expr {$x + $channel_width}]
    }
    incr index
}

set handle [open $report_dir/floorplan_size.txt w]
puts $handle [format "partition       %10.2f x %.2f um" $partition_width $partition_height]
puts $handle [format "top cells       %10.1f um2" $cell_area]
puts $handle [format "spine           %10.2f um wide (%.2f um needed)" $spine_width $spine_needed]
puts $handle [format "die             %10.2f x %.2f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
close $handle

# Ports at the spine's ends: samples, records and the core clock and reset to
# the south, the AXI4-Lite slave, its clock and reset and the test ports to the north.
proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

proc ports_in_order {groups} {
    set ordered {}
    foreach group $groups {
        set members {}
        set order 0
        foreach bterm [[block] getBTerms] {
            set name [$bterm getName]
            regsub {\[\d+\]$} $name {} bus
            if {[string match $group $bus]} {
                lappend members [list $order [bit_of $name] $name]
            }
            incr order
        }
        foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $members]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

set south [ports_in_order {smp_data smp_valid clk rst_n meas_ready meas_valid meas_data}]
set north [ports_in_order {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* clk_axi axi_rst_n scan_en test_mode scan_in scan_out}]
set placed [concat $south $north]
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

set track_offset 0.012
set track_pitch 0.048
set pin_length 0.240
set pin_width 0.024
foreach {side ports} [list south $south north $north] {
    set first [expr {int(ceil(($spine_left + 1.0 - $track_offset) / $track_pitch))}]
    set last [expr {int(floor(($spine_right - 1.0 - $track_offset) / $track_pitch))}]
    set step [expr {double($last - $first) / max([llength $ports] - 1, 1)}]
    if {$step < 2} {
        error "[llength $ports] ports do not fit on the $side end of the spine"
    }
    set y [expr {$side eq "south" ? $pin_length / 2 : $die_height - $pin_length / 2}]
    set index 0
    foreach name $ports {
        set x [expr {$track_offset + ($first + int(round($index * $step))) * $track_pitch}]
        place_pin -pin_name $name -layer $pin_layer -pin_size [list $pin_width $pin_length] -location [list $x $y]
        incr index
    }
}

# Rows and taps around the partitions, with the kit's tap distance
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Partition pins against the top's rails
# Each rail of the channels and the spine carries via stacks up to the M5
# straps, whose M4 landings block the M4 tracks next to it; the partition
# puts its edge pins clear of these lines (top_rail_phase in
# flow/settings/partition.tcl). A partition placed at another height, or
# built with other pins, fails here rather than in the bus plan after routing.
set rail_clearance 0.048
set rail_base [microns [lindex [[lindex [[block] getRows] 0] getOrigin] 1]]
set near_rails {}
set edge_pins 0
foreach name $partitions {
    set inst [[block] findInst $name]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} continue
                set centre [expr {[microns [$box yMin]] + [microns [expr {([$geometry yMin] + [$geometry yMax]) / 2}]]}]
                set phase [expr {fmod($centre - $rail_base + 1000 * $row_height, $row_height)}]
                incr edge_pins
                if {min($phase, $row_height - $phase) < $rail_clearance - 1e-6} {
                    lappend near_rails [format "%s/%s at %.3f um" $name [[$iterm getMTerm] getName] $centre]
                }
            }
        }
    }
}
puts "partition M4 pins: $edge_pins, [llength $near_rails] within $rail_clearance um of a top rail"
if {[llength $near_rails]} {
    error "[llength $near_rails] partition pins lie within $rail_clearance um of a top rail: [join [lrange $near_rails 0 4] {, }]"
}

# Tie cells: one per load
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

# Station registers
# The placer left parts of the drift filter and of the records merge just
# outside their thirds of the spine (r17), and moving them there after
# placement made the second placement diverge (GPL-0305). We place and fix
# them before placement instead: each third is filled in rows of flops on
# every other cell row, station by station in the order of the data flow,
# from the south edge (the north third from the north edge), and the logic
# is then placed around them.
set core [[block] getCoreArea]
set core_bottom [microns [$core yMin]]
set core_left_site [microns [$core xMin]]
set third_height [expr {([microns [$core yMax]] - $core_bottom) / 3.0}]
set flop_pitch 2.7
set columns [expr {int(($spine_right - $spine_left - 2 * $macro_halo - 2.0) / $flop_pitch)}]
set first_x [expr {$spine_left + ($spine_right - $spine_left - ($columns - 1) * $flop_pitch) / 2.0}]
set spine_limit [dbu [expr {$spine_right - $macro_halo - 0.5}]]
array set third_slot {0 0 1 0 2 0}

# Cells already in the rows (taps, tie cells), by row
set taken [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_x {x y width} {
    global taken
    if {![dict exists $taken $y]} {
        return $x
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $taken $y] {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set x $right
                set moved 1
            }
        }
    }
    return $x
}

set station_flops {}
set claimed [dict create]
foreach station $spine_stations {
    lassign $station third patterns
    set members {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isSequential] || [dict exists $claimed $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members [list $name $inst]
                dict set claimed $inst 1
                break
            }
        }
    }
    if {![llength $members]} {
        error "no register matches the station $patterns"
    }
    foreach entry [lsort -dictionary -index 0 $members] {
        set inst [lindex $entry 1]
        set width [[$inst getMaster] getWidth]
        # A slot whose cell would reach into the partitions' halo, after
        # stepping past a tap or tie cell, is left empty
        while {1} {
            set slot $third_slot($third)
            incr third_slot($third)
            set x [expr {$first_x + ($slot % $columns) * $flop_pitch}]
            # The north third fills from the north edge, next to the AXI4-Lite port
            set offset [expr {2 * $row_height * (1 + $slot / $columns)}]
            if {$offset > $third_height - 2 * $row_height} {
                error "third $third of the spine is full at [lindex $entry 0]"
            }
            if {$third == 2} {
                set y [expr {$core_bottom + 3 * $third_height - $offset}]
            } else {
                set y [expr {$core_bottom + $third * $third_height + $offset}]
            }
            set y_dbu [dbu [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]]
            set x_dbu [free_x [dbu [expr {$core_left_site + round(($x - $core_left_site) / $site_width) * $site_width}]] $y_dbu $width]
            if {$x_dbu + $width <= $spine_limit} break
        }
        # The orientation first: setOrient moves a placed cell's outline
        $inst setOrient [expr {(($y_dbu - [$core yMin]) / [dbu $row_height]) % 2 ? "MX" : "R0"}]
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus FIRM
        dict lappend taken $y_dbu [list $x_dbu [expr {$x_dbu + $width}]]
        lappend station_flops $inst
    }
}
set handle [open $report_dir/stations.txt w]
foreach third {0 1 2} {
    puts $handle [format "third %d: %d station registers" $third $third_slot($third)]
}
close $handle

report_design_area
write_stage floorplan
