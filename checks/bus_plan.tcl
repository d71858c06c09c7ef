# Routed database of one level against the tables of doc/bus_plan.rst (LEVEL, DB from the environment)

source [file join [file dirname [info script]] verdicts.tcl]

set level $::env(LEVEL)
set plan_file [file join [file dirname [file normalize [info script]]] .. doc bus_plan.rst]
if {[info exists ::env(PLAN)]} {
    set plan_file $::env(PLAN)
}

# Simple reStructuredText table whose header holds the given column title,
# as a list of dicts keyed by the header. A row with an empty first column
# continues the row above it.
proc read_table {path title} {
    set handle [open $path r]
    set lines [split [read $handle] \n]
    close $handle
    set count [llength $lines]
    for {set index 0} {$index < $count - 2} {incr index} {
        set border [lindex $lines $index]
        if {![regexp {^=+( +=+)*\s*$} $border]} continue
        set header [lindex $lines [expr {$index + 1}]]
        set spans {}
        foreach span [regexp -all -inline -indices {=+} $border] {
            lappend spans [lindex $span 0]
        }
        set titles [cells $header $spans]
        if {$title ni $titles} {
            incr index 2
            continue
        }
        set rows {}
        for {set row [expr {$index + 3}]} {$row < $count} {incr row} {
            set line [lindex $lines $row]
            if {[regexp {^=+( +=+)*\s*$} $line]} {
                return $rows
            }
            set values [cells $line $spans]
            if {[lindex $values 0] eq "" && [llength $rows]} {
                set previous [lindex $rows end]
                foreach name $titles value $values {
                    if {$value ne ""} {
                        dict set previous $name [string trim "[dict get $previous $name] $value"]
                    }
                }
                lset rows end $previous
            } else {
                set entry [dict create]
                foreach name $titles value $values {
                    dict set entry $name $value
                }
                lappend rows $entry
            }
        }
    }
    error "no table with a column $title in $path"
}

proc cells {line spans} {
    set values {}
    set count [llength $spans]
    for {set index 0} {$index < $count} {incr index} {
        set first [lindex $spans $index]
        set last [expr {$index + 1 < $count ? [lindex $spans [expr {$index + 1}]] - 1 : "end"}]
        lappend values [string trim [string map {`` ""} [string range $line $first $last]]]
    }
    return $values
}

proc clean {name} {
    return [string map {\\ ""} $name]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

read_db $::env(DB)
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]

proc um {value} {
    global per_micron
    return [expr {double($value) / $per_micron}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Through buffers and inverters to the register that drives a net
proc driver_of {net} {
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
                break
            }
        }
        if {$source eq ""} {
            return "no driver"
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [clean [$inst getName]]
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return "no driver"
}

# Pins named by a Drives entry: block pins, or instance/pin in the top
proc pins_named {pattern} {
    global block
    set found {}
    if {[regexp {^([^/]+)/(.+)$} $pattern -> inst_name pin_pattern]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            return {}
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[string match $pin_pattern $name]} {
                lappend found [list $inst_name/$name [$iterm getNet]]
            }
        }
        return $found
    }
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [list [$bterm getName] [$bterm getNet]]
        }
    }
    return $found
}

# Partitions in the top, west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tracking_partition"} {
        dict set partitions [$inst getName] $inst
    }
}
if {$level eq "top"} {
    foreach name {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
        if {![dict exists $partitions $name]} {
            fail partitions "$name is missing"
            finish "bus plan"
        }
    }
    set spine_west [[[dict get $partitions u_partition_1] getBBox] xMax]
    set spine_east [[[dict get $partitions u_partition_2] getBBox] xMin]
}

# Regions
set regions [dict create]
foreach row [read_table $plan_file Measure] {
    if {[dict get $row Level] eq $level} {
        dict set regions [dict get $row Region] [list [dict get $row From] [dict get $row To]]
    }
}

# Station flops by name
set stations [lmap row [read_table $plan_file Instances] {
    if {[dict get $row Level] ne $level} continue
    set row
}]
set members [dict create]
set flops_by_name [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set name [clean [$inst getName]]
    dict set flops_by_name $name $inst
    foreach row $stations {
        if {[matches $name [dict get $row Instances]]} {
            dict lappend members [dict get $row Station] $inst
        }
    }
}

# A register that drives one of a station's pins belongs to it whatever its
# name: synthesis names a register after one of the wires it drives
foreach row $stations {
    set station [dict get $row Station]
    foreach pattern [dict get $row Drives] {
        foreach entry [pins_named $pattern] {
            set net [lindex $entry 1]
            if {$net eq "NULL"} continue
            set driver [driver_of $net]
            if {![dict exists $flops_by_name $driver]} continue
            set inst [dict get $flops_by_name $driver]
            if {![dict exists $members $station] || $inst ni [dict get $members $station]} {
                dict lappend members $station $inst
            }
        }
    }
}

foreach row $stations {
    set station [dict get $row Station]
    set item station/[string map {" " _} $station]
    set insts [expr {[dict exists $members $station] ? [dict get $members $station] : {}}]
    set count [llength $insts]
    set wanted [dict get $row Flops]
    if {$count == 0} {
        fail $item "no flop matches [dict get $row Instances]"
        continue
    }
    lassign [dict get $regions [dict get $row Region]] low high

    set xs {}
    set ys {}
    set outside {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lappend xs $x
        lappend ys $y
        if {$level eq "partition"} {
            set measure [um [expr {[$core xMax] - $x}]]
            set inside [expr {$measure >= $low && $measure <= $high}]
        } else {
            set measure [expr {($y - [$core yMin]) / double([$core yMax] - [$core yMin])}]
            set inside [expr {$measure >= $low && $measure <= $high && $x >= $spine_west && $x <= $spine_east}]
        }
        if {!$inside} {
            lappend outside [clean [$inst getName]]
        }
    }
    set centre [format "centre (%.1f, %.1f) um" \
        [um [expr {[tcl::mathop::+ {*}$xs] / $count}]] [um [expr {[tcl::mathop::+ {*}$ys] / $count}]]]
    if {$level eq "partition"} {
        set distances [lsort -real [lmap x $xs {um [expr {[$core xMax] - $x}]}]]
        set place [format "%.1f to %.1f um from the spine edge (%s: %g to %g)" \
            [lindex $distances 0] [lindex $distances end] [dict get $row Region] $low $high]
    } else {
        set height [expr {[$core yMax] - [$core yMin]}]
        set place [format "y %.1f to %.1f um, x %.1f to %.1f um (%s: y %.1f to %.1f, x %.1f to %.1f)" \
            [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] \
            [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] [dict get $row Region] \
            [um [expr {[$core yMin] + $low * $height}]] [um [expr {[$core yMin] + $high * $height}]] \
            [um $spine_west] [um $spine_east]]
    }
    set counted [expr {$wanted eq "any" || $count == $wanted}]
    set number [expr {$wanted eq "any" ? "$count flops" : "$count flops (plan $wanted)"}]
    expect $item {$counted && [llength $outside] == 0} \
        "$number, $centre, $place, [llength $outside] outside[listed $outside]"

    # Pins the station drives
    if {[dict get $row Drives] eq ""} continue
    set names [lmap inst $insts {clean [$inst getName]}]
    set pins {}
    set foreign {}
    foreach pattern [dict get $row Drives] {
        foreach entry [pins_named $pattern] {
            lassign $entry pin net
            lappend pins $pin
            set driver [expr {$net eq "NULL" ? "no net" : [driver_of $net]}]
            if {$driver ni $names} {
                lappend foreign "$pin from $driver"
            }
        }
    }
    expect drives/[string map {" " _} $station] {[llength $pins] > 0 && [llength $foreign] == 0} \
        "[llength $pins] pins, [llength $foreign] driven from outside the station[listed $foreign]"
}

# Pin groups along the partition's edges
set pin_layer [dict get [lindex [read_table $plan_file Wiring] 0] Layers]
set crossing_layers [dict get [lindex [read_table $plan_file Wiring] 1] Layers]
set step_layers [dict get [lindex [read_table $plan_file Wiring] 2] Layers]
set step_limit [dict get [lindex [read_table $plan_file Wiring] 2] "Most wire (um)"]
if {![string is double -strict $step_limit]} {
    puts "FAIL wiring: the plan's step limit '$step_limit' is no number"
    exit 1
}
set groups [lsort -integer -index 0 [lmap row [read_table $plan_file Order] {
    list [dict get $row Order] $row
}]]

if {$level eq "partition"} {
    set east [$die xMax]
    set west [$die xMin]
    set heights [dict create]
    set claimed [dict create]
    set wrong_side {}
    set wrong_layer {}
    set unpaired {}
    set previous_top ""
    set previous_bus ""
    foreach entry $groups {
        set row [lindex $entry 1]
        set bus [dict get $row Bus]
        set item pins/[string map {" " _ , ""} $bus]
        set east_pins {}
        set west_pins {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            foreach {column side} {"Spine edge" east "Outer edge" west} {
                if {![matches $name [dict get $row $column]]} continue
                dict lappend claimed $name $bus
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                set at [expr {[$box xMax] == $east ? "east" : ([$box xMin] == $west ? "west" : "inside")}]
                if {$at ne $side} {
                    lappend wrong_side "$name $at"
                }
                if {[[$box getTechLayer] getName] ne $pin_layer} {
                    lappend wrong_layer "$name [[$box getTechLayer] getName]"
                }
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict set heights $name $y
                lappend ${side}_pins $name
            }
        }
        set counts_right [expr {[llength $east_pins] == [dict get $row Spine] && [llength $west_pins] == [dict get $row Outer]}]
        set east_heights [lmap name $east_pins {dict get $heights $name}]
        set bottom [expr {[llength $east_heights] ? [tcl::mathfunc::min {*}$east_heights] : 0}]
        set top [expr {[llength $east_heights] ? [tcl::mathfunc::max {*}$east_heights] : 0}]
        set in_order [expr {$previous_top eq "" || $bottom > $previous_top}]
        expect $item {$counts_right && $in_order} \
            [format "%d east, %d west (plan %s, %s), east edge y %.2f to %.2f um%s" \
                [llength $east_pins] [llength $west_pins] [dict get $row Spine] [dict get $row Outer] \
                [um $bottom] [um $top] [expr {$in_order ? "" : ", not north of $previous_bus"}]]
        if {[llength $east_heights]} {
            set previous_top $top
            set previous_bus $bus
        }

        # Each outer pin at the height of the spine-edge pin of the same name
        foreach name $west_pins {
            set partner s_[string range $name 2 end]
            if {$partner ni $east_pins} {
                lappend unpaired "$name (no $partner)"
            } elseif {[dict get $heights $partner] != [dict get $heights $name]} {
                set offset [um [expr {[dict get $heights $name] - [dict get $heights $partner]}]]
                lappend unpaired [format "%s %+.2f um" $name $offset]
            }
        }
    }
    set unlisted {}
    set doubled {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $claimed $name]} {
            lappend unlisted $name
        } elseif {[llength [dict get $claimed $name]] > 1} {
            lappend doubled $name
        }
    }
    expect pins/grouping {[llength $unlisted] == 0 && [llength $doubled] == 0} \
        "[llength $unlisted] pins in no group, [llength $doubled] in two[listed [concat $unlisted $doubled]]"
    expect pins/sides {[llength $wrong_side] == 0} "spine-edge pins east, outer pins west, [llength $wrong_side] elsewhere[listed $wrong_side]"
    expect pins/layer {[llength $wrong_layer] == 0} "[llength $wrong_layer] pins off $pin_layer[listed $wrong_layer]"
    expect pins/pairs {[llength $unpaired] == 0} \
        "[llength $unpaired] outer pins off the height of the spine-edge pin of the same name[listed $unpaired]"
} else {
    # Crossings from the inner partitions' o_ pins to the outer ones, followed
    # through any buffer that timing repair has put on them
    set wanted 0
    foreach entry $groups {
        incr wanted [dict get [lindex $entry 1] Outer]
    }
    set crossings 0
    set crooked {}
    set loaded {}
    set layers_used [dict create]
    set per_crossing {}
    set routed 0
    set stepped 0
    set longest_step 0
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach {inner outer} {u_partition_1 u_partition_0 u_partition_2 u_partition_3} {
        set found 0
        foreach iterm [[dict get $partitions $inner] getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match o_* $pin] || [$iterm getNet] eq "NULL"} continue
            set far {}
            set extra {}
            set nets {}
            set pending [list [$iterm getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                if {$net in $nets} continue
                lappend nets $net
                foreach other [$net getITerms] {
                    if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} continue
                    set inst [$other getInst]
                    if {[$inst getName] eq $outer} {
                        lappend far $other
                    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        if {[clean [$inst getName]] ni $extra} {
                            lappend extra [clean [$inst getName]]
                        }
                        foreach pass [$inst getITerms] {
                            if {[$pass getNet] ne "NULL" && [$pass getSigType] ni {POWER GROUND}} {
                                lappend pending [$pass getNet]
                            }
                        }
                    } else {
                        lappend extra [clean [$inst getName]]
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend extra [$bterm getName]
                }
            }
            if {[llength $far] == 0} continue
            incr found
            if {[llength $extra] || [llength $far] != 1} {
                lappend loaded "$inner/$pin through [join $extra { }]"
            }
            set near_box [$iterm getBBox]
            set far_box [[lindex $far 0] getBBox]
            set jog [expr {([$far_box yMin] + [$far_box yMax] - [$near_box yMin] - [$near_box yMax]) / 2}]
            if {$jog != 0} {
                lappend crooked [format "%s/%s %+.2f um" $inner $pin [um $jog]]
            }

            set layers {}
            foreach net $nets {
                set wire [$net getWire]
                if {$wire eq "NULL"} continue
                $path_iterator begin $wire
                while {[$path_iterator getNextPath $path]} {
                    while {[$path_iterator getNextShape $path_shape]} {
                        set shape [$path_shape cget -shape]
                        if {![$shape isVia]} {
                            set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
                            dict incr layers [[$shape getTechLayer] getName] $length
                        }
                    }
                }
            }
            if {[dict size $layers] == 0} continue
            incr routed
            set stray [lmap layer [dict keys $layers] {
                if {$layer in $crossing_layers || $layer in $step_layers} continue
                set layer
            }]
            set step_wire 0
            foreach layer $step_layers {
                if {[dict exists $layers $layer]} {
                    set step_wire [expr {$step_wire + [dict get $layers $layer]}]
                }
            }
            if {[llength $stray]} {
                lappend per_crossing "$inner/$pin on [lsort $stray]"
            } elseif {[um $step_wire] > $step_limit} {
                lappend per_crossing [format "%s/%s with %.2f um on %s" $inner $pin [um $step_wire] $step_layers]
            }
            if {$step_wire > 0} {
                incr stepped
                set longest_step [expr {max($longest_step, $step_wire)}]
            }
            foreach layer [dict keys $layers] {
                dict incr layers_used $layer
            }
        }
        incr crossings $found
        expect crossings/$inner-$outer {$found == $wanted} "$found nets from $inner to $outer (plan $wanted)"
    }
    expect crossings/straight {[llength $crooked] == 0 && $crossings > 0} \
        "$crossings crossings, [llength $crooked] with their two pins at different heights[listed $crooked]"
    expect crossings/direct {[llength $loaded] == 0 && $crossings > 0} \
        "[llength $loaded] crossings pass a cell or reach more than the two partition pins[listed $loaded]"
    if {$routed == 0} {
        not_judged crossings/layers "the crossings are not routed"
    } else {
        set use [lmap layer [lsort [dict keys $layers_used]] {
            list $layer [dict get $layers_used $layer]
        }]
        expect crossings/layers {[llength $per_crossing] == 0} \
            [format "%d routed crossings, %d with steps on %s (longest %.2f um of %s allowed), %d outside the plan (crossings per layer: %s)%s" \
                $routed $stepped $step_layers [um $longest_step] $step_limit [llength $per_crossing] [join $use {, }] [listed $per_crossing]]
    }
}

finish "bus plan"
