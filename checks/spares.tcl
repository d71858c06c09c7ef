# Spare groups of one level against the plan (LEVEL, DB, RECORD, REPORT from the environment)

source [file join [file dirname [info script]] verdicts.tcl]

set level $::env(LEVEL)
foreach {name value} {LANES 0 BUILD_DIR build FLOW_HOME /opt/orfs/flow} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir settings kit.tcl]
source [file join $flow_dir settings $level.tcl]
source [file join $flow_dir spare_plan.tcl]
source [file join $flow_dir station_box.tcl]

read_db $::env(DB)

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Cells that are not logic
proc physical {master} {
    return [expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                  [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# The record written where the groups were placed
set recorded [dict create]
set handle [open $::env(RECORD) r]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 6} {
        lassign $line name master x y orient why
        dict set recorded $name [list $master [dbu $x] [dbu $y] $orient $why]
    } elseif {[string trim $line] ne ""} {
        close $handle
        error "unparsed line in $::env(RECORD): $line"
    }
}
close $handle
if {![dict size $recorded]} {
    error "no spare in $::env(RECORD)"
}

# Spares found by name
set roles {}
set role_master [dict create]
foreach {role cell row} $spare_masters {
    lappend roles $role
    dict set role_master $role ${cell}_ASAP7_75t_$flop_vt
}
set found [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string match $spare_pattern $name]} {
        dict set found $name $inst
    }
}
set group_names [lsort -unique [lmap name [concat [dict keys $found] [dict keys $recorded]] {string range $name 0 9}]]

# Each group: complete, where it was placed, fixed, and tied to its own tie cell only
set complete {}
set incomplete {}
set moved {}
set unfixed {}
set connected {}
set touchable {}
foreach group $group_names {
    set whole 1
    foreach role $roles {
        set name ${group}_$role
        if {![dict exists $found $name] || [[[dict get $found $name] getMaster] getName] ne [dict get $role_master $role]} {
            set whole 0
            lappend incomplete $name
        }
    }
    foreach role $roles {
        set name ${group}_$role
        if {![dict exists $found $name]} continue
        set inst [dict get $found $name]
        lassign [$inst getLocation] x y
        if {![dict exists $recorded $name]} {
            lappend moved "$name (not in the record)"
        } else {
            lassign [dict get $recorded $name] master rx ry orient
            if {$master ne [[$inst getMaster] getName] || $rx != $x || $ry != $y || $orient ne [$inst getOrient]} {
                lappend moved $name
            }
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend unfixed "$name ([$inst getPlacementStatus])"
        }
        if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
            lappend touchable $name
        }
    }
    foreach name [dict keys $recorded ${group}_*] {
        if {![dict exists $found $name]} {
            lappend moved "$name (removed)"
        }
    }
    if {!$whole} continue
    set tie [dict get $found ${group}_tie]
    set tie_net [[$tie findITerm L] getNet]
    if {$tie_net eq "NULL"} {
        lappend connected "${group}_tie/L (open)"
        continue
    }
    # The tie net holds the group's inputs and nothing else; outputs are open
    set members 0
    foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string range [$inst getName] 0 9] ne $group} {
            lappend connected "[$inst getName]/[[$iterm getMTerm] getName] on ${group}'s tie net"
        }
        incr members
    }
    if {[llength [$tie_net getBTerms]]} {
        lappend connected "${group}'s tie net reaches a port"
    }
    foreach role $roles {
        set inst [dict get $found ${group}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {$role eq "tie"} continue
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || [$net getId] != [$tie_net getId]} {
                    lappend connected "$pin not on ${group}'s tie net"
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend connected "$pin drives [$net getName]"
            }
        }
    }
    if {!$whole || [llength $connected]} continue
    lappend complete $group
}
set found_groups [llength [lsort -unique [lmap name [dict keys $found] {string range $name 0 9}]]]
set recorded_groups [llength [lsort -unique [lmap name [dict keys $recorded] {string range $name 0 9}]]]
expect groups_recorded {$found_groups == $recorded_groups} "$found_groups groups found, $recorded_groups recorded"
expect groups_complete {[llength $incomplete] == 0} "every group holds [join [lmap {role cell row} $spare_masters {set cell}] {, }][listed $incomplete]"
expect groups_unmoved {[llength $moved] == 0} "every spare where and as it was placed[listed $moved]"
expect groups_fixed {[llength $unfixed] == 0} "every spare fixed[listed $unfixed]"
expect groups_dont_touch {[llength $touchable] == 0} "every spare gate and tie cell dont_touch[listed $touchable]"
expect groups_unconnected {[llength $connected] == 0} "inputs on the group's tie cell only, outputs open[listed $connected]"

# Outlines of the complete groups
set outlines [dict create]
foreach group $complete {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach role $roles {
        set box [[dict get $found ${group}_$role] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict set outlines $group [list $x0 $y0 $x1 $y1]
}

# Clear of macros with their halo, blockages and the regions kept for stations
set halo [dbu $macro_halo]
set keepouts {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list "[$inst getName] and its halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [expr {[info exists station_regions] ? $station_regions : {}}] {
    lassign $region name spec
    if {$name ni $spare_clear_regions} continue
    lassign [station_box $spec] x0 y0 x1 y1
    lappend keepouts [list "station region $name" [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
set blocked {}
dict for {group outline} $outlines {
    lassign $outline x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout what kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            lappend blocked "$group in $what"
        }
    }
}
expect groups_clear {[llength $blocked] == 0} "no group under a macro, in its halo, a blockage or a station region[listed $blocked]"

proc outline_distance {x y outline} {
    lassign $outline x0 y0 x1 y1
    set dx [expr {max(0, $x0 - $x, $x - $x1)}]
    set dy [expr {max(0, $y0 - $y, $y - $y1)}]
    return [expr {hypot($dx, $dy)}]
}

# Spare flops and gates within reach of each named unit's centre
set spare_cells {}
foreach group $complete {
    foreach {role cell row} $spare_masters {
        if {$role eq "tie"} continue
        set inst [dict get $found ${group}_$role]
        set box [$inst getBBox]
        lappend spare_cells [list [expr {[[$inst getMaster] isSequential] ? "flop" : "gate"}] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set unit_reach [dbu $spare_unit_reach]
set unit_lines {}
foreach {unit patterns} $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [unit_registers $patterns] {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} {
        not_judged unit/$unit "no register matches $patterns"
        continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set flops 0
    set gates 0
    foreach cell $spare_cells {
        lassign $cell kind x y
        if {hypot($x - $centre_x, $y - $centre_y) <= $unit_reach} {
            incr [expr {$kind eq "flop" ? "flops" : "gates"}]
        }
    }
    lappend unit_lines [format "%-18s %6d registers, centre (%.1f, %.1f) um: %3d spare flops, %3d spare gates within %.0f um" \
        $unit $count [microns $centre_x] [microns $centre_y] $flops $gates $spare_unit_reach]
    expect unit/$unit {$flops >= $spare_unit_flops && $gates >= $spare_unit_gates} \
        "$flops spare flops and $gates spare gates within $spare_unit_reach um of its centre, at least $spare_unit_flops and $spare_unit_gates"
}

# Farthest logic cell from a complete group, by region; only the spare
# region is judged (the partition's core, the top's spine)
lassign [spare_region_box] region_x0 region_y0 region_x1 region_y1
set regions [list [list $spare_region_kind $region_x0 $region_x1 1]]
if {$spare_region_kind eq "spine"} {
    set core [[block] getCoreArea]
    lappend regions [list west [$core xMin] $region_x0 0] [list east $region_x1 [$core xMax] 0]
}
set reach [dbu $spare_reach]
set macro_boxes {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set region_lines {}
foreach region $regions {
    lassign $region region_name x0 x1 judged
    set farthest 0
    set farthest_cell ""
    set cells 0
    set outside 0
    set over_macros 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[physical $master] || [string match $spare_pattern [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $x0 || $x >= $x1} continue
        # Before legalization the placer may leave a cell over a macro
        set over 0
        foreach macro $macro_boxes {
            lassign $macro mx0 my0 mx1 my1
            if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
                set over 1
                break
            }
        }
        if {$over} {
            incr over_macros
            continue
        }
        incr cells
        set nearest inf
        dict for {group outline} $outlines {
            set nearest [expr {min($nearest, [outline_distance $x $y $outline])}]
        }
        if {$nearest > $reach} {
            incr outside
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [plain [$inst getName]]
        }
    }
    lappend region_lines [format "%-6s %6d logic cells, farthest %.1f um from a complete group (%s)%s%s" \
        $region_name $cells [microns $farthest] $farthest_cell \
        [expr {$over_macros ? ", $over_macros over a macro and not counted (not yet legal)" : ""}] \
        [expr {$judged ? "" : ", not judged"}]]
    if {$judged} {
        expect coverage/$region_name {$cells > 0 && $outside == 0} \
            "$cells logic cells, $outside farther than $spare_reach um from a complete group, the farthest [format %.1f [microns $farthest]] um ($farthest_cell)"
    }
}

# Report: groups, cells and area against the level's logic
set logic_area 0.0
set logic_cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[physical $master] || [string match $spare_pattern [$inst getName]]} continue
    incr logic_cells
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set spare_area 0.0
set spare_count 0
dict for {name inst} $found {
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set handle [open $::env(REPORT) w]
puts $handle "$level: [llength $group_names] spare groups, [llength $complete] complete"
puts $handle [format "spare cells %d (%.1f um2), logic cells %d (%.1f um2): %.2f%% of the cells, %.2f%% of the area" \
    $spare_count $spare_area $logic_cells $logic_area [expr {100.0 * $spare_count / max($logic_cells, 1)}] \
    [expr {100.0 * $spare_area / max($logic_area, 1e-9)}]]
puts $handle ""
puts $handle [join $unit_lines \n]
puts $handle ""
puts $handle [join $region_lines \n]
puts $handle ""
puts $handle "group      x (um)   y (um)  placed for"
foreach group $group_names {
    if {![dict exists $found ${group}_tie]} {
        puts $handle "$group   missing"
        continue
    }
    lassign [[dict get $found ${group}_tie] getLocation] x y
    set why [expr {[dict exists $recorded ${group}_tie] ? [lindex [dict get $recorded ${group}_tie] 4] : "not recorded"}]
    puts $handle [format "%s %8.2f %8.2f  %s" $group [microns $x] [microns $y] $why]
}
close $handle
puts "spare report: $::env(REPORT)"
finish "spare check ($level)"
