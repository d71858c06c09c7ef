# Spare groups as the flow places them and checks/spares.tcl finds them

# Group contents in two rows of 3.29 um each, west to east, south row
# first; the tie cell drives every input. Two short rows fit the 5 um
# between the small memories' halo and the partition's station strip.
set spare_masters [list \
    inv_0 INVx1 0 inv_1 INVx1 0 nand2_0 NAND2x1 0 nand2_1 NAND2x1 0 nor2_0 NOR2x1 0 \
    tie TIELOx1 0 nor2_1 NOR2x1 0 aoi21 AOI21x1 0 oai21 OAI21x1 0 xor2 XOR2x1 0 \
    xnor2 XNOR2x1 1 buf BUFx2 1 delay HB1xp67 1 flop_0 DFFHQNx1 1 flop_1 DFFHQNx1 1]
set spare_group_flops 2
set spare_group_gates 12
set spare_pattern {spare_g[0-9][0-9][0-9]_*}

# Region that the groups must cover, {x0 y0 x1 y1} in dbu: the partition's
# core, or the top's spine between the inner partitions
proc spare_region_box {} {
    global spare_region_kind partition_master
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set x1 [$core xMax]
    if {$spare_region_kind eq "spine"} {
        set centre [expr {($x0 + $x1) / 2}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $partition_master} continue
            set box [$inst getBBox]
            if {[$box xMax] <= $centre} {
                set x0 [expr {max($x0, [$box xMax])}]
            } else {
                set x1 [expr {min($x1, [$box xMin])}]
            }
        }
    } elseif {$spare_region_kind ne "core"} {
        error "unknown spare region $spare_region_kind"
    }
    return [list $x0 [$core yMin] $x1 [$core yMax]]
}

# Registers of a named unit, by the patterns in the level's settings
proc unit_registers {patterns} {
    global spare_pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential] || [string match $spare_pattern [$inst getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
