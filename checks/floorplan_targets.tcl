# Floorplan and scan targets of a placed level, and the flow settings behind them
#
#   openroad -no_init -exit checks/floorplan_targets.tcl
#   with LEVEL (partition or top), DB (the placed .odb) and SETTINGS (flow/settings/LEVEL.tcl)

source [file join [file dirname [info script]] verdicts.tcl]

set level $::env(LEVEL)


# Settings as the flow reads them
foreach {name value} {LANES 0 BUILD_DIR build FLOW_HOME /opt/orfs/flow} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
source [file join [file dirname $::env(SETTINGS)] kit.tcl]
source $::env(SETTINGS)

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set per_micron [$block getDbUnitsPerMicron]

proc um {value} {
    global per_micron
    return [expr {double($value) / $per_micron}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Cells, macros and the Vt mix
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

set share [expr {100.0 * $slvt / max($cells, 1)}]
expect slvt_share {$share <= 32.0} [format "%.1f%% of %d cells are SLVT (at most 32%%)" $share $cells]

# Routing layers
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
expect routing_layer {$max_layer eq $top_layer} "signal routing ends at $max_layer (plan: $top_layer)"

if {$level eq "partition"} {
    # Utilization, sized for 54% with the growth still to come
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    expect utilization {$utilization >= 40.0 && $utilization <= 55.0} \
        [format "%.1f%% of the core (placed: 40 to 55%%, 54%% planned after growth)" $utilization]
    expect core_utilization_setting {abs($core_utilization - 0.54) < 1e-6} "floorplan sized for $core_utilization"

    # Memories
    foreach inst $macros {
        set name [[$inst getMaster] getName]
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {$name eq "fakeram_256x128"} {
            expect macro_orientation/$name {$orientation eq "MY"} "orientation $orientation (MY, pins east)"
            set distance [um [expr {[$box xMin] - [$core xMin]}]]
            expect macro_place/$name {$distance < 1.0} [format "%.2f um from the west core edge" $distance]
        } else {
            expect macro_orientation/$name {$orientation eq "R0"} "orientation $orientation (R0, pins west)"
            set distance [um [expr {[$core xMax] - [$box xMax]}]]
            expect macro_place/$name {$distance < 25.0} [format "%.2f um from the east core edge" $distance]
        }
        expect macro_fixed/$name {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "status [$inst getPlacementStatus]"
    }
    expect macro_count {[llength $macros] == 3} "[llength $macros] memories"

    # Keep-outs around the memories: no row inside a halo, and on a legalized
    # database (LEGAL=1) no cell either. Global placement does not honour halos.
    set row_intruders 0
    set intruders 0
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $per_micron) - 1}]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
                incr row_intruders
            }
        }
        if {![info exists ::env(LEGAL)] || !$::env(LEGAL)} continue
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
            set cell [$other getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                incr intruders
            }
        }
    }
    expect keep_out_rows {$row_intruders == 0} "$row_intruders rows inside the $macro_halo um memory halos"
    if {[info exists ::env(LEGAL)] && $::env(LEGAL)} {
        expect keep_out_cells {$intruders == 0} "$intruders cells inside the $macro_halo um memory halos"
    }

    # Pin sides and pairing
    set east [$die xMax]
    set west [$die xMin]
    set wrong_side {}
    set wrong_layer {}
    set heights {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend wrong_side "$name (no pin)"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M2 M4}} {
            lappend wrong_layer "$name on $layer"
        }
        set side [expr {[$box xMax] == $east ? "east" : ([$box xMin] == $west ? "west" : "inside")}]
        set wanted [expr {[string match o_* $name] ? "west" : "east"}]
        if {$side ne $wanted} {
            lappend wrong_side "$name on $side"
        }
        dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    expect pin_sides {[llength $wrong_side] == 0} "s_, clock, scan and strap pins east, o_ pins west [lrange $wrong_side 0 4]"
    expect pin_layers {[llength $wrong_layer] == 0} "pins below the reserved M6 [lrange $wrong_layer 0 4]"

    set unpaired {}
    dict for {name height} $heights {
        if {![regexp {^o_(.*)$} $name -> rest]} continue
        # The outer partition's s_ pin of the same name is the far end of the net
        set partner s_$rest
        if {![dict exists $heights $partner] || [dict get $heights $partner] != $height} {
            lappend unpaired $name
        }
    }
    expect pin_pairs {[llength $unpaired] == 0} "every o_ pin at the height of its s_ partner [lrange $unpaired 0 4]"

    # Reserved M6 tracks: a full-width obstruction on every third track
    set layer [$tech findLayer $reserved_layer]
    set wanted_tracks {}
    for {set track 0} {$reserved_offset + $track * $reserved_pitch < [um [$die yMax]]} {incr track $reserved_track_step} {
        lappend wanted_tracks [expr {round(($reserved_offset + $track * $reserved_pitch) * $per_micron)}]
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            lappend covered [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set missing 0
    foreach y $wanted_tracks {
        if {$y ni $covered} {
            incr missing
        }
    }
    expect reserved_tracks {$missing == 0 && [llength $wanted_tracks] > 0} \
        "[llength $wanted_tracks] reserved $reserved_layer tracks, $missing without their obstruction"

    # Supply: no M6 straps
    set m6_straps 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
                    incr m6_straps
                }
            }
        }
    }
    expect no_m6_straps {$m6_straps == 0} "$m6_straps supply wires on M6"
} else {
    # Partitions in a row: two at R0 west of the spine, two at MY east of it
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "tracking_partition"} {
            lappend partitions [list [[$inst getBBox] xMin] $inst]
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
    expect partition_count {[llength $partitions] == 4} "[llength $partitions] partitions"
    set wanted {R0 R0 MY MY}
    set index 0
    foreach entry $partitions {
        set inst [lindex $entry 1]
        set name [$inst getName]
        expect partition_order/$name {$name eq "u_partition_$index"} "placed as number $index from the west"
        expect partition_orientation/$name {[$inst getOrient] eq [lindex $wanted $index]} "orientation [$inst getOrient]"
        incr index
    }
    if {[llength $partitions] == 4} {
        set boxes {}
        foreach entry $partitions {
            lappend boxes [[lindex $entry 1] getBBox]
        }
        foreach {left right} {0 1 2 3} {
            set channel [um [expr {[[lindex $boxes $right] xMin] - [[lindex $boxes $left] xMax]}]]
            expect channel/$left-$right {$channel > 0 && $channel <= 10.0} [format "%.2f um (at most 10)" $channel]
        }
        set spine_west [[lindex $boxes 1] xMax]
        set spine_east [[lindex $boxes 2] xMin]
        set wrong {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[string match s_axi_* $name] || $name in {clk_axi axi_rst_n scan_en test_mode} || [string match scan_* $name]} {
                set wanted_side north
            } else {
                set wanted_side south
            }
            set side [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "other")}]
            if {$side ne $wanted_side || $x < $spine_west || $x > $spine_east} {
                lappend wrong "$name $side"
            }
        }
        expect pin_sides {[llength $wrong] == 0} "samples, records, clk and rst_n south, AXI and test north, within the spine [lrange $wrong 0 4]"
    }
    set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
    expect outline {$aspect >= 3.5 && $aspect <= 4.5} [format "die aspect %.2f (about 4:1)" $aspect]
}

finish "floorplan targets"
