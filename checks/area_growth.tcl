# Growth from synthesis to a routed database of the partition, by class of cell

# Synthesized cells keep their names through the flow, so a name tells them
# from the cells that the flow adds, which carry OpenROAD's names and those
# of the flow's scripts (scan_swap.tcl, scan_stitch.tcl, floorplan_*.tcl,
# global_place.tcl, cts.tcl, eco.tcl). Whatever no rule takes is listed as
# other, with its first names.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings/kit.tcl
source $flow_dir/settings/$::env(LEVEL).tcl

foreach input [list $::env(AREA_DB) $::env(AREA_SYNTH_NETLIST)] {
    if {![file isfile $input]} {
        error "missing input $input"
    }
}

read_db $::env(AREA_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "no block in $::env(AREA_DB)"
}
set dbu [$block getDbUnitsPerMicron]

# Masters of every library in the database, with their area in um2
set master_area [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set master_area [$master getName] \
            [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

proc area_of {master_name} {
    global master_area
    if {![dict exists $master_area $master_name]} {
        error "master $master_name of the synthesized netlist is not in the database's libraries"
    }
    return [dict get $master_area $master_name]
}

# Cells of the synthesized netlist: name to master, as the database spells
# names (no escapes)
set synth_master [dict create]
set handle [open $::env(AREA_SYNTH_NETLIST) r]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]
            && [dict exists $master_area $master]} {
        dict set synth_master [string map {\\ {}} $name] $master
    }
}
close $handle
if {[dict size $synth_master] == 0} {
    error "no cells read from $::env(AREA_SYNTH_NETLIST)"
}

proc is_macro {master_name} {
    global macro_names
    return [expr {$master_name in $macro_names}]
}

# Synthesis figures: kit cells (sign-off's synth_cells) and memories apart
set synth_cells 0
set synth_area 0.0
set synth_macros 0
dict for {name master} $synth_master {
    if {[is_macro $master]} {
        incr synth_macros
    } else {
        incr synth_cells
        set synth_area [expr {$synth_area + [area_of $master]}]
    }
}

# Classes in report order: key, label, whether they count as logic
set classes {
    synth_same     "synthesized logic, master as synthesized"                    1
    synth_resized  "synthesized logic, resized (same name, other master)"        1
    scan_swapped   "scan flops in place of synthesized flops (scan_swap.tcl)"    1
    tie            "tie cells (tie fanout repair, one per load)"                 1
    scan_added     "scan lockup latches and scan port buffers (scan_stitch.tcl)" 1
    port           "port buffers (input*, output*)"                              1
    repair         "repair buffers (place*, rebuffer*, split*, wire*, ...)"      1
    clone          "gate clones of timing repair (clone*)"                       1
    hold           "hold buffers and delay cells (hold*, HB*)"                   1
    clock          "clock tree buffers and loads (clkbuf_*, clkload*, ...)"      1
    other          "other (no rule classifies them; counted as logic)"           1
    spare          "spare cell groups (spare_g*, doc/plan.rst)"                  0
    tap            "tap and end cells (TAPCELL*)"                                0
    fill           "fill (FILLER*)"                                              0
    decap          "decap (DECAP*)"                                              0
    macro          "memories"                                                    0
}
set class_count [dict create]
set class_area [dict create]
set class_names [dict create]
foreach {key label logic} $classes {
    dict set class_count $key 0
    dict set class_area $key 0.0
    dict set class_names $key {}
}

set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]

proc matches_any {patterns value} {
    foreach pattern $patterns {
        if {[string match $pattern $value]} {
            return 1
        }
    }
    return 0
}

proc classify {name master} {
    global synth_master tie_masters tap_cell hold_cells
    if {[is_macro $master]} {
        return macro
    }
    if {[string match FILLER* $master]} {
        return fill
    }
    if {[string match DECAP* $master]} {
        return decap
    }
    if {$master eq $tap_cell || [string match TAPCELL* $master]} {
        return tap
    }
    if {[regexp {^spare_g[0-9]{3}_} $name]} {
        return spare
    }
    if {[dict exists $synth_master $name]} {
        set synthesized [dict get $synth_master $name]
        if {[string match DFF* $synthesized] && [string match SDF* $master]} {
            return scan_swapped
        }
        if {$synthesized eq $master} {
            return synth_same
        }
        return synth_resized
    }
    if {$master in $tie_masters} {
        return tie
    }
    if {[regexp {^scan_(lockup|in_buffer|out_buffer|hop_buffer)_[0-9_]+$} $name]} {
        return scan_added
    }
    if {[regexp {^(input|output)[0-9]+$} $name]} {
        return port
    }
    if {[regexp {^(place|rebuffer|split|wire|max_cap|max_length|load_slew)[0-9]*$} $name]} {
        return repair
    }
    if {[regexp {^clone[0-9]+$} $name]} {
        return clone
    }
    if {[regexp {^hold[0-9]+$} $name] || [matches_any $hold_cells $master]} {
        return hold
    }
    if {[regexp {^(clkbuf_|delaybuf_|clkload[0-9]+$|memory_clock_buffer_[0-9]+$)} $name]} {
        return clock
    }
    return other
}

# Resizing and scan swap: area change against the synthesized master
set resize_change 0.0
set swap_change 0.0
set icg_count 0
set icg_area 0.0
set present [dict create]
set masters_by_class [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set area [area_of $master]
    set class [classify $name $master]
    dict incr class_count $class
    dict set class_area $class [expr {[dict get $class_area $class] + $area}]
    dict incr masters_by_class [list $class $master]
    if {[llength [dict get $class_names $class]] < 8} {
        dict lappend class_names $class "$name ($master)"
    }
    if {$class in {synth_same synth_resized scan_swapped}} {
        dict set present $name 1
        set change [expr {$area - [area_of [dict get $synth_master $name]]}]
        if {$class eq "synth_resized"} {
            set resize_change [expr {$resize_change + $change}]
        } elseif {$class eq "scan_swapped"} {
            set swap_change [expr {$swap_change + $change}]
        }
        if {[string match ICG* $master]} {
            incr icg_count
            set icg_area [expr {$icg_area + $area}]
        }
    } elseif {$class eq "macro"} {
        dict set present $name 1
    }
}
set instances [tcl::mathop::+ {*}[dict values $class_count]]
if {$instances == 0} {
    error "no instances in $::env(AREA_DB)"
}
set kept_synthesized [expr {[dict get $class_count synth_same] + [dict get $class_count synth_resized] \
    + [dict get $class_count scan_swapped]}]
if {$kept_synthesized == 0} {
    error "no cell of $::env(AREA_SYNTH_NETLIST) found by name in $::env(AREA_DB)"
}

# Synthesized cells that the flow removed, by master
set gone_count 0
set gone_area 0.0
set gone_masters [dict create]
dict for {name master} $synth_master {
    if {[dict exists $present $name]} continue
    incr gone_count
    set gone_area [expr {$gone_area + [area_of $master]}]
    dict incr gone_masters $master
}

# The commonest masters of a class, for its note
proc top_masters {class {limit 4}} {
    global masters_by_class
    set pairs {}
    dict for {key count} $masters_by_class {
        lassign $key key_class master
        if {$key_class eq $class} {
            lappend pairs [list $master $count]
        }
    }
    set shown {}
    foreach pair [lrange [lsort -integer -decreasing -index 1 $pairs] 0 [expr {$limit - 1}]] {
        lappend shown "[lindex $pair 0] [lindex $pair 1]"
    }
    if {[llength $pairs] > $limit} {
        lappend shown "[expr {[llength $pairs] - $limit}] more masters"
    }
    return [join $shown ", "]
}

# Table
set lines {}
lappend lines "Part 2: growth from synthesis to the routed database, by class"
lappend lines ""
lappend lines "database           $::env(AREA_DB)"
lappend lines "synthesis netlist  $::env(AREA_SYNTH_NETLIST)"
lappend lines [format "synthesis          %d kit cells, %.1f um2 (sign-off's synth_cells); %d memories apart" \
    $synth_cells $synth_area $synth_macros]
lappend lines "areas              the masters' outlines in the database; a kit cell's equals its Liberty area"
lappend lines ""
set rule [string repeat - 96]
lappend lines [format "%-62s %8s %11s  %s" class cells "area um2" "share of logic area"]
lappend lines $rule
set logic_count 0
set logic_area 0.0
foreach {key label logic} $classes {
    if {$logic} {
        incr logic_count [dict get $class_count $key]
        set logic_area [expr {$logic_area + [dict get $class_area $key]}]
    }
}
set physical_header 0
foreach {key label logic} $classes {
    set count [dict get $class_count $key]
    set area [dict get $class_area $key]
    if {!$logic && !$physical_header} {
        lappend lines $rule
        lappend lines [format "%-62s %8d %11.1f  %+.1f%% cells, %+.1f%% area against synthesis" "logic total" \
            $logic_count $logic_area [expr {100.0 * ($logic_count - $synth_cells) / $synth_cells}] \
            [expr {100.0 * ($logic_area - $synth_area) / $synth_area}]]
        lappend lines [format "%-62s %8d %11.1f" "  synthesis (kit cells of the netlist)" $synth_cells $synth_area]
        set gone_list {}
        foreach {gone_master gone_number} [lsort -stride 2 -index 1 -integer -decreasing $gone_masters] {
            lappend gone_list "$gone_master $gone_number"
        }
        lappend lines [format "%-62s %8d %11.1f  %s" "  synthesized cells no longer present" $gone_count $gone_area \
            [join $gone_list ", "]]
        lappend lines ""
        lappend lines "Not logic, outside the total:"
        set physical_header 1
    }
    set share ""
    if {$logic && $logic_area > 0} {
        set share [format "%5.1f%%" [expr {100.0 * $area / $logic_area}]]
    }
    lappend lines [format "%-62s %8d %11.1f  %s" $label $count $area $share]
    if {$count == 0} continue
    switch -- $key {
        synth_resized {
            lappend lines [format "%-62s %8s %+11.1f" "  area change from resizing" "" $resize_change]
        }
        scan_swapped {
            lappend lines [format "%-62s %8s %+11.1f" "  area change from the swap" "" $swap_change]
        }
        other {
            lappend lines "  first names: [join [dict get $class_names other] {, }]"
        }
    }
    if {$key ni {synth_same other fill}} {
        lappend lines "  masters: [top_masters $key]"
    }
}
lappend lines $rule
lappend lines [format "%-62s %8d" "instances in the database" $instances]
lappend lines [format "clock gates from synthesis (ICG*), inside synthesized logic: %d cells, %.1f um2" $icg_count $icg_area]
if {[info exists growth_allowance]} {
    lappend lines [format "floorplan growth allowance (flow/settings/%s.tcl): %.0f%% of the scan-swapped synthesis area;\
 routed logic is %+.1f%% of it" $::env(LEVEL) [expr {100 * $growth_allowance}] \
        [expr {100.0 * ($logic_area - ($synth_area + $swap_change)) / ($synth_area + $swap_change)}]]
}
if {[dict get $class_count other]} {
    lappend lines "NOTE: [dict get $class_count other] instances fall in no class and are counted as 'other' above"
} else {
    lappend lines "Every instance falls in one of the classes above ('other' is empty)."
}

set handle [open $::env(AREA_OUT).new w]
puts $handle [join $lines \n]
close $handle
file rename -force $::env(AREA_OUT).new $::env(AREA_OUT)
puts "area growth: $instances instances, logic $logic_count cells against $synth_cells synthesized"
