# Routing guides of the outer partitions' clock branches, straight over the
# inner partitions on their reserved M6 tracks. Sourced by the top's route and
# ECO stages (flow/route_top.tcl, flow/eco_top.tcl), ahead of each detailed
# route.
#
# The global router never uses M6 over a partition. It widens a block's
# obstructions by the layer's largest spacing (0.072 um), which closes the
# reserved track between two blocked ones, and its 0.57 um cells hold too few
# reserved tracks to keep one after the supply straps. It took each outer
# branch round the inner partition through the core's bottom strip instead
# (r24: about 310 um of M4 and M5 and 70 ps of wire, against 150 um straight),
# so the outer partitions were clocked 31 ps (SS) and 48 ps (FF) after the
# inner ones. The detailed router sees the reserved tracks open, and follows
# these guides: a stack at each end, M6 across in the driver's row and the
# two rows beside it, and M5 in the channel down or up to the load's row.

set crossing_layer M6
set channel_layer M5

proc gcell_span {grid value} {
    set low [lindex $grid 0]
    foreach edge [lrange $grid 1 end] {
        if {$value < $edge} {
            return [list $low $edge]
        }
        set low $edge
    }
    error "no routing cell at $value"
}

proc add_guide {net layer via_layer x0 y0 x1 y1} {
    return [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
}

proc straighten_clock_crossings {} {
    global crossing_layer channel_layer
    set tech [[ord::get_db] getTech]
    set grid [[block] getGCellGrid]
    set columns [$grid getGridX]
    set rows [$grid getGridY]
    set top_layer [$tech findLayer $crossing_layer]
    set top_level [$top_layer getRoutingLevel]
    set turn_layer [$tech findLayer $channel_layer]
    set count 0
    foreach net [[block] getNets] {
        if {![string match clk_branch_*_spine_clk [$net getName]]} continue
        set driver {}
        set load {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend load $iterm
            }
        }
        if {$driver eq "" || [llength $load] != 1} {
            error "[$net getName]: expected one driver and one load"
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }

        # Pin cells, and the rows around the driver's row for the crossing
        set ends {}
        foreach iterm [list $driver [lindex $load 0]] {
            set box [$iterm getBBox]
            lassign [gcell_span $columns [expr {([$box xMin] + [$box xMax]) / 2}]] x0 x1
            lassign [gcell_span $rows [expr {([$box yMin] + [$box yMax]) / 2}]] y0 y1
            lappend ends [list $x0 $y0 $x1 $y1]
        }
        lassign [lindex $ends 0] dx0 dy0 dx1 dy1
        lassign [lindex $ends 1] lx0 ly0 lx1 ly1
        set height [expr {$dy1 - $dy0}]
        set band_low [expr {$dy0 - $height}]
        set band_high [expr {$dy1 + $height}]

        # Stacks from M1 up at both ends
        foreach end $ends {
            lassign $end x0 y0 x1 y1
            for {set level 1} {$level < $top_level} {incr level} {
                set layer [$tech findRoutingLayer $level]
                set above [$tech findRoutingLayer [expr {$level + 1}]]
                set guide [add_guide $net $layer $above $x0 $y0 $x1 $y1]
                if {$level == 1} {
                    $guide setIsConnectedToTerm 1
                }
            }
        }
        add_guide $net $top_layer $turn_layer $dx0 $band_low $dx1 $band_high

        # Across on M6, then along the channel on M5 to the load's row
        add_guide $net $top_layer $top_layer [expr {min($dx0, $lx0)}] $band_low \
            [expr {max($dx1, $lx1)}] $band_high
        add_guide $net $top_layer $turn_layer $lx0 $band_low $lx1 $band_high
        add_guide $net $turn_layer $turn_layer $lx0 [expr {min($ly0, $band_low)}] \
            $lx1 [expr {max($ly1, $band_high)}]
        incr count
    }
    puts "clock branch guides over the partitions: $count nets"
}

if {![llength [info commands ::crossing_detailed_route]]} {
    rename ::detailed_route ::crossing_detailed_route
    proc ::detailed_route {args} {
        straighten_clock_crossings
        uplevel 1 [list ::crossing_detailed_route {*}$args]
    }
}
