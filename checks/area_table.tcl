# Area report: the units' figures against the flat synthesis, then the growth tables

lassign $argv unit_table unit_dir flat_stat flat_netlist out
set growth_files [lrange $argv 5 end]

proc read_file {path} {
    if {![file isfile $path]} {
        error "missing input $path"
    }
    set handle [open $path r]
    set text [read $handle]
    close $handle
    if {[string trim $text] eq ""} {
        error "empty input $path"
    }
    return $text
}

# Units in report order
set units {}
set groups {}
foreach line [split [read_file $unit_table] \n] {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] name group count label
    if {$count ne "-" && (![string is integer -strict $count] || $count < 1)} {
        error "unit $name: instance count '$count'"
    }
    lappend units $name
    dict set unit_group $name $group
    dict set unit_count $name $count
    dict set unit_label $name $label
    if {$group ni $groups} {
        lappend groups $group
    }
}

set keys {unit module params cells area flops icg inv buf xor maj fa tie macros macro_area children}
foreach name $units {
    set figures [dict create]
    foreach line [split [read_file [file join $unit_dir $name.figures]] \n] {
        if {[string trim $line] ne ""} {
            dict set figures {*}$line
        }
    }
    foreach key $keys {
        if {![dict exists $figures $key]} {
            error "unit $name: no '$key' in its figures"
        }
    }
    if {[dict get $figures cells] < 1} {
        error "unit $name: no cells"
    }
    dict set unit_figures $name $figures
}

# Instance counts against the black boxes found: for each module, the units
# that synthesize it must add up to the instances that the units around it hold
set counted_units {}
foreach name $units {
    if {[dict get $unit_count $name] ne "-"} {
        lappend counted_units $name
    }
}
set declared [dict create]
foreach name $counted_units {
    dict incr declared [dict get $unit_figures $name module] [dict get $unit_count $name]
}
set found [dict create]
foreach name $counted_units {
    foreach {module count} [dict get $unit_figures $name children] {
        dict incr found $module [expr {$count * [dict get $unit_count $name]}]
    }
}
dict for {module count} $found {
    if {![dict exists $declared $module]} {
        error "$count instances of $module are black boxes in a unit, and no unit synthesizes $module"
    }
    if {[dict get $declared $module] != $count} {
        error "the units of $module count [dict get $declared $module] instances, the units around it hold $count"
    }
}

# Flat synthesis: per master counts, the lines that follow the cell total
# up to the next blank line, and the chip area
set stat_text [read_file $flat_stat]
set flat_types [dict create]
set flat_total ""
foreach line [split $stat_text \n] {
    if {$flat_total eq ""} {
        regexp {^\s*([0-9]+)\s+\S+\s+cells\s*$} $line -> flat_total
    } elseif {[string trim $line] eq ""} {
        break
    } elseif {[regexp {^\s*([0-9]+)\s+\S+\s+(\S+)\s*$} $line -> count type]} {
        dict incr flat_types $type $count
    }
}
if {$flat_total eq "" || $flat_total != [tcl::mathop::+ 0 {*}[dict values $flat_types]]} {
    error "no cell table in $flat_stat, or one that does not add up to its total"
}
if {![regexp {Chip area for module '[^']*': ([0-9.eE+-]+)} $stat_text -> flat_chip_area]} {
    error "no chip area in $flat_stat"
}
proc flat_count {patterns} {
    global flat_types
    set total 0
    dict for {type count} $flat_types {
        foreach pattern $patterns {
            if {[string match $pattern $type]} {
                incr total $count
                break
            }
        }
    }
    return $total
}
# The same classes as checks/area_units.tcl
set column_patterns {
    flops {DFF*_ASAP7_75t_* SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}
    icg   {ICG*_ASAP7_75t_*}
    inv   {INV*_ASAP7_75t_* CKINV*_ASAP7_75t_*}
    buf   {BUF*_ASAP7_75t_* HB*_ASAP7_75t_*}
    xor   {XOR*_ASAP7_75t_* XNOR*_ASAP7_75t_*}
    maj   {MAJ*_ASAP7_75t_*}
    fa    {FA*_ASAP7_75t_*}
}
set flat [dict create cells [flat_count {*_ASAP7_75t_*}]]
dict for {key patterns} $column_patterns {
    dict set flat $key [flat_count $patterns]
}
set flat_macros [expr {[flat_count *] - [dict get $flat cells]}]
if {[dict get $flat cells] == 0} {
    error "no kit cells in $flat_stat"
}

# Kit cells of the flat netlist, as sign-off counts synth_cells
set netlist_cells 0
foreach line [split [read_file $flat_netlist] \n] {
    if {[regexp {^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+\S+\s*\($} $line]} {
        incr netlist_cells
    }
}

# Memories: the units' count and Liberty area against the flat synthesis
set unit_macros 0
set unit_macro_area 0.0
foreach name $counted_units {
    set figures [dict get $unit_figures $name]
    incr unit_macros [expr {[dict get $figures macros] * [dict get $unit_count $name]}]
    set unit_macro_area [expr {$unit_macro_area + [dict get $figures macro_area] * [dict get $unit_count $name]}]
}
if {$unit_macros != $flat_macros} {
    error "the units hold $unit_macros memories, the flat synthesis $flat_macros"
}
dict set flat area [expr {$flat_chip_area - $unit_macro_area}]

# Table
set columns {cells area flops icg inv buf xor maj fa}
set row_format "%-46s %-28s %4s %7s %9s %6s %4s %6s %6s %8s %6s %6s %9s %10s"
proc row {label module count figures {scale 1}} {
    global row_format
    set cells ""
    foreach key {cells area flops icg inv buf xor maj fa} {
        if {![dict exists $figures $key]} {
            lappend cells ""
        } elseif {$key eq "area"} {
            lappend cells [format %.1f [dict get $figures $key]]
        } else {
            lappend cells [dict get $figures $key]
        }
    }
    set total_cells ""
    set total_area ""
    if {[dict exists $figures cells] && $scale ne ""} {
        set total_cells [expr {[dict get $figures cells] * $scale}]
        set total_area [format %.1f [expr {[dict get $figures area] * $scale}]]
    }
    return [format $row_format $label $module $count {*}$cells $total_cells $total_area]
}

proc add_to {sum_name figures scale} {
    upvar 1 $sum_name sum
    foreach key {cells area flops icg inv buf xor maj fa} {
        if {![dict exists $sum $key]} {
            dict set sum $key 0
        }
        dict set sum $key [expr {[dict get $sum $key] + [dict get $figures $key] * $scale}]
    }
}

proc module_text {figures} {
    set text [dict get $figures module]
    set params {}
    foreach {name value} [dict get $figures params] {
        lappend params $name=$value
    }
    if {[llength $params]} {
        append text " [join $params ,]"
    }
    return $text
}

set lines {}
lappend lines "Area by unit of the partition (make area-report)"
set settings {}
foreach name {BUILD_DIR LANES CLOCK_PERIOD} {
    if {[info exists ::env($name)]} {
        lappend settings "$name=$::env($name)"
    }
}
lappend lines [join $settings ", "]
lappend lines ""
lappend lines "Part 1: synthesis by unit. Each unit is synthesized on its own by flow/synth.tcl at the"
lappend lines "partition's instance parameters; the unit's RTL black boxes (see its label) and the memories"
lappend lines "are left out of its figures. cells and area: kit cells and their Liberty area (um2) for one"
lappend lines "instance; flops: DFF*/SDF* and latches; BUF: BUF* and HB*; FA: full adder cells; the last two columns are times inst."
lappend lines ""
set header [format $row_format unit "module and parameters" inst cells area flops ICG INV BUF XOR/XNOR MAJ FA "cells*inst" "area*inst"]
set rule [string repeat - [string length $header]]
lappend lines $header
lappend lines $rule
set total [dict create]
foreach group $groups {
    set members {}
    foreach name $units {
        if {[dict get $unit_group $name] eq $group} {
            lappend members $name
        }
    }
    set nested [expr {[llength $members] > 1}]
    if {$nested} {
        lappend lines $group
    }
    set group_sum [dict create]
    set group_counts {}
    set references {}
    foreach name $members {
        set figures [dict get $unit_figures $name]
        set count [dict get $unit_count $name]
        set label [dict get $unit_label $name]
        if {$nested} {
            set label "  $label"
        }
        if {$count eq "-"} {
            lappend references [row $label [module_text $figures] ref $figures ""]
            continue
        }
        lappend lines [row $label [module_text $figures] $count $figures $count]
        add_to total $figures $count
        add_to group_sum $figures 1
        lappend group_counts $count
    }
    # A group whose units all have the same count, such as a lane, gets a
    # subtotal for one instance of the group
    if {$nested && [llength [lsort -unique $group_counts]] == 1} {
        set count [lindex $group_counts 0]
        lappend lines [row "  $group, total" "" $count $group_sum $count]
    }
    lappend lines {*}$references
}
lappend lines $rule
lappend lines [row "sum of the units" "" "" $total 1]
lappend lines [row "flat synthesis (synth_stat.txt)" "tracking_partition" 1 $flat 1]
set difference [dict create]
foreach key $columns {
    dict set difference $key [expr {[dict get $total $key] - [dict get $flat $key]}]
}
lappend lines [row "units minus flat" "" "" $difference 1]
lappend lines ""
lappend lines [format "units against flat: %+.1f%% cells, %+.1f%% area" \
    [expr {100.0 * [dict get $difference cells] / [dict get $flat cells]}] \
    [expr {100.0 * [dict get $difference area] / [dict get $flat area]}]]
set netlist_note [expr {$netlist_cells == [dict get $flat cells] ? "the same as synth_stat.txt" : "NOT the same as synth_stat.txt"}]
lappend lines "flat netlist $flat_netlist: $netlist_cells kit cells (sign-off's synth_cells), $netlist_note"
lappend lines [format "flat area: synth_stat.txt's chip area %.1f um2 less the memories' %.1f um2" $flat_chip_area $unit_macro_area]
set macro_notes {}
foreach name $counted_units {
    set figures [dict get $unit_figures $name]
    if {[dict get $figures macros]} {
        lappend macro_notes [format "%s %d (%.1f um2)" $name [dict get $figures macros] [dict get $figures macro_area]]
    }
}
lappend lines "memories, outside the cells and area columns: [join $macro_notes {, }]; flat synthesis $flat_macros"
foreach group $groups {
    set members {}
    foreach name $units {
        if {[dict get $unit_group $name] eq $group && [dict get $unit_count $name] ne "-"} {
            lappend members $name
        }
    }
    foreach name $units {
        if {[dict get $unit_group $name] ne $group || [dict get $unit_count $name] ne "-"} continue
        set reference [dict get $unit_figures $name]
        set sum [dict create]
        foreach member $members {
            add_to sum [dict get $unit_figures $member] 1
        }
        lappend lines [format "%s: its units add up to %d cells, %.1f um2; %s has %d cells, %.1f um2 (units %+.1f%% cells)" \
            $group [dict get $sum cells] [dict get $sum area] [dict get $unit_label $name] \
            [dict get $reference cells] [dict get $reference area] \
            [expr {100.0 * ([dict get $sum cells] - [dict get $reference cells]) / [dict get $reference cells]}]]
    }
}

# Inverters between two flops of the flat netlist, by the unit of the flop
# that drives them: the kit's scan flop has QN only, so a register that
# loads another register needs one
set flop_outputs [dict create]
set flop_inputs [dict create]
set flop_inverters {}
set netlist_text [read_file $flat_netlist]
foreach {whole type name pins} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*?)\);} $netlist_text] {
    set connections [dict create]
    foreach {pin_whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    if {[string match DFF*_ASAP7_75t_* $type]} {
        if {[dict exists $connections QN]} {
            dict set flop_outputs [dict get $connections QN] $name
        }
        if {[dict exists $connections D]} {
            dict set flop_inputs [dict get $connections D] 1
        }
    } elseif {[string match INV*_ASAP7_75t_* $type]} {
        lappend flop_inverters [dict get $connections A] [dict get $connections Y]
    }
}
set between [dict create]
set between_total 0
foreach {input output} $flop_inverters {
    if {![dict exists $flop_outputs $input] || ![dict exists $flop_inputs $output]} continue
    set path [split [regsub {g_lane\[[0-9]+\]\.u_lane} [string trimleft [dict get $flop_outputs $input] "\\"] lane] .]
    set unit [join [lrange $path 0 end-1] .]
    if {$unit eq ""} {
        set unit "partition registers"
    }
    dict incr between $unit
    incr between_total
}
if {![dict size $flop_outputs]} {
    error "no flops found in $flat_netlist"
}
lappend lines ""
lappend lines "Inverters between two flops in the flat netlist, by the unit of the driving flop (lanes together)"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $between] {
    lappend lines [format "  %-40s %6d" $unit $count]
}
lappend lines [format "  %-40s %6d" total $between_total]

foreach growth $growth_files {
    lappend lines ""
    lappend lines ""
    lappend lines [string trimright [read_file $growth]]
}

set handle [open $out.new w]
puts $handle [join $lines \n]
close $handle
file rename -force $out.new $out
