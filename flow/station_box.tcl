# Box of a station region, {x0 y0 x1 y1} in um

proc station_box {spec} {
    global partition_master
    set core [[block] getCoreArea]
    set xmin [microns [$core xMin]]
    set xmax [microns [$core xMax]]
    set ymin [microns [$core yMin]]
    set ymax [microns [$core yMax]]
    lassign $spec kind value
    switch $kind {
        east {
            # A strip along the spine edge of the partition
            return [list [expr {$xmax - $value}] $ymin $xmax $ymax]
        }
        third {
            # One third of the spine's height, between the inner partitions
            set centre [expr {($xmin + $xmax) / 2}]
            set west $xmin
            set east $xmax
            foreach inst [instances_of $partition_master] {
                set box [$inst getBBox]
                if {[microns [$box xMax]] <= $centre} {
                    set west [expr {max($west, [microns [$box xMax]])}]
                } else {
                    set east [expr {min($east, [microns [$box xMin]])}]
                }
            }
            set height [expr {($ymax - $ymin) / 3}]
            return [list $west [expr {$ymin + $value * $height}] $east [expr {$ymin + ($value + 1) * $height}]]
        }
    }
    error "unknown station region $spec"
}
