# Bus stations into their regions, sourced by the global placement stage
#
# The placer ignores region constraints, so it puts a station's registers
# near their loads, up to a partition width from the spine. After global
# placement we move each station register into its region of the bus plan,
# fix it there, and place the rest again incrementally so that the logic
# around it follows. Detailed placement then legalizes the stations.

source [file join [file dirname [info script]] station_box.tcl]

# Registers that drive a block output of the given names directly. Synthesis
# names a register after one of the wires it drives, so a station register
# that also feeds local logic can carry the local name (r14: the forward
# station's o_cfg_req_addr[2] register is named after poly_high).
proc port_registers {patterns} {
    set found {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
                break
            }
        }
        set net [$bterm getNet]
        if {!$matched} continue
        # Back through buffers and inverters to the register
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    break
                }
            }
            if {$driver eq ""} break
            if {[[$driver getMaster] isSequential]} {
                lappend found [$driver getName]
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    return $found
}

set moved_stations {}
set handle [open $report_dir/stations.txt w]
foreach region $station_regions {
    lassign $region name spec patterns
    lassign [station_box $spec] xlo ylo xhi yhi
    set port_driven [dict create]
    foreach inst_name [port_registers $patterns] {
        dict set port_driven $inst_name 1
    }
    # Keep clear of the region's edges by a row and a few sites
    set margin 1.0
    set count 0
    set moved 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set inst_name [$inst getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                set matched 1
                break
            }
        }
        if {!$matched && ![dict exists $port_driven $inst_name]} continue
        incr count
        lassign [$inst getLocation] x y
        set width [microns [[$inst getMaster] getWidth]]
        set x_um [microns $x]
        set y_um [microns $y]
        # Registers from outside are spread over a band inside the edge they
        # cross, since a line of fixed cells stops the placer (GPL-0305)
        set band [expr {($moved % 8) * 0.6}]
        set new_x $x_um
        set new_y $y_um
        if {$x_um < $xlo + $margin} {
            set new_x [expr {$xlo + $margin + $band}]
        } elseif {$x_um > $xhi - $margin - $width} {
            set new_x [expr {$xhi - $margin - $width - $band}]
        }
        if {$y_um < $ylo + $margin} {
            set new_y [expr {$ylo + $margin + $band}]
        } elseif {$y_um > $yhi - $margin} {
            set new_y [expr {$yhi - $margin - $band}]
        }
        if {$new_x != $x_um || $new_y != $y_um} {
            $inst setLocation [dbu $new_x] [dbu $new_y]
            incr moved
        }
        $inst setPlacementStatus FIRM
        lappend moved_stations $inst
    }
    puts $handle [format "%-14s %4d registers, %4d moved into x %.1f-%.1f um, y %.1f-%.1f um" \
        $name $count $moved $xlo $xhi $ylo $yhi]
    if {!$count} {
        error "station region $name matches no register"
    }
}
close $handle

global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

foreach inst $moved_stations {
    $inst setPlacementStatus PLACED
}
