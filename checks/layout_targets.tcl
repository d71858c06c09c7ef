# Layout targets of a routed level that sign-off does not measure (LEVEL, DB from the environment)

source [file join [file dirname [info script]] verdicts.tcl]

set level $::env(LEVEL)

# Cell counts of one level, as written by COUNTS=
proc read_counts {path} {
    set handle [open $path r]
    set counts [dict create]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set counts {*}$line
        }
    }
    close $handle
    return $counts
}

# The specification's figures
set utilization_target 54.0
set slvt_limit 32.0
set channel_limit 10.0
set top_signal_layer(partition) M6
set top_signal_layer(top) M7
set supply_only_layers {M8 M9}

# Judged against the target with 2 points either way. The core is sized from
# the synthesized area plus a 15% growth allowance, and 2 points is about 5%
# of the partition's cell area, a third of that allowance.
set utilization_tolerance 2.0

# Mirror symmetry to one placement site. The spine may sit off the die's
# centre by the rounding of the core width to whole groups of eight sites.
set mirror_tolerance 0.054
set centre_tolerance 0.5

# Reserved tracks as the flow defines them
foreach {name value} {LANES 0 BUILD_DIR build FLOW_HOME /opt/orfs/flow} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
set settings_dir [file join [file dirname [file normalize [info script]]] .. flow settings]
source [file join $settings_dir kit.tcl]
source [file join $settings_dir partition.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set per_micron [$block getDbUnitsPerMicron]

proc um {value} {
    global per_micron
    return [expr {double($value) / $per_micron}]
}

proc dbu {value} {
    global per_micron
    return [expr {round($value * $per_micron)}]
}

proc level_of {layer_name} {
    global tech
    return [[$tech findLayer $layer_name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]

set reserved_layer_level [level_of $reserved_layer]
set reserved_step [dbu [expr {$reserved_pitch * $reserved_track_step}]]
set reserved_start [dbu $reserved_offset]
set reserved_half_width [expr {[[$tech findLayer $reserved_layer] getWidth] / 2}]
set reserved_keep [expr {$reserved_half_width + [[$tech findLayer $reserved_layer] getSpacing]}]
expect reserved_setting {$reserved_track_step == 3} \
    "the flow reserves one $reserved_layer track in $reserved_track_step from y = $reserved_offset um (every third)"

# Cells: fill, decap and taps are not logic
set logic_cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend blocks $inst
        continue
    }
    set type [$master getType]
    set name [$master getName]
    if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
        continue
    }
    incr logic_cells
    if {[string match *_SL $name]} {
        incr slvt_cells
    }
}

if {[info exists ::env(COUNTS)]} {
    set handle [open $::env(COUNTS) w]
    puts $handle "level $level"
    puts $handle "database [file normalize $::env(DB)]"
    puts $handle "cells $logic_cells"
    puts $handle "slvt $slvt_cells"
    close $handle
}

set share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
expect slvt_share {$share <= $slvt_limit} \
    [format "%.1f%% of %d logic cells are SLVT (at most %.0f%%, fill, decap and taps not counted)" $share $logic_cells $slvt_limit]

if {$level eq "partition"} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    expect utilization {abs($utilization - $utilization_target) <= $utilization_tolerance} \
        [format "%.1f%% of the %.0f um2 core (%.0f%% +/- %.0f points, cells without fill and decap plus memories)" \
            $utilization $core_area $utilization_target $utilization_tolerance]
}

# Every routed shape: layer use by signal and supply nets, and the M6 shapes
set wire_path [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_use [dict create]
set supply_use [dict create]
set signal_shapes 0
set m6_shapes {}

# Boxes of a via on the reserved layer, relative to its origin, and its top level
set via_cache [dict create]
proc via_info {via} {
    global via_cache reserved_layer
    set name [$via getName]
    if {![dict exists $via_cache $name]} {
        set top 0
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set top [expr {max($top, [$layer getRoutingLevel])}]
            if {[$layer getName] eq $reserved_layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set via_cache $name [list $top $boxes]
    }
    return [dict get $via_cache $name]
}

proc add_via {use_name net_name via x y} {
    upvar #0 $use_name use
    global m6_shapes
    lassign [via_info $via] top boxes
    dict incr use $top
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend m6_shapes [list $net_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
}

proc add_box {use_name net_name layer x0 y0 x1 y1} {
    upvar #0 $use_name use
    global m6_shapes reserved_layer_level
    set routing_level [$layer getRoutingLevel]
    dict incr use $routing_level
    if {$routing_level == $reserved_layer_level} {
        lappend m6_shapes [list $net_name $x0 $y0 $x1 $y1]
    }
}

foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set use_name [expr {$supply ? "supply_use" : "signal_use"}]
    set net_name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                add_via $use_name $net_name $via $x $y
            } else {
                add_box $use_name $net_name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $wire_path begin $wire
    while {[$wire_path getNextPath $path]} {
        while {[$wire_path getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {!$supply} {
                incr signal_shapes
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$path_shape cget -point]
                add_via $use_name $net_name $via [$point x] [$point y]
            } else {
                add_box $use_name $net_name [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set use_name [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_use" : "signal_use"}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            add_box $use_name [$bterm getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

proc shapes_above {use limit} {
    set found {}
    dict for {routing_level count} $use {
        if {$routing_level > $limit} {
            lappend found "M$routing_level: $count"
        }
    }
    return $found
}

proc highest {use} {
    set top 0
    dict for {routing_level count} $use {
        set top [expr {max($top, $routing_level)}]
    }
    return [expr {$top ? "M$top" : "none"}]
}

set signal_limit [level_of $top_signal_layer($level)]
set above [shapes_above $signal_use $signal_limit]
if {$signal_shapes == 0} {
    not_judged signal_layers "no routed signal wires in the database"
} else {
    expect signal_layers {[llength $above] == 0} \
        "signal routing reaches [highest $signal_use] (at most $top_signal_layer($level))[listed $above]"
}

# Reserved M6 tracks of the partition frame, in that frame's units
proc reserved_tracks {height} {
    global reserved_start reserved_step reserved_half_width
    set tracks {}
    for {set y $reserved_start} {$y + $reserved_half_width <= $height} {incr y $reserved_step} {
        lappend tracks $y
    }
    return $tracks
}

# A shape lies in a reserved track's keep-out when it comes closer than the
# minimum spacing to the track's minimum-width wire.
proc intruders {shapes height} {
    global reserved_start reserved_step reserved_keep reserved_half_width
    set last [expr {($height - $reserved_half_width - $reserved_start) / $reserved_step}]
    set found {}
    foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        set nearest [expr {round(double($y0 + $y1 - 2 * $reserved_start) / (2 * $reserved_step))}]
        foreach track [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
            set y [expr {$reserved_start + $track * $reserved_step}]
            if {$track >= 0 && $track <= $last && $y1 > $y - $reserved_keep && $y0 < $y + $reserved_keep} {
                lappend found [format "%s at y %.3f" $name [um $y]]
                break
            }
        }
    }
    return $found
}

if {$level eq "partition"} {
    set supply_limit [expr {$reserved_layer_level - 1}]
    set above [shapes_above $supply_use $supply_limit]
    expect supply_layers {[llength $above] == 0} \
        "supply wiring reaches [highest $supply_use] (M5 straps at most, no M6 straps)[listed $above]"

    set tracks [reserved_tracks [$die yMax]]
    set found [intruders $m6_shapes [$die yMax]]
    expect reserved_tracks_routed {[llength $found] == 0 && [llength $tracks] > 0} \
        "[llength $m6_shapes] $reserved_layer shapes, [llength $found] within [um $reserved_keep] um of the [llength $tracks] reserved tracks[listed $found]"

    # The abstract the top routes against: reserved tracks open, the others blocked
    if {![info exists ::env(ABSTRACT)]} {
        not_judged reserved_tracks_abstract "no ABSTRACT given"
    } else {
        set handle [open $::env(ABSTRACT) r]
        set text [read $handle]
        close $handle
        set width 0
        set height 0
        regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height
        set width [dbu $width]
        set height [dbu $height]
        set rectangles {}
        set layer ""
        foreach line [split $text \n] {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
            if {$layer eq $reserved_layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
                lappend rectangles [list abstract [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
            }
        }
        set tracks [reserved_tracks $height]
        set found [intruders $rectangles $height]

        # Tracks under a full-width obstruction, by index from the first track
        set track_pitch [dbu $reserved_pitch]
        set blocked [dict create]
        foreach rectangle $rectangles {
            lassign $rectangle name x0 y0 x1 y1
            if {$x0 > 0 || $x1 < $width} continue
            set first [expr {int(ceil(double($y0 + $reserved_half_width - $reserved_start) / $track_pitch))}]
            set last [expr {int(floor(double($y1 - $reserved_half_width - $reserved_start) / $track_pitch))}]
            for {set index $first} {$index <= $last} {incr index} {
                dict set blocked $index 1
            }
        }
        set open_tracks 0
        for {set index 0} {$reserved_start + $index * $track_pitch + $reserved_half_width <= $height} {incr index} {
            if {$index % $reserved_track_step && ![dict exists $blocked $index]} {
                incr open_tracks
            }
        }
        expect reserved_tracks_abstract {[llength $found] == 0 && $open_tracks == 0 && [llength $tracks] > 0} \
            "[file tail $::env(ABSTRACT)]: [llength $tracks] reserved tracks, $open_tracks other tracks left open, [llength $found] reserved tracks blocked[listed $found]"
    }
    finish "layout targets"
}

# Top: the die over both levels
if {![info exists ::env(PARTITION_COUNTS)] || ![file exists $::env(PARTITION_COUNTS)]} {
    fail slvt_share_die "no cell counts of the partition (PARTITION_COUNTS, written by the partition's run)"
} else {
    set partition [read_counts $::env(PARTITION_COUNTS)]
    set cells [expr {$logic_cells + 4 * [dict get $partition cells]}]
    set slvt [expr {$slvt_cells + 4 * [dict get $partition slvt]}]
    set share [expr {100.0 * $slvt / max($cells, 1)}]
    expect slvt_share_die {$share <= $slvt_limit} \
        [format "%.1f%% of %d cells over the die are SLVT (at most %.0f%%, top's own plus four partitions of %s)" \
            $share $cells $slvt_limit [dict get $partition database]]
}

set signal_high 0
foreach layer_name $supply_only_layers {
    if {[dict exists $signal_use [level_of $layer_name]]} {
        incr signal_high [dict get $signal_use [level_of $layer_name]]
    }
}
expect supply_only_layers {$signal_high == 0} \
    "$signal_high signal shapes on [join $supply_only_layers { and }] (supply only)"

# Partitions: a row of four, mirrored in pairs about the spine
set partitions {}
foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "tracking_partition"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set names [lmap inst $partitions {$inst getName}]
set rows [lsort -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
expect partition_row {$names eq {u_partition_0 u_partition_1 u_partition_2 u_partition_3} && [llength $rows] == 1} \
    "west to east: $names, [llength $rows] distinct heights"
if {[llength $partitions] != 4} {
    fail partition_orientation "needs four partitions"
    finish "layout targets"
}
set orientations [lmap inst $partitions {$inst getOrient}]
expect partition_orientation {$orientations eq {R0 R0 MY MY}} "$orientations (R0 R0 MY MY)"

lassign [lmap inst $partitions {$inst getBBox}] box0 box1 box2 box3
set spine_west [$box1 xMax]
set spine_east [$box2 xMin]
set axis [expr {($spine_west + $spine_east) / 2.0}]
set outer_error [um [expr {abs([$box0 xMin] + [$box3 xMax] - 2 * $axis)}]]
set inner_error [um [expr {abs([$box1 xMin] + [$box2 xMax] - 2 * $axis)}]]
set centre_error [um [expr {abs(2 * $axis - [$die xMin] - [$die xMax]) / 2}]]
expect partition_mirror {max($outer_error, $inner_error) <= $mirror_tolerance && $centre_error <= $centre_tolerance} \
    [format "pairs mirrored about x = %.3f um to %.3f um (at most %.3f), axis %.3f um from the die's centre (at most %.1f)" \
        [um $axis] [expr {max($outer_error, $inner_error)}] $mirror_tolerance $centre_error $centre_tolerance]
foreach {west east west_box east_box} [list 0 1 $box0 $box1 2 3 $box2 $box3] {
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    expect channel/$west-$east {$channel > 0 && $channel <= $channel_limit} [format "%.3f um (at most %.0f)" $channel $channel_limit]
}

# Ports: samples, measurements and clk at the spine's south end, AXI4-Lite and clk_axi at its north end
set wrong {}
set judged 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match smp_* $name] || [string match meas_* $name] || $name eq "clk"} {
        set wanted south
    } elseif {[string match s_axi_* $name] || $name eq "clk_axi"} {
        set wanted north
    } else {
        continue
    }
    incr judged
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "inside")}]
    if {$side ne $wanted || $x < $spine_west || $x > $spine_east} {
        lappend wrong [format "%s %s at x %.2f" $name $side [um $x]]
    }
}
expect pin_sides {[llength $wrong] == 0 && $judged > 0} \
    "$judged sample, measurement, AXI4-Lite and clock ports, [llength $wrong] off their end of the spine[listed $wrong]"

# Top M6 over a partition: minimum width on that partition's reserved tracks only
set over 0
set off_track {}
foreach inst $partitions {
    set box [$inst getBBox]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set tracks {}
    foreach y [reserved_tracks [expr {[$box yMax] - [$box yMin]}]] {
        lappend tracks [expr {$flipped ? [$box yMax] - $y : [$box yMin] + $y}]
    }
    foreach shape $m6_shapes {
        lassign $shape name x0 y0 x1 y1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
        incr over
        set centre [expr {($y0 + $y1) / 2}]
        if {$centre ni $tracks || $y1 - $y0 != 2 * $reserved_half_width} {
            lappend off_track [format "%s at y %.3f over %s" $name [um $centre] [$inst getName]]
        }
    }
}
expect reserved_tracks_top {[llength $off_track] == 0} \
    "$over $reserved_layer shapes over the partitions, [llength $off_track] off their reserved tracks or wider than the minimum[listed $off_track]"

finish "layout targets"
