# Gate after global placement: constraints, macro placement and supply connections

source [file join [file dirname [info script]] common.tcl]

read_libraries {ss ff}
# A copy with a fault can be judged in place of the stage's own database
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$level_dir/global_place.odb"}]
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/check.txt"}]
read_db $database
set problems {}

# Constraints that match nothing show up as warnings while the SDC is read
tee -quiet -variable sdc_log "read_sdc $::env(SDC_FILE)"
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend problems "sdc: $line"
    }
}

# Unconstrained endpoints, ports without delays, unclocked registers, loops.
# Spare flops have their clock pin on a tie cell and show up as unclocked
# register pins; exactly those pins are exempt, found by the spares' name
# pattern, and the section's count is reduced by them.
source $flow_dir/spare_plan.tcl
tee -quiet -variable setup_log {check_setup -verbose}
set sections {}
foreach line [split $setup_log \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
        lappend sections [list $count $what {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> item] && [llength $sections]} {
        set section [lindex $sections end]
        lset section 2 [concat [lindex $section 2] [list $item]]
        lset sections end $section
    } else {
        lappend problems "check_setup: $line"
    }
}
set exempt 0
foreach section $sections {
    lassign $section count what items
    set kept {}
    foreach item $items {
        if {$what eq "unclocked register/latch pins" && [string match ${spare_pattern}/CLK $item] &&
            [regexp {_flop_\d+/CLK$} $item]} {
            incr exempt
            incr count -1
        } else {
            lappend kept $item
        }
    }
    if {$count > 0 || [llength $kept]} {
        lappend problems "check_setup: $count $what"
        foreach item $kept {
            lappend problems "check_setup:   $item"
        }
    }
}
puts "check_setup: $exempt spare flop clock pins exempt"

# Macros: fixed, inside the core, on the macro grid, in an orientation the
# master allows, and clear of each other's halos and of the rows
set core [[block] getCoreArea]
lassign $macro_grid grid_x grid_y
set grid_x [dbu $grid_x]
set grid_y [dbu $grid_y]
set halo [dbu $macro_halo]
set macros {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend problems "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid_x || [$box yMin] % $grid_y} {
        lappend problems "macro $name is off its placement grid ($macro_grid um)"
    }
    set orientation [$inst getOrient]
    set mirrored_x [expr {$orientation in {MX R180}}]
    set mirrored_y [expr {$orientation in {MY R180}}]
    if {$orientation ni {R0 MX MY R180} ||
        ($mirrored_x && ![$master getSymmetryX]) || ($mirrored_y && ![$master getSymmetryY])} {
        lappend problems "macro $name has an orientation its master does not allow ($orientation)"
    }
    foreach row [[block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
            [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            lappend problems "row [$row getName] runs under macro $name"
            break
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] - $halo < [$b xMax] && [$a xMax] + $halo > [$b xMin] &&
            [$a yMin] - $halo < [$b yMax] && [$a yMax] + $halo > [$b yMin]} {
            lappend problems "macros [$first getName] and [$second getName] overlap within their halo"
        }
    }
}

# Supply: every supply pin on its net, every cell placed, and the grid reaching
# the fixed instances (memories, taps); the rails are checked once the cells are legal
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend problems "instance [$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend problems "grid $net: $message"
    }
}

set handle [open $report w]
puts $handle "[llength $problems] problems ($exempt spare flop clock pins exempt from check_setup)"
foreach problem $problems {
    puts $handle $problem
}
close $handle
if {[llength $problems]} {
    puts [join [lrange $problems 0 49] \n]
    error "[llength $problems] problems after global placement, see $report"
}
puts "check: clean"
