# Spare cell groups, sourced by the global placement stage after the scan stitch
#
# Each group is two rows of unconnected cells with their inputs on one tie
# cell. Groups go on a grid over the level's spare region, then
# wherever a row is still out of reach of every group, and then beside each
# named unit until it has enough spare flops and gates around it. They are
# placed on free sites and fixed, so detailed placement moves the logic
# around them and no later stage moves them (doc/plan.rst, Spare cells).

source $flow_dir/spare_plan.tcl

set spare_region [spare_region_box]
lassign $spare_region region_x0 region_y0 region_x1 region_y1
set core [[block] getCoreArea]
set rows_by_y [dict create]
foreach row [[block] getRows] {
    set box [$row getBBox]
    # Rows split by the macros give several segments at one height
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_site [[lindex [[block] getRows] 0] getSite]
set row_pitch [$row_site getHeight]

set row_widths {0 0}
foreach {role cell row} $spare_masters {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flop_vt]
    if {$master eq "NULL"} {
        error "no master ${cell}_ASAP7_75t_$flop_vt for the spare groups"
    }
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
# One free site each side, so that no spare abuts a fixed cell
set site [$row_site getWidth]
set group_span [expr {$group_width + 2 * $site}]

# Sites taken for good, by row: fixed cells, macros with their halo, and the
# regions kept clear for the bus stations
set taken [dict create]
proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
proc take_box {x0 y0 x1 y1} {
    global row_ys row_pitch
    foreach y $row_ys {
        if {$y + $row_pitch > $y0 && $y < $y1} {
            take $y $x0 $x1
        }
    }
}
set halo [dbu $macro_halo]
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        take_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED}} {
        take [$box yMin] [$box xMin] [$box xMax]
    }
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Sites that cells may take, the station strip's too: every fourth row,
# every 2 um, clear of macros, their halos and fixed cells
set sample_step [dbu 2.0]
set samples {}
foreach row_y [lsearch -all -inline -not [lmap y $row_ys {expr {$y >= $region_y0 && $y + $row_pitch <= $region_y1 ? $y : -1}}] -1] {
    if {(($row_y - [lindex $row_ys 0]) / $row_pitch) % 4} continue
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    foreach segment [dict get $rows_by_y $row_y] {
        lassign $segment row_x0 row_x1
        for {set x [expr {max($row_x0, $region_x0) + $sample_step / 2}]} {$x < min($row_x1, $region_x1)} {incr x $sample_step} {
            set free 1
            foreach span $spans {
                if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend samples [list $x [expr {$row_y + $row_pitch / 2}]]
            }
        }
    }
}

foreach region [expr {[info exists station_regions] ? $station_regions : {}}] {
    lassign $region name spec
    if {$name ni $spare_clear_regions} continue
    lassign [station_box $spec] x0 y0 x1 y1
    take_box [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

# Nearest free span of the group's width on two rows to a point, searched
# outward from the point's row; returns {x y} of the span's south-west
# corner, or {}
proc free_span {x y} {
    global row_ys rows_by_y taken group_span row_pitch region_x0 region_x1 region_y0 region_y1 site
    set best {}
    set best_distance inf
    # Rows nearest the point first, so that the search stops early
    set order {}
    foreach row_y $row_ys {
        if {$row_y < $region_y0 || $row_y + 2 * $row_pitch > $region_y1} continue
        if {![dict exists $rows_by_y [expr {$row_y + $row_pitch}]]} continue
        lappend order [list [expr {max(0, abs($row_y + $row_pitch - $y) - $row_pitch)}] $row_y]
    }
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry dy row_y
        if {$dy >= $best_distance} break
        set spans {}
        foreach key [list $row_y [expr {$row_y + $row_pitch}]] {
            if {[dict exists $taken $key]} {
                lappend spans {*}[dict get $taken $key]
            }
        }
        foreach lower [dict get $rows_by_y $row_y] {
            foreach upper [dict get $rows_by_y [expr {$row_y + $row_pitch}]] {
                lassign $lower row_x0 row_x1
                lassign $upper upper_x0 upper_x1
                set low [expr {max($row_x0, $upper_x0, $region_x0)}]
                set high [expr {min($row_x1, $upper_x1, $region_x1) - $group_span}]
                if {$high < $low} continue
                # Candidate starts: the point itself and the edges of every taken span
                set starts [list [expr {$x - $group_span / 2}] $low $high]
                foreach span $spans {
                    lassign $span x0 x1
                    lappend starts $x1 [expr {$x0 - $group_span}]
                }
                foreach start $starts {
                    set start [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
                    if {$start < $low || $start > $high} continue
                    set clear 1
                    foreach span $spans {
                        lassign $span x0 x1
                        if {$start < $x1 && $start + $group_span > $x0} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} continue
                    set dx [expr {max(0, abs($start + $group_span / 2 - $x) - $group_span / 2)}]
                    set distance [expr {hypot($dx, $dy)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $start $row_y]
                    }
                }
            }
        }
    }
    return $best
}

set groups {}
proc add_group {x y why} {
    global groups spare_masters rows_by_y site group_span row_pitch flop_vt
    set span [free_span $x $y]
    if {![llength $span]} {
        error "no free row span for a spare group near ([microns $x], [microns $y]) um"
    }
    lassign $span start row_y
    set name [format spare_g%03d [llength $groups]]
    set tie_net [odb::dbNet_create [block] ${name}_low]
    set cell_x [list [expr {$start + $site}] [expr {$start + $site}]]
    set inputs {}
    set cells {}
    foreach {role cell row} $spare_masters {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flop_vt]
        set inst [odb::dbInst_create [block] $master ${name}_$role]
        set cell_y [expr {$row_y + $row * $row_pitch}]
        $inst setOrient [lindex [dict get $rows_by_y $cell_y] 0 2]
        $inst setLocation [lindex $cell_x $row] $cell_y
        $inst setPlacementStatus FIRM
        lset cell_x $row [expr {[lindex $cell_x $row] + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type in {POWER GROUND}} continue
            if {[$iterm isOutputSignal] && $role eq "tie"} {
                $iterm connect $tie_net
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        lappend cells $inst
    }
    foreach iterm $inputs {
        $iterm connect $tie_net
    }
    take $row_y $start [expr {$start + $group_span}]
    take [expr {$row_y + $row_pitch}] $start [expr {$start + $group_span}]
    lappend groups [list $name [expr {$start + $group_span / 2}] [expr {$row_y + $row_pitch}] $why]
}

# Distance from a point to the nearest group's outline, in dbu
proc group_distance {x y} {
    global groups group_span row_pitch
    set nearest inf
    foreach group $groups {
        lassign $group name gx gy
        set dx [expr {max(0, abs($x - $gx) - $group_span / 2)}]
        set dy [expr {max(0, abs($y - $gy) - $row_pitch)}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    return $nearest
}

# Grid
set pitch [dbu $spare_pitch]
set columns [expr {max(1, int(ceil(double($region_x1 - $region_x0) / $pitch)))}]
set lines [expr {max(1, int(ceil(double($region_y1 - $region_y0) / $pitch)))}]
set step_x [expr {double($region_x1 - $region_x0) / $columns}]
set step_y [expr {double($region_y1 - $region_y0) / $lines}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($region_x0 + ($column + 0.5) * $step_x)}]
        set y [expr {round($region_y0 + ($line + 0.5) * $step_y)}]
        # A grid point inside a macro is left to the coverage pass
        set span [free_span $x $y]
        if {[llength $span] && hypot([lindex $span 0] + $group_span / 2 - $x, [lindex $span 1] + $row_pitch - $y) < $pitch / 4} {
            add_group $x $y grid
        }
    }
}

puts "spares: [llength $groups] groups on the grid"

# Coverage: every sampled site within reach of a group
set reach [dbu [expr {$spare_reach - $spare_reach_slack}]]
while {1} {
    set worst {}
    set worst_distance 0
    foreach sample $samples {
        set distance [group_distance {*}$sample]
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst $sample
        }
    }
    if {$worst_distance <= $reach} break
    add_group {*}$worst coverage
    if {[group_distance {*}$worst] > $reach} {
        error "no free row span for a spare group within [microns $reach] um of ([microns [lindex $worst 0]], [microns [lindex $worst 1]]) um"
    }
}

puts "spares: [llength $groups] groups after the coverage pass"

# Named units: enough spare flops and gates within reach of each unit's centre
set unit_centres [dict create]
foreach {unit patterns} $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [unit_registers $patterns] {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} {
        error "no register matches the spare unit $unit ($patterns)"
    }
    set centre_x [expr {round($sum_x / $count)}]
    set centre_y [expr {round($sum_y / $count)}]
    dict set unit_centres $unit [list $centre_x $centre_y]
    set unit_reach [dbu $spare_unit_reach]
    while {1} {
        set near 0
        foreach group $groups {
            lassign $group name gx gy
            if {hypot($gx - $centre_x, $gy - $centre_y) <= $unit_reach - $group_span / 2} {
                incr near
            }
        }
        if {$spare_group_flops * $near >= $spare_unit_flops && $spare_group_gates * $near >= $spare_unit_gates} break
        add_group $centre_x $centre_y $unit
    }
}

# Supplies first: global_connect leaves a dont_touch cell alone. Flops stay
# free of dont_touch, which stops the tree builder; their clock pin on a tie
# net keeps them out of the tree all the same.
global_connect
foreach group $groups {
    set name [lindex $group 0]
    foreach {role cell row} $spare_masters {
        set inst [[block] findInst ${name}_$role]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    [[block] findNet ${name}_low] setDoNotTouch 1
}

# Record of the groups, read by checks/spares.tcl to see that no later stage
# moved or removed a spare
set handle [open $level_dir/spares.txt w]
foreach group $groups {
    lassign $group name gx gy why
    foreach {role cell row} $spare_masters {
        set inst [[block] findInst ${name}_$role]
        lassign [$inst getLocation] x y
        puts $handle [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
            [microns $x] [microns $y] [$inst getOrient] $why]
    }
}
close $handle
puts "spares: [llength $groups] groups ([llength [lsearch -all -index 3 $groups grid]] grid,\
    [llength [lsearch -all -index 3 $groups coverage]] coverage,\
    [expr {[llength $groups] - [llength [lsearch -all -index 3 $groups grid]] - [llength [lsearch -all -index 3 $groups coverage]]}] beside units)"
