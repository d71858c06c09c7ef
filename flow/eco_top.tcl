# Top's ECO stage (flow/route.mk): flow/eco.tcl behind flow/legalize_top.tcl,
# with one delay cell ahead of each scan output buffer before legalization,
# and the clock branch guides of flow/clock_crossings_top.tcl.
#
# Each top chain ends on a clk_axi lockup latch, whose output meets the
# scan_out budget on clk's falling edge. Setup (func, SS) and hold (shift, FF)
# share that path. Flat timing takes its reference over the partitions'
# registers too, which the outer partitions' long clock branches make later
# than the top's own (r24: 43 ps at FF), and repair_timing cannot reach the
# flow's hold bound there with its hold cells without breaking setup
# (RSZ-0064). So each scan output gets the delay cell that best meets the
# flow's bound while keeping the SS setup floor below.
#
# The floor is measured against the top's own reference before the new
# cell's nets are routed. Routing then costs up to 18 ps of setup (r25: 25.3
# ps here, 7.0 ps after routing), and at SS flat timing's reference takes
# clk's falling edge at a partition register behind two clock gates, up to
# 22 ps earlier than the top's own (r39: scan_out[5] met by 20.1 ps at the
# top alone and missed by 1.6 ps flat). The floor covers both, with 10 ps
# to spare. A port whose setup lies below it before any cell is added keeps
# no delay cell. Its flat hold in shift at FF then loses what the cell gave:
# r39's cells gave 4 to 11 ps there, and flat timing read 29 to 35 ps of hold.

set scan_out_setup_floor 50.0
set scan_out_delay_cells {
    BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
    HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
}

# Worst slack at a port in ps, over both path groups
proc port_slack {port delay corner} {
    set worst {}
    foreach path [find_timing_paths -to $port -path_delay $delay -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no timing path to [get_full_name $port] at $corner"
    }
    return $worst
}

proc delay_scan_outputs {} {
    global scan_out_setup_floor scan_out_delay_cells hold_cells report_dir
    unset_dont_use $hold_cells
    set handle [open $report_dir/eco_scan_out_delay.txt w]
    puts $handle [format "%-12s %-20s %9s %9s  %-20s %9s %9s" port buffer \
        "setup SS" "hold FF" "delay cell" "setup SS" "hold FF"]
    set ports {}
    foreach port [get_ports scan_out*] {
        lappend ports [get_full_name $port]
    }
    set ports [lsort -dictionary $ports]
    if {![llength $ports]} {
        error "no scan_out ports"
    }
    foreach name $ports {
        set port [get_ports $name]
        set drivers {}
        foreach iterm [[[[block] findBTerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
        if {[llength $drivers] != 1} {
            error "$name: expected one driving cell, found [llength $drivers]"
        }
        set buffer [lindex $drivers 0]
        set load [get_pins $buffer/A]
        set setup_before [port_slack $port max ss]
        set hold_before [port_slack $port min ff]

        # Try every candidate in one inserted cell
        set made [insert_buffer -buffer_cell [lindex $scan_out_delay_cells 0] \
            -net [get_full_name [get_nets -of_objects $load]] -load_pins $load \
            -buffer_name ${buffer}_delay]
        set cell_name [get_full_name $made]
        set results {}
        foreach cell $scan_out_delay_cells {
            replace_cell $cell_name $cell
            lappend results [list $cell [port_slack $port max ss] [port_slack $port min ff]]
        }

        # The smallest delay that meets the flow's hold bound within the
        # setup floor, else the most hold within the floor
        set chosen {}
        foreach result [lsort -real -index 2 $results] {
            lassign $result cell setup hold
            if {$setup < $scan_out_setup_floor} continue
            if {$hold >= 0 || $chosen eq "" || $hold > [lindex $chosen 2]} {
                set chosen $result
            }
            if {$hold >= 0} break
        }
        if {$chosen eq ""} {
            # No candidate fits: the inserted cell goes again
            set inst [[block] findInst $cell_name]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            [$inst findITerm A] disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            foreach iterm [$output getITerms] {
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbNet_destroy $output
            puts $handle [format "%-12s %-20s %9.1f %9.1f  %-20s" $name $buffer \
                $setup_before $hold_before "none fits"]
            continue
        }
        lassign $chosen cell setup hold
        replace_cell $cell_name $cell
        set inst [[block] findInst $cell_name]
        $inst setLocation {*}[[[block] findInst $buffer] getLocation]
        $inst setPlacementStatus PLACED
        puts $handle [format "%-12s %-20s %9.1f %9.1f  %-20s %9.1f %9.1f" $name $buffer \
            $setup_before $hold_before $cell $setup $hold]
    }
    close $handle
    set_dont_use $hold_cells
}

if {![llength [info commands ::eco_detailed_placement]]} {
    rename ::detailed_placement ::eco_detailed_placement
    proc ::detailed_placement {args} {
        if {![info exists ::scan_outputs_delayed]} {
            delay_scan_outputs
            set ::scan_outputs_delayed 1
        }
        uplevel 1 [list ::eco_detailed_placement {*}$args]
    }
}

source [file join [file dirname [info script]] clock_crossings_top.tcl]
source [file join [file dirname [info script]] legalize_top.tcl]
