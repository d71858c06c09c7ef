# Deliberate test fault: stations, pins and crossings off the bus plan (LEVEL, DB, OUT)

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

proc move_flops {pattern x y} {
    global block
    set index 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1000 * ($index % 8)}] [expr {$y + 270 * ($index / 8)}]
        incr index
    }
}

proc move_pin {name layer_name dy} {
    global block tech
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [expr {$layer_name eq "" ? [$box getTechLayer] : [$tech findLayer $layer_name]}]
    set corners [list [$box xMin] [expr {[$box yMin] + $dy}] [$box xMax] [expr {[$box yMax] + $dy}]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$corners
}

if {$::env(LEVEL) eq "partition"} {
    # Records output register in the middle of the partition
    move_flops s_meas_data* [expr {[$core xMin] + 60000}] 70000

    # One sample pin at the north end of the edge, another on M5
    move_pin {s_smp_data[3]} "" 130000
    move_pin {s_corr_valid} M5 0
} else {
    # Configuration requests at the spine's south end
    move_flops cfg_req_wdata* 305000 4000

    # A buffer hung on one crossing
    set net [[[$block findInst u_partition_1] findITerm o_smp_valid] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] fault_buffer]
    $buffer setLocation 150000 80000
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net

    # Another crossing routed partly on M3, in place of any route it has
    set net [[[$block findInst u_partition_1] findITerm o_corr_valid] getNet]
    set pin [[[$block findInst u_partition_1] findITerm o_corr_valid] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M4] ROUTED
    $encoder addPoint [$pin xMin] $y
    $encoder addPoint [expr {[$pin xMin] - 4000}] $y
    $encoder newPath [$tech findLayer M3] ROUTED
    $encoder addPoint [expr {[$pin xMin] - 4000}] $y
    $encoder addPoint [expr {[$pin xMin] - 4000}] [expr {$y + 2000}]
    $encoder end
}

write_db $::env(OUT)
