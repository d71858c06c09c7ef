# Cells and area of one unit of the partition, synthesized on its own by
# flow/synth.tcl unchanged; only the settings (checks/area_unit_settings.tcl)
# and the unit's black boxes differ

set check_dir [file dirname [file normalize [info script]]]

# synth.tcl reads flow/settings/$LEVEL.tcl
set ::env(LEVEL) ../../checks/area_unit_settings

set unit $::env(AREA_UNIT)
set unit_blackboxes $::env(AREA_UNIT_BLACKBOX)

# RTL black boxes. The front end's own black box takes one module's ports for
# every instance, at the default parameters: the correction station's 41-bit
# bus was cut to the sample station's 37 bits, and the logic behind the cut
# bits was lost. So a unit with RTL black boxes is elaborated with its
# hierarchy, each instance in a module of its own (M$path), and those
# modules are emptied before synthesis. Defined ahead of synth.tcl, this
# procedure stands in for the command there (yosys -import skips a name that
# exists already).
proc read_slang {args} {
    global unit_blackboxes
    if {![llength $unit_blackboxes]} {
        yosys read_slang {*}$args
        return
    }
    yosys read_slang --best-effort-hierarchy {*}$args
    foreach module $unit_blackboxes {
        yosys blackbox "$module\$*"
    }
}

source [file join $check_dir .. flow synth.tcl]

# Figures of the mapped unit
proc cells_of {args} {
    return [llength [tee -q -s result.string select -list {*}$args]]
}

set std_cells t:*_ASAP7_75t_*
set figures [dict create unit $unit module $design_name params $parameters]
dict set figures cells [cells_of $std_cells]

set liberty_args {}
foreach lib [concat [cell_libs ss] $macro_libs] {
    lappend liberty_args -liberty $lib
}
set stat_text [tee -q -s result.string stat {*}$liberty_args $std_cells]
if {![regexp {Chip area for module '[^']*': ([0-9.eE+-]+)} $stat_text -> std_area]} {
    error "no standard cell area in the statistics of $unit"
}
dict set figures area $std_area

# Flops and latches; clock gates; inverters; buffers and delay cells; the
# adder and wipe-off cells; tie cells
dict set figures flops [cells_of t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_* t:DHL*_ASAP7_75t_* t:DLL*_ASAP7_75t_*]
dict set figures icg [cells_of t:ICG*_ASAP7_75t_*]
dict set figures inv [cells_of t:INV*_ASAP7_75t_* t:CKINV*_ASAP7_75t_*]
dict set figures buf [cells_of t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*]
dict set figures xor [cells_of t:XOR*_ASAP7_75t_* t:XNOR*_ASAP7_75t_*]
dict set figures maj [cells_of t:MAJ*_ASAP7_75t_*]
dict set figures fa [cells_of t:FA*_ASAP7_75t_*]
dict set figures tie [cells_of t:TIEHI*_ASAP7_75t_* t:TIELO*_ASAP7_75t_*]

# Memories, with their area apart
set macro_count 0
set macro_types {}
foreach name $macro_names {
    set count [cells_of t:$name]
    if {$count} {
        incr macro_count $count
        lappend macro_types t:$name
    }
}
set macro_area 0.0
if {$macro_count} {
    set stat_text [tee -q -s result.string stat {*}$liberty_args {*}$macro_types]
    if {![regexp {Chip area for module '[^']*': ([0-9.eE+-]+)} $stat_text -> macro_area]} {
        error "no memory area in the statistics of $unit"
    }
}
dict set figures macros $macro_count
dict set figures macro_area $macro_area

# RTL black boxes by module, and nothing else left over
set children {}
set boxed 0
foreach module $unit_blackboxes {
    set count [cells_of t:$module "t:$module\$*"]
    if {$count == 0} {
        error "$unit: no black box of $module, which the unit leaves out"
    }
    lappend children $module $count
    incr boxed $count
}
dict set figures children $children
set all_cells [cells_of t:*]
set rest [expr {$all_cells - [dict get $figures cells] - $macro_count - $boxed}]
if {$rest != 0} {
    error "$unit: $rest cells that are neither kit cells, memories nor the unit's black boxes"
}
if {[dict get $figures cells] == 0} {
    error "$unit: no cells"
}

set handle [open $::env(AREA_FIGURES).new w]
dict for {key value} $figures {
    puts $handle [list $key $value]
}
close $handle
file rename -force $::env(AREA_FIGURES).new $::env(AREA_FIGURES)
