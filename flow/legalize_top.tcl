# Run ahead of the top's global route and ECO stages (flow/route.mk), which
# it then sources: cells that repair puts over a partition go to its nearer
# side before each legalization.
#
# repair_design buffers a long net at points along its wire, and the nets
# that reach an outer partition cross an inner one. In r24 one such buffer
# (wire1662, on a net to u_partition_3) lay over u_partition_2 at the core's
# top edge, where the partition and its halo leave no row; the legalizer
# looks 27 um around a cell, the partition's sides are 74 um away, and the
# stage stopped with DPL-0036. The cell moves straight west or east, along
# the wire that crosses the partition, to the first site beyond the halo.

proc move_cells_off_partitions {} {
    global partition_master macro_halo
    set halo [dbu $macro_halo]
    set boxes {}
    foreach partition [instances_of $partition_master] {
        set box [$partition getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set moved {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            lassign [$inst getLocation] x y
            set width [expr {[$box xMax] - [$box xMin]}]
            if {[$box xMin] - $x0 < $x1 - [$box xMax]} {
                set x [expr {$x0 - $width}]
            } else {
                set x $x1
            }
            $inst setLocation $x $y
            lappend moved [$inst getName]
            break
        }
    }
    puts "cells moved off the partitions before legalization: [llength $moved] [lrange $moved 0 9]"
}

if {![llength [info commands ::stock_detailed_placement]]} {
    rename ::detailed_placement ::stock_detailed_placement
    proc ::detailed_placement {args} {
        move_cells_off_partitions
        uplevel 1 [list ::stock_detailed_placement {*}$args]
    }
}

source $::env(STAGE_SCRIPT)
