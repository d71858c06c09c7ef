# Deliberate test fault: a routed partition and its abstract that miss every layout target (DB, OUT, ABSTRACT, OUT_ABSTRACT)

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set db [ord::get_db]

# Every cell with an SLVT twin swapped to it
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} continue
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAP* $name]} continue
    # dont_touch cells (the spare gates) refuse a new master
    if {[$inst isDoNotTouch]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"

# 2,500 extra buffers, about 5% of the core
set buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set core [$block getCoreArea]
for {set index 0} {$index < 2500} {incr index} {
    set inst [odb::dbInst_create $block $buffer fault_buffer_$index]
    $inst setLocation [expr {[$core xMin] + 2000 * ($index % 60)}] [expr {[$core yMin] + 270 * ($index / 60)}]
    $inst setPlacementStatus PLACED
}

# A signal wire on M7, and one on M6 along a reserved track (y = 10.000 um)
set net [odb::dbNet_create $block fault_route]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint 20000 10000
$encoder addPoint 60000 10000
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 60016 10000
$encoder addPoint 60016 40000
$encoder end

# A wide M6 supply strap
set vdd [$block findNet VDD]
odb::dbSBox_create [lindex [$vdd getSWires] 0] [$tech findLayer M6] 1080 50000 140184 50288 STRIPE

write_db $::env(OUT)

# Abstract with one reserved track blocked
set input [open $::env(ABSTRACT) r]
set lines [split [read $input] \n]
close $input
set output [open $::env(OUT_ABSTRACT) w]
set in_obstruction 0
foreach line $lines {
    puts $output $line
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+M6\s*;} $line]} {
        puts $output "     RECT  0 9.950 20.000 10.050 ;"
    }
}
close $output
