# Top supply grid, joined down to the partitions' M5 straps

source [file join [file dirname [info script]] common.tcl]

open_stage $level_dir/floorplan.odb {}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Over the partitions the M6 straps are minimum width and lie on their reserved
# tracks, so that they cross the partitions without touching their own M6 wiring.
proc build_grid {partition_m6_offset} {
    global partition_master
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
    add_pdn_stripe -grid core -layer M7 -width 0.64 -spacing 0.48 -pitch 5.44 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 25.6 -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 25.6 -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # Via cut pitches: pdngen's default arrays break the V6 and V8 spacing rules
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # Partitions: their M5 straps are their supply pins
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {1 1 1 1}
    add_pdn_stripe -grid partitions -layer M6 -width 0.032 -spacing 0.16 -pitch 0.768 -offset $partition_m6_offset
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

proc partitions {} {
    global partition_master
    return [instances_of $partition_master]
}

proc partition_m6_straps {inst net} {
    set box [$inst getBBox]
    set found {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
            # A strap may run on past the partition's edge where it meets the core grid
            if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
                [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                lappend found $shape
            }
        }
    }
    return $found
}

# Reserved tracks: every third M6 track from 0.016 um above a partition's
# origin, 0.192 um apart. pdngen places the straps of a macro grid from a base
# of its own, so a first pass measures it and the second puts the straps on
# the reserved tracks.
set reserved_grid [dbu 0.192]
build_grid 0
pdngen
set inst [lindex [partitions] 0]
set first [lindex [partition_m6_straps $inst VDD] 0]
set base [expr {([$first yMin] - [[$inst getBBox] yMin]) % $reserved_grid}]
set offset [microns [expr {($reserved_grid - $base) % $reserved_grid}]]
pdngen -ripup
pdngen -reset
build_grid $offset
pdngen

foreach inst [partitions] {
    foreach net {VDD VSS} {
        foreach shape [partition_m6_straps $inst $net] {
            if {([$shape yMin] - [[$inst getBBox] yMin]) % $reserved_grid} {
                error "M6 strap at y [microns [$shape yMin]] over [$inst getName] is off the reserved tracks"
            }
        }
    }
}

# pdngen inserts no V5 cut where a minimum-width M6 strap crosses an M5 strap
# (PDN-0110), so the cuts between the partitions' M5 supply pins and the M6
# straps above them are added here as the kit's VIA56.
set via [[[ord::get_db] getTech] findVia VIA56]
set cuts 0
foreach inst [partitions] {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        error "[$inst getName] has orientation $orientation"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
        set straps [partition_m6_straps $inst [$net getName]]
        set swire [lindex [$net getSWires] 0]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                if {[[$pin_box getTechLayer] getName] ne "M5"} continue
                set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                if {$orientation eq "MY"} {
                    set center [expr {$width - $center}]
                }
                set x [expr {[$box xMin] + $center}]
                foreach strap $straps {
                    set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
                    if {$x > [$strap xMin] && $x < [$strap xMax] &&
                        $y > [$box yMin] + [$pin_box yMin] && $y < [$box yMin] + [$pin_box yMax]} {
                        odb::dbSBox_create $swire $via $x $y STRIPE
                        incr cuts
                    }
                }
            }
        }
    }
}
puts "added $cuts V5 cuts under the partitions' M6 straps"

write_stage pdn
