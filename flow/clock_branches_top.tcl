# Clock feeds to the partitions, sourced by the clock tree stage at the top
#
# The tree builder would put the four partition clock pins on a macro tree
# of its own, and the outer partitions' pins face the channels, far from the
# spine. They are kept off the tree and fed over fixed branches: a trunk
# from the clock port up the spine, a buffer on each side for the inner
# partition, and a driver that crosses the inner partition on the top's
# layers to a buffer in the channel for the outer one. The branches are then
# delayed so that each partition's registers, behind their own tree, are
# clocked with the top's registers.

set branch_buffer BUFx12f_ASAP7_75t_${flop_vt}
set branch_trim_buffer BUFx4f_ASAP7_75t_${flop_vt}
set balance_buffer_high BUFx12f_ASAP7_75t_SL
set balance_buffer_low BUFx4f_ASAP7_75t_R
set branch_pin_name clk

# Crossing wire over an inner partition, per micron
# The tree is timed with M5 wire, but an outer branch crosses on a reserved
# M6 track over the inner partition, with few neighbours. r28 extracted
# 2.06 kOhm and 16.8 fF over its 157 um, where M5 prices 3.0 kOhm and
# 27 fF, so the crossings read 30 ps slow at SS and 24 ps at FF. The inner
# branches were trimmed to that, and the outer partitions came 29 ps early
# at SS and 7 ps early at FF. After each estimate the crossings now get a
# pi model of their own from these figures.
set crossing_kohm_per_um 0.0131
set crossing_ff_per_um 0.107

proc branch_partitions {} {
    global partition_master
    return [instances_of $partition_master]
}

proc clock_branches_before_tree {} {
    global branch_pin_name
    foreach partition [branch_partitions] {
        [$partition findITerm $branch_pin_name] disconnect
    }
    puts "partition clock pins taken off the tree: [llength [branch_partitions]]"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_branch_buffer {name x y input_net} {
    global branch_buffer
    set master [[ord::get_db] findMaster $branch_buffer]
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [block] ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    return $output
}

# One trim buffer ahead of a partition clock pin, and its removal
proc insert_trim {pin cell index} {
    set net [get_name [get_nets -of_objects [get_pins $pin]]]
    unset_dont_touch [get_nets $net]
    insert_buffer -buffer_cell $cell -net $net -buffer_name [string map {/ _} $pin]_trim_$index
    set_dont_touch [get_nets -of_objects [get_pins $pin]]
    estimate_branch_parasitics
    return [[[[block] findNet [get_name [get_nets -of_objects [get_pins $pin]]]] getFirstOutput] getInst]
}

# insert_buffer keeps the net's name on the load side
proc remove_trim {pin trim} {
    set input [[$trim findITerm A] getNet]
    set output [[$trim findITerm Y] getNet]
    unset_dont_touch [get_nets [$output getName]]
    odb::dbInst_destroy $trim
    foreach iterm [$input getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    odb::dbNet_destroy $input
    set_dont_touch [get_nets -of_objects [get_pins $pin]]
    estimate_branch_parasitics
}

# Larger of the SS and FF spreads of arrival over the partition clock pins
proc branch_skew {pins} {
    set skew 0.0
    foreach corner {ss ff} {
        set arrivals [lmap pin $pins {branch_arrival $pin $corner}]
        set skew [expr {max($skew, [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals])}]
    }
    return $skew
}

# Arrival of the rising clock edge at a pin, midway between early and late
proc branch_arrival {pin_name corner} {
    sta::worst_slack -max
    set pin [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc price_crossings {} {
    global crossing_kohm_per_um crossing_ff_per_um loaded_corners
    set previous [sta::cmd_scene]
    foreach net [get_nets -quiet clk_branch_*_spine_clk] {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set load [get_pins -of_objects $net -filter "direction == input"]
        lassign [pin_centre [sta::sta_to_db_pin $driver]] driver_x driver_y
        lassign [pin_centre [sta::sta_to_db_pin $load]] load_x load_y
        set length [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
        set resistance [expr {$crossing_kohm_per_um * $length}]
        set wire [expr {$crossing_ff_per_um * $length}]
        set pin_cap 0.0
        foreach lib_pin [get_lib_pins */[get_property [get_cells -of_objects $load] ref_name]/[get_property $load lib_pin_name]] {
            set pin_cap [expr {max($pin_cap, [get_property $lib_pin capacitance])}]
        }
        foreach corner $loaded_corners {
            sta::set_cmd_scene [sta::find_scene $corner]
            sta::set_pi_model [get_full_name $driver] [expr {$wire / 6.0}] [expr {$resistance * 12.0 / 25.0}] \
                [expr {$wire * 5.0 / 6.0 + $pin_cap}]
            sta::set_elmore [get_full_name $driver] [get_full_name $load] [expr {$resistance * ($wire / 2.0 + $pin_cap)}]
        }
    }
    sta::set_cmd_scene $previous
}

proc estimate_branch_parasitics {} {
    estimate_parasitics -placement
    price_crossings
}

proc partition_latency {corner} {
    set handle [open $::env(BUILD_DIR)/partition/views/tracking_partition_$corner.latency r]
    set value [string trim [read $handle]]
    close $handle
    return $value
}

proc clock_branches_after_tree {} {
    global branch_pin_name branch_trim_buffer balance_buffer_high balance_buffer_low report_dir

    # Spine between the two inner partitions
    set partitions [branch_partitions]
    set die [[block] getDieArea]
    set die_centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
    set spine_west 0.0
    set spine_east [microns [$die xMax]]
    foreach partition $partitions {
        set box [$partition getBBox]
        set west [microns [$box xMin]]
        set east [microns [$box xMax]]
        if {$east <= $die_centre} {
            set spine_west [expr {max($spine_west, $east)}]
        } else {
            set spine_east [expr {min($spine_east, $west)}]
        }
    }
    set spine_centre [expr {($spine_west + $spine_east) / 2}]

    # Trunk from the clock port to the middle of the spine
    set port_net [[[block] findBTerm clk] getNet]
    set pin_y [lindex [pin_centre [[lindex $partitions 0] findITerm $branch_pin_name]] 1]
    set port_box [[[block] findBTerm clk] getBBox]
    set port_x [microns [$port_box xMin]]
    set port_y [microns [$port_box yMin]]
    set inward [expr {$port_y < [microns [$die yMax]] / 2 ? 3.0 : -3.0}]
    set trunk [place_branch_buffer clk_branch_root $port_x [expr {$port_y + $inward}] $port_net]
    set split [place_branch_buffer clk_branch_spine $spine_centre $pin_y $trunk]

    # One feed for each partition: direct at the spine edge, or through a
    # channel buffer for a pin that does not face the spine
    set handle [open $report_dir/cts_partition_branches.txt w]
    set pins {}
    foreach partition $partitions {
        set name [$partition getName]
        set iterm [$partition findITerm $branch_pin_name]
        lassign [pin_centre $iterm] x y
        set side [expr {$x < $spine_centre ? -1.0 : 1.0}]
        set edge [expr {$side < 0 ? $spine_west : $spine_east}]
        set driver_x [expr {$edge - 3.0 * $side}]
        if {abs($x - $edge) < 2.0} {
            set feed [place_branch_buffer clk_branch_${name} $driver_x $y $split]
        } else {
            set line [place_branch_buffer clk_branch_${name}_spine $driver_x [expr {$y + 2.0}] $split]
            set feed [place_branch_buffer clk_branch_${name} [expr {$x + 3.0 * $side * -1.0}] $y $line]
            set_dont_touch [get_nets [$line getName]]
        }
        $iterm connect $feed
        set_dont_touch [get_nets [$feed getName]]
        lappend pins $name/$branch_pin_name
    }
    set_dont_touch [get_nets [list [$trunk getName] [$split getName]]]
    estimate_branch_parasitics

    # Equal arrival at the four pins, at both corners
    # Trim buffers go one at a time on the pin and of the kind that lower the
    # larger of the SS and FF spreads the most. The crossings are mostly wire,
    # whose delay shrinks less from SS to FF than a buffer's, so a trim that
    # equals the pins at SS alone leaves the outer ones late at FF.
    set trim_cells [list $branch_trim_buffer $balance_buffer_high $balance_buffer_low]
    set skew [branch_skew $pins]
    puts $handle [format "pin arrival spread %5.1f ps before trimming" $skew]
    set added 0
    while {$added < 20} {
        set best {}
        foreach pin $pins {
            foreach cell $trim_cells {
                set trim [insert_trim $pin $cell $added]
                set trial [branch_skew $pins]
                remove_trim $pin $trim
                if {![llength $best] || $trial < [lindex $best 0]} {
                    set best [list $trial $pin $cell]
                }
            }
        }
        lassign $best trial pin cell
        if {$trial > $skew - 0.5} break
        insert_trim $pin $cell $added
        set skew $trial
        incr added
        puts $handle [format "%-18s trim %-22s spread %5.1f ps" $pin $cell $skew]
    }
    puts $handle "$added trim buffers"

    # Partition registers, behind their own latency, against the top's
    # registers at both corners. The partitions' latency shrinks less from
    # SS to FF (0.62) than the top's tree with low-Vt buffers (0.58), so a
    # chain balanced at SS alone left the top's registers 23 ps early at FF
    # (r17), and flat timing's reference, which takes in the partitions'
    # registers, missed hold on scan_out. Each step adds the delay buffer
    # whose FF/SS ratio is nearer what the remaining gap needs: SLVT for a
    # high ratio, RVT for a low one. A late top delays the partitions'
    # trunk, an early one its own root.
    set added 0
    while {$added < 60} {
        set gap {}
        foreach corner {ss ff} {
            set partition_mean 0.0
            foreach pin $pins {
                set partition_mean [expr {$partition_mean + [branch_arrival $pin $corner] / [llength $pins]}]
            }
            set partition_registers [expr {$partition_mean + [partition_latency $corner]}]
            set top_registers [mean_clock_arrival clk $corner]
            dict set gap $corner [expr {$partition_registers - $top_registers}]
            puts $handle [format "%-3s partition registers %6.1f ps, top registers %6.1f ps, %d balance buffers" \
                $corner $partition_registers $top_registers $added]
        }
        set gap_ss [dict get $gap ss]
        set gap_ff [dict get $gap ff]
        # Both gaps must have the same sign and one buffer's worth of delay
        if {abs($gap_ss) < 10.0 && abs($gap_ff) < 6.0} break
        if {$gap_ss * $gap_ff <= 0 && abs($gap_ss) < 10.0} break
        set ratio [expr {abs($gap_ss) > 1.0 ? $gap_ff / $gap_ss : 1.0}]
        set cell [expr {$ratio > 0.59 ? $balance_buffer_high : $balance_buffer_low}]
        if {$gap_ss > 0 || ($gap_ss * $gap_ff <= 0 && $gap_ff > 0)} {
            set tree_inputs {}
            foreach iterm [$port_net getITerms] {
                if {[[$iterm getInst] getName] ne "clk_branch_root"} {
                    lappend tree_inputs [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
            insert_buffer -buffer_cell $cell -net [$port_net getName] \
                -load_pins [get_pins $tree_inputs] -buffer_name clk_tree_delay_$added
        } else {
            set net [get_nets [$trunk getName]]
            unset_dont_touch $net
            insert_buffer -buffer_cell $cell -net [$trunk getName] \
                -buffer_name clk_branch_delay_$added
            set_dont_touch $net
        }
        incr added
        estimate_branch_parasitics
    }
    # Report at both corners
    foreach corner {ss ff} {
        set mean 0.0
        foreach pin $pins {
            set arrival [branch_arrival $pin $corner]
            set mean [expr {$mean + $arrival / [llength $pins]}]
            puts $handle [format "%-3s %-18s %6.1f ps" $corner $pin $arrival]
        }
        puts $handle [format "%-3s partition registers %6.1f ps (latency %s), top registers %6.1f ps" $corner \
            [expr {$mean + [partition_latency $corner]}] [partition_latency $corner] [mean_clock_arrival clk $corner]]
    }
    close $handle
}

# The other clocks (clk_axi) against clk's registers, at both corners
# The builder balances each clock on its own, and clk_axi's tree is far
# shorter than clk's, whose top registers wait for the partitions. We delay
# clk_axi at its port. r23 did so with RVT buffers at SS alone, and its
# registers then led clk's by 39 ps at FF, which cost flat timing's shift
# hold at FF on the scan_out paths that its lockup latches launch. Each step
# now adds the buffer whose FF/SS ratio is nearer what the remaining gap
# needs, as for the partitions' branches, until the gap is under 10 ps at SS
# and 6 ps at FF. Delay can only be added: a buffer whose largest step so
# far would overshoot (clk_axi more than 10 ps late at SS or 6 ps at FF)
# gives way to the other, and the loop ends when both would. The first
# version took the ratio's choice alone, and its last RVT step (35 ps) left
# clk_axi 17.7 ps late at SS, where an SLVT step (14 ps at most) served.
proc balance_other_clocks {report_file} {
    global balance_buffer_high balance_buffer_low
    set reference [get_name [lindex [all_clocks] 0]]
    set handle [open $report_file w]
    foreach clock [lrange [all_clocks] 1 end] {
        set name [get_name $clock]
        set port_net [[[block] findBTerm [get_name [lindex [get_property $clock sources] 0]]] getNet]
        set steps [dict create]
        set added 0
        set gap_ss [expr {[mean_clock_arrival $reference ss] - [mean_clock_arrival $name ss]}]
        set gap_ff [expr {[mean_clock_arrival $reference ff] - [mean_clock_arrival $name ff]}]
        while {1} {
            puts $handle [format "%-8s %2d buffers: %s registers lead %s's by %6.1f ps at SS, %6.1f ps at FF" \
                $name $added $name $reference $gap_ss $gap_ff]
            if {($gap_ss < 10.0 && $gap_ff < 6.0) || $added >= 60} break
            set ratio [expr {$gap_ss > 1.0 ? $gap_ff / $gap_ss : 10.0}]
            set candidates [expr {$ratio > 0.59 ? [list $balance_buffer_high $balance_buffer_low] \
                                                : [list $balance_buffer_low $balance_buffer_high]}]
            set cell ""
            foreach candidate $candidates {
                if {[dict exists $steps $candidate]} {
                    lassign [dict get $steps $candidate] step_ss step_ff
                    if {$gap_ss - $step_ss < -10.0 || $gap_ff - $step_ff < -6.0} continue
                }
                set cell $candidate
                break
            }
            if {$cell eq ""} {
                puts $handle "$name: either buffer would overshoot"
                break
            }
            insert_buffer -buffer_cell $cell -net [$port_net getName] -buffer_name ${name}_balance_$added
            incr added
            estimate_branch_parasitics
            set last_ss $gap_ss
            set last_ff $gap_ff
            set gap_ss [expr {[mean_clock_arrival $reference ss] - [mean_clock_arrival $name ss]}]
            set gap_ff [expr {[mean_clock_arrival $reference ff] - [mean_clock_arrival $name ff]}]
            set step_ss [expr {$last_ss - $gap_ss}]
            set step_ff [expr {$last_ff - $gap_ff}]
            if {[dict exists $steps $cell]} {
                lassign [dict get $steps $cell] most_ss most_ff
                set step_ss [expr {max($step_ss, $most_ss)}]
                set step_ff [expr {max($step_ff, $most_ff)}]
            }
            dict set steps $cell [list $step_ss $step_ff]
        }
    }
    close $handle
}
