# Deliberate test fault: a top level that misses every layout target (DB, OUT)

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set db [ord::get_db]

# Every cell with an SLVT twin swapped to it
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} continue
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAP* $name]} continue
    # dont_touch cells (the spare gates) refuse a new master
    if {[$inst isDoNotTouch]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

# u_partition_0 4 um further west and one reserved-track period (0.192 um) higher
set outer [$block findInst u_partition_0]
lassign [$outer getLocation] x y
$outer setPlacementStatus PLACED
$outer setLocation [expr {$x - 4000}] [expr {$y + 192}]

# u_partition_3 unmirrored, in place
set outer [$block findInst u_partition_3]
lassign [$outer getLocation] x y
$outer setPlacementStatus PLACED
$outer setOrient R0
$outer setLocation $x $y

# smp_valid moved to the north edge
set bterm [$block findBTerm smp_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]

# A signal wire on M8, and one on M6 over u_partition_1 between its reserved tracks
set inner [[$block findInst u_partition_1] getBBox]
set track [expr {[$inner yMin] + 16 + 64 + 192 * 100}]
set net [odb::dbNet_create $block fault_route]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [expr {[$inner xMin] + 10000}] $track
$encoder addPoint [expr {[$inner xMin] + 50000}] $track
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {[$inner xMin] + 10000}] 40040
$encoder addPoint [expr {[$inner xMin] + 90000}] 40040
$encoder end

write_db $::env(OUT)
